# Pebble-TRK

Pebble-TRK is the motion-compensated region tracker of a camera-head chip for a
conveyor tunnel reader. It takes the code-likelihood scores of one frame band
(64 by 256 tiles) from the image pipeline on the west edge, moves up to 64 live
tracks by the belt displacement, searches 45 offsets around each prediction
with an 8-lane sum-of-absolute-differences array, confirms and de-duplicates
the matches, and sends one 64-bit record per confirmed track to the decoder on
the east edge. It is one flat block on IHP SG13G2 with a 137 MHz core clock, a
20 MHz configuration ring, 12 SRAM macros, full scan, memory BIST and three
levels of clock gating.

![Release 2.1 routed layout (run p8 after the ECO round, the released layout), cells coloured by unit, the spare cells marked in cyan](doc/pebble_trk_layout.png)

The picture shows the routed layout of release 2.1 (run `p8` after the ECO
round, as built by `make signoff` in run `rel21d`) with the routing dimmed:
the eight window banks down the west edge, the template macros (north) and
track tables (south), the lanes in red in a row under the template macros,
the rest of the correlation array in orange, the window unit in blue, the
ingest unit in light blue, the best-match logic in green, the duplicate set
and match history in yellow-green, the record output in yellow at the east
edge, the predictor in purple, the track table control in magenta, the bank
and table wrappers in brown, the clock and ring control in teal and the clock
tree in white. The 49 clusters of spare cells are marked in cyan (`make
doc/pebble_trk_layout.png`).

**Status: release 2.1 is signed off. A clean checkout of commit 768812d built its layout with `make signoff`, whose whole sign-off ended `SIGNOFF PASS` (run `rel21d`) and whose own checks passed 14 of 14. The release run `release-2.1b` (`signoff run signoff/pebble_trk.toml --release`, working tree at commit 79c31c5) ended `SIGNOFF PASS` with 31 checks on that layout (`runs/signoff_release.rst`, Release 2.1). Releases 1.4, 1.5 and 2.0 stay signed off by their own release runs. Later commits change documents and records only.**

Release 2.1 mends three faults of release 2.0's RTL: a track on a label that
an earlier slot already reports, with 16 or more matches between them, was
not retired as a duplicate, so one label could be reported under two slots in
every later frame; an early word in the last cycle of tracking armed the
parser; and at 15 and 16 lanes a frame with no live slot started its
candidates 24 edges early. The duplicate unit now holds a match history of 47
entries beside its 16-entry set (specification, Duplicate suppression), and
the block is laid out again on release 2.0's outline, frozen pins, grid and
clock plan, with 49 clusters of spare cells. To bring the utilization
back within the plan's tolerance on the frozen outline, the SRAMs' tied pins
share tie cells and data nets are held to 1.0 ns of transition, and the ECO
round repairs timing to margins over the goals and evens out the port
registers' clock on the routed layout. The record of the work is `runs/release21.rst`.

Release 2.0 is a full-layer revision: release 1.5's record displacement field
in the RTL, a new implementation of the whole flow on the same outline, and
45 clusters of spare cells for later fixes in metal alone (specification,
Spare cells). Its release run `release-2.0` ended `SIGNOFF PASS` with 31
checks (`runs/release20.rst`). Release 1.5 adds the frame's effective
displacement to bits [21:14] of every record (`doc/interface.rst`, Records),
made as a functional ECO on the routed release 1.4 layout; its release run
`release-1.5b` ended `SIGNOFF PASS`.

## Rebuilding the released layouts

| Release | Commit | Command | Result |
|---|---|---|---|
| 1.4 | d22ad8c | `make signoff` in a clean checkout | release 1.4's layout (final DEF SHA-256 `dbec3657...`), its whole sign-off and own checks (run `rel14b`: `SIGNOFF PASS`) |
| 1.5 | 1270104 | `make signoff` in a clean checkout, then `signoff run signoff/pebble_trk_eco.toml --release` | release 1.4's layout and the ECO on it (final DEF SHA-256 `648dd7c3...`), the whole sign-off and own checks of both; the release run gives release 1.5's verdict (run `release-1.5b`: `SIGNOFF PASS`) |
| 2.0 | aec578e | `make signoff` in a clean checkout, then `signoff run signoff/pebble_trk.toml --release` | release 2.0's layout after the ECO round (final DEF SHA-256 `13aacd12...`), its whole sign-off and own checks (runs `rel20c` and `rel20d`); the release run gives release 2.0's verdict (run `release-2.0`: `SIGNOFF PASS`) |
| 2.1 | 768812d | `make signoff` in a clean checkout, then `signoff run signoff/pebble_trk.toml --release` | release 2.1's layout after the ECO round (final DEF SHA-256 `5294c28a...`), its whole sign-off and own checks (run `rel21d`: `SIGNOFF PASS`, 14 of 14); the release run gives release 2.1's verdict (run `release-2.1b`: `SIGNOFF PASS`) |

