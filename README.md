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

![Release 2.0 routed layout (run t5 after the ECO round, the released layout), cells coloured by unit, the spare cells marked in cyan](doc/pebble_trk_layout.png)

The picture shows the routed layout of release 2.0 (run `t5` after the ECO
round, as built by `make signoff` in runs `rel20c` and `rel20d`) with the routing dimmed: the eight window banks down the west edge, the
template macros (north) and track tables (south), the lanes in red in a row
under the template macros, the rest of the correlation array in orange, the
window unit in blue, the ingest unit in light blue, the best-match logic in
green, the duplicate set in yellow-green, the record output in yellow at the
east edge, the predictor in purple, the track table control in magenta, the
bank and table wrappers in brown, the clock and ring control in teal and the
clock tree in white. The 45 clusters of spare cells are marked in cyan (`make
doc/pebble_trk_layout.png`).

**Status: release 2.0 is signed off. Its release run `release-2.0` (`signoff run signoff/pebble_trk.toml --release`, working tree at commit 9dc61dd, on the layout that a clean checkout of commit aec578e built with `make signoff`) ended `SIGNOFF PASS` with 31 checks (`runs/signoff_release.rst`, Release 2.0). Releases 1.4 and 1.5 stay signed off by their own release runs. Later commits change documents and records only; what is still open is listed below.**

Release 1.5 adds the frame's effective displacement to bits [21:14] of every
record (`doc/interface.rst`, Records), made as a functional ECO on the routed
release 1.4 layout. The release run `release-1.5b` (`signoff run
signoff/pebble_trk_eco.toml --release` at commit db150d0) ended `SIGNOFF PASS`
with 32 checks and nothing open (`runs/signoff_release.rst`, Release 1.5).
Release 1.4 is signed off by its own release run `release-1.4`.

Release 2.0 is a full-layer revision. Release 1.5's change is in the RTL
(the RTL differs from release 1.4's by exactly the patch's RTL hunks), the
testbench and cases are release 1.5's, and the layout is a new implementation
of the whole flow on the same outline, floorplan, frozen pins, power grid and
clock plan, with 45 clusters of spare cells for later fixes in metal alone
(specification, Spare cells). The record of the work is `runs/release20.rst`.
The layout of run `t5` with the ECO round meets every power target and the
clock-tree targets. Its whole sign-off in the working tree (run `r20-w4`) gave
setup slack +0.665 ns, hold slack +0.075 ns and power 46.65 mW, against release
1.5's +0.513 ns, +0.092 ns and 47.25 mW. Two clean checkouts rebuilt its final
DEF byte for byte with `make signoff` and passed every own check (runs `rel20c`,
`SIGNOFF PASS`, and `rel20d`, `SIGNOFF OPEN` on the mutant bar's `tool:` row
alone), and the release run on the second's layout ended `SIGNOFF PASS`.

## Rebuilding the released layouts

| Release | Commit | Command | Result |
|---|---|---|---|
| 1.4 | d22ad8c | `make signoff` in a clean checkout | release 1.4's layout (final DEF SHA-256 `dbec3657...`), its whole sign-off and own checks (run `rel14b`: `SIGNOFF PASS`) |
| 1.5 | 1270104 | `make signoff` in a clean checkout, then `signoff run signoff/pebble_trk_eco.toml --release` | release 1.4's layout and the ECO on it (final DEF SHA-256 `648dd7c3...`), the whole sign-off and own checks of both; the release run gives release 1.5's verdict (run `release-1.5b`: `SIGNOFF PASS`) |
| 2.0 | aec578e | `make signoff` in a clean checkout, then `signoff run signoff/pebble_trk.toml --release` | release 2.0's layout after the ECO round (final DEF SHA-256 `13aacd12...`), its whole sign-off and own checks (runs `rel20c` and `rel20d`); the release run gives release 2.0's verdict (run `release-2.0`: `SIGNOFF PASS`) |

The mutant bar of any of these runs can read 25 of 30 when the sign-off's
proof of mutant 0 runs over its processor-time limit (below).

## Targets and results

Release 1.5's figures come from its sign-off run `eco-w2` and the release run
`release-1.5b` (the same figures) and its own checks (`checks-eco2`).
Release 2.0's figures come from the layout of run `t5` with the ECO round on
it, in the working tree at commit d651a8c: the whole sign-off run `r20-w4`
(with `--record`) and the own checks of run `checks-w4`. The clean-checkout
runs `rel20c` and `rel20d` and the release run `release-2.0` gave the same
figures (`record` 23 of 23, own checks 14 of 14). Runs are described in
`runs/`.