The mutant bar of any of these runs can read 25 of 30 when the sign-off's
proof of mutant 0 runs over its processor-time limit (below).

## Targets and results

Release 2.0's figures come from the layout of run `t5` with the ECO round on
it: the whole sign-off run `r20-w4` and the own checks of run `checks-w4`,
the same in the release run `release-2.0`. Release 2.1's figures come from
the layout of run `p8` with the ECO round, in the working tree: the whole
sign-off run `r21-w3` (with `--record`) and the own checks of run
`checks-p8`. The clean-checkout run `rel21d` (commit 768812d) rebuilt its
final DEF byte for byte and gave the same figures (`record` 23 of 23, own
checks 14 of 14), and so did the release run `release-2.1b`. Runs are
described in `runs/`.

| Target | Limit | Release 2.0 (runs `r20-w4`, `checks-w4`) | Release 2.1 (runs `r21-w3`, `checks-p8`) | Source |
|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 220 ps setup uncertainty | 7.30 ns; at least 5% of it (+0.365 ns) | +0.665 ns (`func`, `mbist`), +16.7 ns (`shift`) | +0.428 ns (`func`, `mbist`), +16.4 ns (`shift`) | sign-off `slack`, `goals` |
| Hold at all three corners, 50 ps uncertainty | 0 ns; at least +0.063 ns at fast | +0.075 ns (fast), +0.132 (typical), +0.231 (slow) | +0.077 ns (fast), +0.135 (typical), +0.234 (slow) | sign-off `slack`, `goals` |
| Ring clock 20 MHz asynchronous, scan shift 25 MHz | met | 60 of 60 slack items pass | 60 of 60 slack items pass | sign-off `slack`, `crossings` |
| Clock tree of `clk` and `ring_clk` | derived in the specification, within 20% | `clk` 1,201 buffers (1,120 derived), 11 to 20 stages, 2.17 to 3.09 ns at slow; `ring_clk` 37 buffers, 4 to 5 stages; 30 of 30 targets | `clk` 1,414 buffers (1,260 derived for the new netlist), 10 to 20 stages, 2.22 to 3.20 ns at slow, port registers within 0.281 ns; `ring_clk` 34 buffers, 4 to 5 stages; 30 of 30 targets | `check-clock-tree` |
| Latency, last window-row read to record | 12 cycles | 10 cycles | 10 cycles | bench `full_load`, RTL assertion |
| Cycles per pass | 8 | 8 | 8 | bench `full_load` |
| Outline about twice as wide as tall | 1.85 to 2.15 | core 2,679.36 x 1,360.80 um (1.969) | the same | sign-off `placement` |
| Utilization, cells and macros over the core | 52% (the check allows 2.5 points) | 52.4% with the spares, 52.2% without | 53.9% with the spares, 53.6% without; 53.5% on the placed layout that CI checks | sign-off `placement`, `check-spares`, `flow-check` |
| Spare cells | by the plan, about 1% of the standard-cell area | 45 clusters, 630 cells, 8,736 um2 (1.0%); every logic cell within 400 um of each kind (largest 349.4 um); none moved after global placement | 49 clusters, 686 cells, 9,513 um2 (1.0%); largest distance 328.0 um, 95% of the control units' cells within 171.8 um; none moved after global placement | `check-spares`, `flow-check` |
| Global-route overflow before detailed routing | none | 4 tracks on 4 gcell edges beside one strap's via stacks; detailed routing clean | 1 track on 1 gcell edge (open, below); detailed routing clean | global-route log |
| Scan connections | derived in the specification (Scan) | 156.1 mm, mean 19.5 to 24.6 um a connection (33.9 on the ring chain); no spare flop on a chain | 168.9 mm, mean 18.2 to 22.8 um a connection (33.8 on the ring chain); no spare flop on a chain | `check-scan`, `check-scan-hops` |
| Static drop at full load (2% at 1.25 times) | 1.6% per rail | 1.16% (14.0 mV, `VDD`), 1.04% (12.5 mV, `VSS`) | 0.89% (10.7 mV, `VDD`), 1.18% (14.2 mV, `VSS`) | sign-off `ir` |
| Sign-off power, full-load tracking window | at most 47.72 mW | 46.65 mW (clock 10.57, leakage 0.047) | 47.09 mW (clock 11.06, leakage 0.047) | sign-off `power`, `goals` |
| Standard-cell full-load power, whole frames | at most 25.07 mW | 22.318 mW | 22.457 mW | `check-power` (typical corner, estimate) |
| Standard-cell quarter-load power | at most 37% of full and 8.57 mW | 36.9% (8.232 mW) | 36.5% (8.187 mW) | `check-power` (typical corner, estimate) |
| Standard-cell idle power | at most 1.131 mW | 0.957 mW | 0.899 mW | `check-power` (typical corner, estimate) |
| Flops behind clock gates | at least 90% | 98.7% (6,943 of 7,034; the 45 spare flops, clock tied, left out) | 98.8% (7,773 of 7,864; the 49 spare flops left out) | `check-gating` |
| Macro enables in idle; enable-cycles, quarter to full | none; at most 55% | 0 cycles; 48.4% | 0 cycles; 48.4% | `check-enables` |
| MBIST on the routed netlist | done at the 2,582nd edge, every macro's fault found | 13 of 13 runs pass | 13 of 13 runs pass | `check-mbist-netlist` (zero delay) |
| Control outputs known after reset, routed netlist | none unknown | pass | pass | `check-xprop-layout` |
| Mutant 0 changes no output (stands in for the sign-off's proof) | every port equal at every edge of the 12 bench runs | 998,118 samples equal | 1,277,656 samples equal | `check-mutant-trace` |
| DRC, LVS, antennas, electrical | clean | 0 markers (main deck), LVS pass, antennas and electrical pass after the ECO round | the same | sign-off `drc`, `lvs`, `antenna`, `electrical` |
| Extra DRC rules and density | clean; Activ at least 35% | 0 markers in 862 rules on the release layout (run `drc-extra20eco`); Activ 35.19% | 0 markers in 862 rules on the release layout (run `drc-extra21b`), the wells part's 1,548 `NW.b1` markers all inside `u_wbank1` to `u_wbank6`; Activ 35.35%, GatPoly 25.21% | extra DRC run |
| Cells | about 31,000 | 37,604 after synthesis (50,647 placed with repair, clock and spare cells) | 39,853 after synthesis (51,354 placed with repair, clock and spare cells) | synthesis log, sign-off `size` |
| Coverage | 90% of lines and branches | pass | pass; 11 points uncovered, two of them the history's bank wrap, which one bank never takes | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 19 of 20 (release run `release-2.0`) | 26 of 30 and 20 of 20 in `r21-w3`, `rel21d` and `release-2.1b` (mutant 0 proved); pending (`tool:`) | sign-off `mutants` |
| Every earlier match of the frame in the duplicate check | the interface's rule for any two tracks | 16 most recent only | every one; each of the 47 history entries is the only partner of a duplicate in `dup` | bench `dup`, RTL assertions |

The full-load drop map of run `r21-w3` is `doc/pebble_trk_ir_full_load.png`
(`make doc/pebble_trk_ir_full_load.png IR_SIGNOFF_RUN=build/signoff/r21_w3`).
The power split by workload, unit and phase of earlier releases is in
`runs/power.rst`; release 2.0's clock-tree change for power is in
`runs/release20.rst`.

## Open items

Release 2.1:

- **Margins of the release layout.** Setup is +0.428 ns against the goal of +0.365, hold +0.077 ns against +0.063 and power 47.09 mW against 47.72; layouts of release 2.1's RTL drew 47.09 to 48.90 mW. In the own clock-tree check, the longest `clk` path has 20 stages against the derived 17 (20.4 allowed), the register skew is 0.504 ns against 0.5 at slow (0.6 allowed), the port registers' spread is 0.281 ns against 0.3 (0.36 allowed) and the latest `ring_clk` register is 1.046 ns against 0.9 (1.08 allowed). Each moves between layouts of the same netlist by more than its margin (`runs/release21.rst`, Closing the targets).
- **The ECO round ends short of its spread aim.** It aims at 0.25 ns setup, 0.08 ns hold and a 0.25 ns port-register spread by its own timing. On the release layout it ends at 0.262 ns and 0.081 ns, but at a spread of 0.268 ns, which widened again when the sized buffers' nets were routed, so it prints its warning (`FLW 967`); the own check reads that spread as 0.281 ns. The margins rest on six rounds in which sign-off read setup 0.116 to 0.186 ns above the round's figure and hold within 0.012 ns of it.
- **Global-route overflow of 1 track** on 1 gcell edge; detailed routing is clean. The row of the project's own (`flow:global_route_overflow`) stays in `signoff/pending`.
- **The clock-tree derivation follows the netlist.** The derived `clk` buffer count is 1,260 for release 2.1's gates (1,120 for release 2.0's); the tree has 1,414 buffers, within the check's 20%.
- **Review of the spare cells** (`doc/design_review.rst`, R9-1 to R9-8): two cases are open for the first fix that uses a spare: release 1.5's eight-bit fix would take every buffer of six clusters, with no buffer left near either end (R9-3, measured on release 2.0's layout), and the ECO round may add diodes and refill, which no ECO configuration yet forbids (R9-4). The scan shift simulation's chain lengths for a stitched spare flop are also left to that fix (R9-5).

Carried over:

- **The mutant bar, in both configurations (pending, `tool:`).** The sign-off draws 30 mutants over all modules and replaces one that a proof shows to change no output. Mutant 0 (`pass <= cur_last_pass` held at 1 in the window unit's select load) is such a mutant. Its proof runs under a processor-time limit of 20 s that the sign-off fixes on the prover's command line, and it needs 15 to 24 s of processor time on this machine with nothing else running and 18 to 26 s beside a whole sign-off run. It is stopped, with an empty log, in about a third of quiet runs and in most loaded ones, and the bar then reads 25 of 30 against 26 (`runs/mutants.rst`, Mutant 0's proof). No test can catch a mutant that changes no output, and no core count keeps the proof inside its limit. `make check-mutant-trace` stands in: every output port at every clock edge of the twelve bench runs is equal on the RTL and on the mutated copy. That comparison covers the bench's stimulus only.
- **The `frozen` check counts 28 rerouted nets, the DEFs show 27.** The ECO destroyed the wires of 25 nets; the DEFs also differ in the removed tie cell's net and in one net that the router moved aside beside a new buffer (`runs/release15_eco.rst`). What the check counts as the 28th was not found.
- **Hold on `in_data` has little margin at the chip.** With the chip's registers at the block's mean clock arrival and no driver, release 2.1's hand-off views meet hold on `in_data` by 0.063 ns at the fast corner (0.217 and 0.126 ns at slow and typical; `in_data[23]`); the sign-off's figures include its assumed `sg13g2_buf_4` driver. The integration notes state what the chip must provide (`doc/integration.rst`, Timing budgets; `runs/handoff.rst`).
- **Pins moved between releases 1.1 and 1.2.** Before release 1.2 the pin placer ran again after global placement, so the ingest's RTL change moved 93 of the 127 signal pins (north and east, by up to 38 um; `doc/integration.rst`). The pins are frozen since release 1.2 (`flow/pins_frozen.tcl`, generated by `flow/freeze_pins.py`); releases 1.4 to 2.1 keep them (`check-pins`).
- **The tree builder's balancing.** The `clk` tree varies between placements of the same netlist (1,146 to 1,276 buffers on the trials of release 1.4, 1,181 to 1,885 on those of release 2.0, where the spare clusters' positions also moved it, and 1,384 to 1,521 on those of release 2.1; `runs/clock_tree.rst`, `runs/release20.rst`, `runs/release21.rst`).
- **Repair buffers on the lanes' operand rows** draw 1.76 mW at full load, mostly the wire that they drive from the window buffer's registers to the lanes; no change of placement or RTL that was tried removes that wire (`runs/power.rst`).
- **The isolation of the ingest control's reads holds the logic, not the wires.** Synthesis merges the isolating AND into the control's first gates, which lie near the predictor and the ring, so the captured word's wires still run there on every ingest cycle. Keeping the isolation as cells beside the delay registers drew more on its trial layout (run e17).
- **Drop hot rows.** The worst drop of both rails still lies along the south edge of the lanes' regions (release 2.1: `VDD` 10.7 mV at 986 um from the die's bottom, `VSS` 14.2 mV at 990 um), where clock and repair buffers that the regions keep out crowd the first free rows (`doc/integration.rst`). It is within its limit and was not reduced.
- **Cell count.** 39,853 cells after synthesis of release 2.1's RTL (37,604 for release 2.0's) against the planned 31,000. `LANES` is 8, the setting nearest the plan; the window unit is twice its budget (`runs/synth_lanes.rst`), and the duplicate unit with its match history has 6,798 cells against the plan's 3,000.
- **Mutants left.** Over the RTL of every release since 1.4, four of the draw over all modules survive: two lost resets (the request synchronizer's second stage and a table collar's `bist_loaded`), which no port shows since both flops are clocked while their reset is held (`runs/mutants.rst`), a constant bit of the pass row table that only a predicted column above the largest track column would reach, and MBIST mode held at 1 in a bank pair gate's request, which keeps that gate open and changes power only; the RTL assertion on idle pairs catches it in RTL simulation, but the mutant runs leave assertions out. The bar of 26 of 30 is met with 26. The draw also holds mutant 0, which no run catches and which the sign-off replaces only when its proof ends inside its processor-time limit (above).
- **Drop share left to the chip.** The specification's 1.6% at full load is the whole 2% at 1.25 times, so at 1.25 times the block's worst rail leaves the chip grid the rest (`doc/integration.rst`).
- **MBIST on the routed netlist runs without delays** (zero-delay cell models, `-nospecify`); its timing rests on the sign-off's `mbist` mode (`runs/mbist_netlist.rst`).
- **Power figures are estimates.** They use the typical corner and the SRAMs' Liberty, and leave out glitches. Release 1.4's synthesis prices power by one workload (quarter load, from its start); other workloads were not used to choose the gates.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the testbench at 16 lanes, the flow through detailed placement, a
placement and constraint sanity check, equivalence of the placed netlist with
the RTL, the early sign-off on the placed layout and the floorplan, spare-cell
and scan-order check; on a clean checkout of commit 79c31c5, with an empty
home folder, it passed 7 of 7 steps in 297 s. Other targets:

| Target | Result |
|---|---|
| `make flow-final` | synthesis to GDS under `build/flow` (about 5 minutes on 8 cores) |
| `make handoff-latency` | each Liberty view read back again with the chip's registers at the block's mean clock arrival |
| `make flow-eco` | an ECO round on the routed database; `ECO_TRIAL_SDC=tests/cases/eco_trial/NAME.sdc` plants misses for a trial round |
| `make checks CHECKS_STAGE=final` | the project's own checks on the final layout |
| `make check-wells CHECKS_STAGE=final` | the kit's well rules on the flow's GDS with the SRAMs whole (about 20 minutes) |
| `make signoff` | the layout from a clean checkout, its whole sign-off and the own checks |
| `make handoff` | the GDS, LEF, Liberty and SPEF at three corners, netlist and the SDC of each mode, in `build/handoff`, each view read back (`doc/integration.rst`) |
| `make cases` | the testbench's stimulus and expected results, from the reference model |
| `make bench-lanes16` | the twelve bench runs at 16 lanes, on a copy of the RTL and cases made for it under `build/tb/lanes16` |
| `signoff run signoff/pebble_trk_drc_extra.toml --only drc --out build/drc_extra` | the kit's extra and density DRC rules on the layout |
| `make check-spares` | the spare cells against their plan (also part of `make checks` and `make flow-check`) |

The sign-off command `signoff` is a required tool; only its `SIGNOFF PASS`
counts as signed off. The tools that synthesize, place and route, simulate and
check equivalence are named in `tools/`, with their versions and the steps they
run (`tools/README.rst`). The flow is OpenROAD-flow-scripts with the
project's hooks in `flow/`. `build/` holds every result and is never
committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 2.1) |
| `tb/`, `model/`, `tests/` | testbench, reference model, case generator and cases |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist`, the flow's SDC and the hand-off views' SDC |
| `flow/` | floorplan, macro, pin, region, grid, scan, clock-gate, spare-cell, routing and ECO scripts, the frozen pin table, the metal fill rules and the clock-tree targets |
| `scripts/` | the project's own checks, pictures and the CI sanity checks |
| `signoff/` | the sign-off configurations, the locked limits (release 1.5's ECO limits kept for a later ECO) and the pending list |
| `doc/` | specification, interface, integration notes, review table, verification, pictures |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