| Target | Limit | Release 1.5 (run `eco-w2`) | Release 2.0 (runs `r20-w4`, `checks-w4`; the same in `release-2.0`) | Source |
|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 220 ps setup uncertainty | 7.30 ns; at least 5% of it (+0.365 ns) | +0.513 ns (`func`, `mbist`), +16.0 ns (`shift`) | +0.665 ns (`func`, `mbist`), +16.7 ns (`shift`) | sign-off `slack`, `goals` |
| Hold at all three corners, 50 ps uncertainty | 0 ns; at least +0.063 ns at fast | +0.092 ns (fast), +0.142 (typical), +0.193 (slow) | +0.075 ns (fast), +0.132 (typical), +0.231 (slow) | sign-off `slack`, `goals` |
| Ring clock 20 MHz asynchronous, scan shift 25 MHz | met | 60 of 60 slack items pass | 60 of 60 slack items pass | sign-off `slack`, `crossings` |
| Clock tree of `clk` and `ring_clk` | derived in the specification, within 20% | `clk` 1,205 buffers (1,120 derived), 10 to 17 stages; `ring_clk` 35 buffers, 4 to 5 stages; 30 of 30 targets | `clk` 1,201 buffers, 11 to 20 stages, 2.17 to 3.09 ns at slow; `ring_clk` 37 buffers, 4 to 5 stages; 30 of 30 targets (the longest `clk` path within 20% of 17) | `check-clock-tree` |
| Latency, last window-row read to record | 12 cycles | 10 cycles | 10 cycles | bench `full_load`, RTL assertion |
| Cycles per pass | 8 | 8 | 8 | bench `full_load` |
| Outline about twice as wide as tall | 1.85 to 2.15 | core 2,679.36 x 1,360.80 um (1.969) | the same | sign-off `placement` |
| Utilization, cells and macros over the core | 52% | 52.2% | 52.4% with the spares, 52.2% without | sign-off `placement`, `check-spares` |
| Spare cells | by the plan, about 1% of the standard-cell area | none | 45 clusters, 630 cells, 8,736 um2 (1.0%); every logic cell within 400 um of each kind (largest 349.4 um); none moved after global placement | `check-spares`, `flow-check` |
| Global-route overflow before detailed routing | none | none | 4 tracks on 4 gcell edges beside one strap's via stacks (open, below); detailed routing clean | global-route log of run `t5` |
| Scan connections | derived in the specification (Scan) | 157.8 mm, mean 20.2 to 25.0 um a connection | 156.1 mm, mean 19.5 to 24.6 um a connection (33.9 on the ring chain); no spare flop on a chain | `check-scan`, `check-scan-hops` |
| Static drop at full load (2% at 1.25 times) | 1.6% per rail | 1.14% (13.7 mV, `VSS`), 1.12% (13.4 mV, `VDD`) | 1.16% (14.0 mV, `VDD`), 1.04% (12.5 mV, `VSS`) | sign-off `ir` |
| Sign-off power, full-load tracking window | at most 47.72 mW | 47.25 mW (clock 11.09, leakage 0.047) | 46.65 mW (clock 10.57, leakage 0.047) | sign-off `power`, `goals` |
| Standard-cell full-load power, whole frames | at most 25.07 mW | 22.520 mW | 22.318 mW | `check-power` (typical corner, estimate) |
| Standard-cell quarter-load power | at most 37% of full and 8.57 mW | 36.6% (8.238 mW) | 36.9% (8.232 mW) | `check-power` (typical corner, estimate) |
| Standard-cell idle power | at most 1.131 mW | 0.930 mW | 0.957 mW | `check-power` (typical corner, estimate) |
| Flops behind clock gates | at least 90% | 98.7% (6,943 of 7,034) | 98.7% (6,943 of 7,034; the 45 spare flops, clock tied, left out) | `check-gating` |
| Macro enables in idle; enable-cycles, quarter to full | none; at most 55% | 0 cycles; 48.4% | 0 cycles; 48.4% | `check-enables` |
| MBIST on the routed netlist | done at the 2,582nd edge, every macro's fault found | 13 of 13 runs pass | 13 of 13 runs pass | `check-mbist-netlist` (zero delay) |
| Control outputs known after reset, routed netlist | none unknown | pass | pass | `check-xprop-layout` |
| Mutant 0 changes no output (stands in for the sign-off's proof) | every port equal at every edge of the 12 bench runs | 978,432 samples equal | 998,118 samples equal | `check-mutant-trace` |
| DRC, LVS, antennas, electrical | clean | 0 markers (main deck), LVS pass | 0 markers (main deck), LVS pass, antennas and electrical pass after the ECO round | sign-off `drc`, `lvs`, `antenna`, `electrical` |
| Extra DRC rules and density | clean; Activ at least 35% | 0 markers in 862 rules; Activ 35.16% | 0 markers in 862 rules on the release layout after the ECO round (run `drc-extra20eco`); Activ 35.19%, GatPoly 25.51%, Metal1 to Metal5 37.4% to 47.5% | extra DRC run |
| Cells | about 31,000 | 37,604 after synthesis | 37,604 after synthesis (50,647 placed with repair, clock and spare cells) | synthesis log, sign-off `size` |
| Coverage | 90% of lines and branches | 99.4% and 98.2% | 99.4% and 98.2% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 19 of 20 in the release run `release-1.5b` | 26 of 30 and 19 of 20 in the release run `release-2.0` and in `r20-w4` and `rel20c` (mutant 0 proved); 25 of 30 in `r20-w3` and `rel20d`; pending (`tool:`) | sign-off `mutants` |

The full-load drop map of run `r20-w4` is `doc/pebble_trk_ir_full_load.png`
(`make doc/pebble_trk_ir_full_load.png IR_SIGNOFF_RUN=build/signoff/r20_w4`).
The power split by workload, unit and phase of earlier releases is in
`runs/power.rst`; release 2.0's clock-tree change for power is in
`runs/release20.rst`.

## Open items

Release 2.0:

- **Global-route overflow of 4 tracks** on 4 gcell edges of one column at x = 1,030 to 1,037 um, y = 756 to 828 um, where the via stacks under a TopMetal1 strap leave 21 horizontal tracks and the window's cells sit densest east of the bank column. Three trials (placement density 0.37, a Metal3 reserve of 0.30, both) brought it from 6 to 1 track; keeping the tree builder off `sg13g2_buf_16` for power (run `t5`) moved it back to 4. Detailed routing ends clean on every trial (`runs/release20.rst`, Layout trials). The miss stands in `signoff/pending` as a row of the project's own (`flow:global_route_overflow`), which names no check of the sign-off.
- **The `clk` tree's longest path is 20 stages** and its latest register insertion 3.09 ns at the slow corner, against the derived 17 stages and 2.8 ns (within the check's 20%, so `check-clock-tree` passes). Release 1.4 had 17 stages and 2.68 ns.
- **Review of the spare cells** (`doc/design_review.rst`, R9-1 to R9-8): two cases are open, both for release 2.1's metal-only fix: release 1.5's eight-bit fix would take every buffer of six clusters, with no buffer left near either end (R9-3), and the ECO round may add diodes and refill, which no ECO configuration yet forbids (R9-4). The scan shift simulation's chain lengths for a stitched spare flop are also left to that fix (R9-5). Answered: the use procedure takes clock leaves, resets and scan enables with room and times each fix at both corners (R9-1, R9-2); the ring tree meets its stages (R9-7); the floorplan check holds used spares as logic, traces nothing it does not claim on the routed layout, and holds the logic's tie nets to the fanout limit (R9-5, R9-6, R9-8); FIRM is the database's fixed status and stays (R9-8).
- **Weakest figures of release 1.4 revisited.** Setup margin is +0.665 ns (release 1.4 and 1.5: +0.513 ns) and Activ density 35.19% (35.15%). The drop hot rows and the repair buffers on the lanes' operand rows were measured on the new layout and are one cause: the three rows south of the lanes' regions draw 2.24 mW over 700 um, 1.50 mW of it in the operand rows' repair trees, which draw 1.715 mW at full load (release 1.4: 1.762 mW). Neither was reduced (`runs/release20.rst`, Drop hot rows and the operand rows' repair buffers).

Carried over:

- **The mutant bar, in both configurations (pending, `tool:`).** The sign-off draws 30 mutants over all modules and replaces one that a proof shows to change no output. Mutant 0 (`pass <= cur_last_pass` held at 1 in the window unit's select load) is such a mutant. Its proof runs under a processor-time limit of 20 s that the sign-off fixes on the prover's command line, and it needs 15 to 24 s of processor time on this machine with nothing else running and 18 to 26 s beside a whole sign-off run. It is stopped, with an empty log, in about a third of quiet runs and in most loaded ones, and the bar then reads 25 of 30 against 26 (`runs/mutants.rst`, Mutant 0's proof). No test can catch a mutant that changes no output, and no core count keeps the proof inside its limit. `make check-mutant-trace` stands in: every output port at every clock edge of the twelve bench runs is equal on the RTL and on the mutated copy. That comparison covers the bench's stimulus only.
- **The `frozen` check counts 28 rerouted nets, the DEFs show 27.** The ECO destroyed the wires of 25 nets; the DEFs also differ in the removed tie cell's net and in one net that the router moved aside beside a new buffer (`runs/release15_eco.rst`). What the check counts as the 28th was not found.
- **Hold on `in_data` has little margin at the chip.** With the chip's registers at the block's mean clock arrival and no driver, the hand-off views meet hold on `in_data` by 0.027 ns at the slow corner; the sign-off's +0.227 ns includes its assumed `sg13g2_buf_4` driver. The integration notes state what the chip must provide (`doc/integration.rst`, Timing budgets; `runs/handoff.rst`).
- **Pins moved between releases 1.1 and 1.2.** Before release 1.2 the pin placer ran again after global placement, so the ingest's RTL change moved 93 of the 127 signal pins (north and east, by up to 38 um; `doc/integration.rst`). The pins are frozen since release 1.2 (`flow/pins_frozen.tcl`, generated by `flow/freeze_pins.py`); releases 1.4, 1.5 and 2.0 keep them (`check-pins`).
- **The tree builder's balancing.** The `clk` tree varies between placements of the same netlist (1,146 to 1,276 buffers on the trials of release 1.4, 1,181 to 1,885 on those of release 2.0, where the spare clusters' positions also moved it; `runs/clock_tree.rst`, `runs/release20.rst`).
- **Repair buffers on the lanes' operand rows** draw 1.76 mW at full load, mostly the wire that they drive from the window buffer's registers to the lanes; no change of placement or RTL that was tried removes that wire (`runs/power.rst`).
- **The isolation of the ingest control's reads holds the logic, not the wires.** Synthesis merges the isolating AND into the control's first gates, which lie near the predictor and the ring, so the captured word's wires still run there on every ingest cycle. Keeping the isolation as cells beside the delay registers drew more on its trial layout (run e17).
- **Drop hot rows.** The worst drop of both rails still lies along the south edge of the lanes' regions (release 2.0: `VDD` 13.97 mV at 986 um from the die's bottom, `VSS` 12.47 mV at 990 um), where clock and repair buffers that the regions keep out crowd the first free rows (`doc/integration.rst`). It is within its limit and was not reduced.
- **Cell count.** 37,604 cells after synthesis of release 2.0's RTL (37,606 for release 1.4's) against the planned 31,000. `LANES` is 8, the setting nearest the plan; the window unit is twice its budget (`runs/synth_lanes.rst`).
- **Mutants left.** Over the release 1.4 RTL and the patched RTL alike, four of the draw over all modules survive: two lost resets (the request synchronizer's second stage and a table collar's `bist_loaded`), which no port shows since both flops are clocked while their reset is held (`runs/mutants.rst`), a constant bit of the pass row table that only a predicted column above the largest track column would reach, and MBIST mode held at 1 in a bank pair gate's request, which keeps that gate open and changes power only; the RTL assertion on idle pairs catches it in RTL simulation, but the mutant runs leave assertions out. The bar of 26 of 30 is met with 26. The draw also holds mutant 0, which no run catches and which the sign-off replaces only when its proof ends inside its processor-time limit (above).
- **Drop share left to the chip.** The specification's 1.6% at full load is the whole 2% at 1.25 times, so at 1.25 times the block's worst rail leaves the chip grid the rest (`doc/integration.rst`).
- **MBIST on the routed netlist runs without delays** (zero-delay cell models, `-nospecify`); its timing rests on the sign-off's `mbist` mode (`runs/mbist_netlist.rst`).
- **Power figures are estimates.** They use the typical corner and the SRAMs' Liberty, and leave out glitches. Release 1.4's synthesis prices power by one workload (quarter load, from its start); other workloads were not used to choose the gates.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement, a placement and constraint
sanity check, equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout and the floorplan, spare-cell and scan-order
check; on a clean checkout of commit c528fc5, with an empty home folder, it
passed 6 of 6 steps in 293 s, with the mutant bar met (mutant 0 proved in that
run). Other targets:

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
| `rtl/` | SystemVerilog, one module per file (release 2.0) |
| `tb/`, `model/`, `tests/` | testbench, reference model, case generator and cases |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist`, the flow's SDC and the hand-off views' SDC |
| `flow/` | floorplan, macro, pin, region, grid, scan, clock-gate, spare-cell, routing and ECO scripts, the frozen pin table, the metal fill rules and the clock-tree targets |
| `scripts/` | the project's own checks, pictures and the CI sanity checks |
| `signoff/` | the sign-off configurations, the locked limits (release 1.5's ECO limits kept for release 2.1) and the pending list |
| `doc/` | specification, interface, integration notes, review table, verification, pictures |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
