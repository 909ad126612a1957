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

![Release 1.5 routed layout, cells coloured by unit, the ECO's cells and wires marked in cyan](doc/pebble_trk_eco_layout.png)

The picture shows the routed release 1.5 layout (run `eco-w2`) with the
routing dimmed: the eight window banks down the west edge, the template macros
(north) and track tables (south), the lanes in red in a row under the template
macros, the rest of the correlation array in orange, the window unit in blue,
the ingest unit in light blue, the best-match logic in green, the duplicate
set in yellow-green, the record output in yellow at the east edge, the
predictor in purple, the track table control in magenta, the bank and table
wrappers in brown, the clock and ring control in teal and the clock tree in
white. The 16 cells and 16 nets of the release 1.5 ECO are marked in cyan,
from the predictor (south) to the record register at the east edge (`make
doc/pebble_trk_eco_layout.png`). Release 1.4's layout, rebuilt as it was
released, is `doc/pebble_trk_layout.png`.

**Status: release 1.5, signed off by run `release-1.5b`: `signoff run signoff/pebble_trk_eco.toml --release` on the ECO layout gave `SIGNOFF PASS` with 32 checks and nothing open.** Release 1.5 adds the frame's effective
displacement to bits [21:14] of every record (`doc/interface.rst`, Records).
It is a functional ECO on the routed release 1.4 database: release 1.4's RTL,
testbench, cases, constraints and flow scripts are unchanged, `make` still
rebuilds release 1.4's final DEF byte for byte, and the ECO is a scripted
stage on it (`flow/record_eco.tcl`, flow variant `record`) with the RTL, model
and test changes as a patch (`eco/record_displacement.patch`) that `make`
applies to a copy under `build/eco`. The record register's bits [21:14]
already existed as scan flops with their inputs tied low, so the ECO adds 16
buffers in fill sites, removes one tie cell and reroutes 25 nets; no cell of
release 1.4 moved. The record of the change is `runs/release15_eco.rst`.

A clean checkout of commit cbb46b9 builds both layouts with `make signoff`
(run `rel15`, 92 minutes): release 1.4's final DEF equals the released one
byte for byte and the ECO's equals the working tree's. The release run
`release-1.5b` was made in the working tree at commit db150d0 on that ECO
layout, with nothing else on the machine, at `-j 8` (`runs/signoff_release.rst`,
Release 1.5). Its mutant bar passed at 26 of 30 because the sign-off's proof
that mutant 0 changes no output ended inside its processor-time limit. That
proof needs 15 to 24 s of processor time against a limit of 20 s, so it misses
in some runs on this machine, with nothing beside it or not: the release run
of release 1.4's configuration just before (`release-1.4c`) missed it and
failed on the mutant bar alone, and so did the earlier whole runs listed in
the records. Both configurations keep that item in `signoff/pending` with a
`tool:` reason, and `make check-mutant-trace` stands in for the proof
(`runs/mutants.rst`, Mutant 0's proof). Release 1.4 stays signed off by its
own release run (`release-1.4`) and is rebuilt by the same `make signoff`.

## Targets and results

Release 1.5 figures come from the ECO layout built in the working tree at
commit 738697b, signed off there with `--record` as run `eco-w2` (all checks
but `mutants`, see the open items), and from the own checks on it (run
`checks-eco2`); the clean build `rel15` gave the same ECO DEF, byte for byte, and the same figures (its `record` check: 23 of 23). Release 1.4 figures come from the layout of
commit 46b1d16, built in the working tree as run `r14` and signed off there
with `--record` (commit 7cb9df5 holds the record), and rebuilt from clean
checkouts of commits daad787 and d22ad8c as runs `rel14` and `rel14b` with the
same figures (their two final DEFs are equal, byte for byte, and equal to the
one rebuilt in this working tree). Runs are described in `runs/`
(`runs/signoff_release.rst` for the releases).

| Target | Limit | Release 1.4 (run `r14`) | Release 1.5 (run `eco-w2`) | Source |
|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 220 ps setup uncertainty | 7.30 ns; at least 5% of it (+0.365 ns) | setup slack +0.513 ns (`func`, `mbist`), +16.0 ns (`shift`) | +0.513 ns (`func`, `mbist`), +16.0 ns (`shift`); the new paths +5.36 ns | sign-off `slack`, `goals` |
| Hold at all three corners, 50 ps uncertainty | 0 ns; no thinner than release 1.3's +0.063 ns | +0.092 ns (fast), +0.142 (typical), +0.193 (slow) | +0.092 ns (fast), +0.142 (typical), +0.193 (slow); the new paths +0.319 ns (fast) | sign-off `slack`, `goals` |
| Ring clock 20 MHz asynchronous, scan shift 25 MHz | met | 60 of 60 slack items pass | 60 of 60 slack items pass | sign-off `slack`, `crossings` |
| West input 3.3 ns, east output 3.65 ns, ring 20 ns | at mean clock arrival | held by the SDC; port registers within 0.111 ns | held by the SDC; port registers within 0.110 ns | sign-off `sdc`, `clocks` |
| Clock tree of `clk` and `ring_clk` | derived in the specification, within 20% | `clk` 1,205 buffers (1,120 derived), 10 to 17 stages, 1.84 to 2.68 ns at slow; `ring_clk` 35 buffers (32), 4 to 5 stages; 30 of 30 targets | unchanged (frozen): the same figures, 30 of 30 targets | `check-clock-tree`, sign-off `frozen` |
| Latency, last window-row read to record | 12 cycles | 10 cycles | 10 cycles | bench `full_load`, RTL assertion |
| Cycles per pass | 8 | 8 | 8 | bench `full_load` |
| Outline about twice as wide as tall | 1.85 to 2.15 | core 2,679.36 x 1,360.80 um (1.969) | the same (frozen) | sign-off `placement`, `frozen` |
| Utilization, cells and macros over the core | 52% | 52.2% | 52.2% | sign-off `placement` |
| Global-route overflow before detailed routing | none | none (0 tracks) | none: the ECO's incremental routing ends with 0 router violations | global-route log of the run |
| Cells moved and removed by the ECO | 0, apart from listed exceptions | | 0 moved, 0 resized, 1 removed (the tie cell left without a load, listed), 16 added, 28 nets rerouted | sign-off `frozen` |
| Scan connections | derived in the specification (Scan) | mean 20.2 to 25.0 um a connection on the `clk` chains (26.0 on the ring chain), 158 mm in all, longest 584 um; at most 60 | the same chains (983 x 6, 980, 156 flops), 157.8 mm | `check-scan`, `check-scan-hops` |
| Static drop at full load (2% at 1.25 times) | 1.6% per rail | 1.14% (13.7 mV, `VSS`), 1.12% (13.4 mV, `VDD`) | 1.14% (13.7 mV, `VSS`), 1.12% (13.4 mV, `VDD`) | sign-off `ir` |
| Sign-off power, full-load tracking window | release 1.4 no higher than 51.42 mW; release 1.5 at most 47.72 mW (1% over release 1.4) | 47.25 mW (clock 11.09, leakage 0.047) | 47.25 mW (47.251; clock 11.09, leakage 0.047) | sign-off `power`, `goals` |
| Standard-cell full-load power, whole frames | at most 25.07 mW | 22.519 mW | 22.520 mW | `check-power` (typical corner, estimate) |
| Standard-cell quarter-load power | at most 40% of full; at most 37% and 8.57 mW | 36.6% (8.237 mW) | 36.6% (8.238 mW) | `check-power` (typical corner, estimate) |
| Standard-cell idle power | at most 15% of full; at most 1.131 mW | 4.1% (0.930 mW) | 4.1% (0.930 mW) | `check-power` (typical corner, estimate) |
| Flops behind clock gates | at least 90% | 98.7% (6,943 of 7,034) | 98.7% (6,943 of 7,034) | `check-gating` |
| Macro enables in idle | none | 0 cycles | 0 cycles | `check-enables` |
| Macro enable-cycles, quarter to full | at most 55% | 48.4% (3,176 of 6,556) | 48.4% | `check-enables` |
| MBIST on the routed netlist | done at the 2,582nd edge, every macro's fault found | 13 of 13 runs pass | 13 of 13 runs pass | `check-mbist-netlist` (zero delay) |
| Control outputs known after reset, routed netlist | none unknown | pass (run `rel15`) | pass | `check-xprop-layout` |
| Mutant 0 changes no output (stands in for the sign-off's proof) | every port equal at every edge of the 12 bench runs | 948,659 samples equal (run `rel15`) | 978,432 samples equal | `check-mutant-trace` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | pass | pass | `check-tm2` |
| DRC and LVS | clean | 0 markers (main deck), LVS pass | 0 markers (main deck), LVS pass | sign-off `drc`, `lvs` |
| Extra DRC rules and density | clean | 0 markers in 862 rules; Activ 35.15% | 0 markers in 862 rules; Activ 35.16%, GatPoly 25.54%, Metal1 to Metal5 38.0% to 47.1% (run `eco-drc`) | extra DRC runs (about 66 minutes) |
| Cells | about 31,000 | 37,606 after synthesis | 37,604 after synthesis of the patched RTL (the ECO's netlist is release 1.4's with 16 buffers more and one tie cell less) | synthesis log, sign-off `size` |
| Coverage | 90% of lines and branches | 99.4% and 98.2% | 99.4% and 98.2% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 (25 in runs `rel15` and `release-1.4c`, mutant 0's proof stopped) | 26 of 30 and 19 of 20 in the release run `release-1.5b`; 25 of 30 in runs `eco-w2`, `rel15` and `eco-w3`; pending (`tool:`) | sign-off `mutants` |

Power of the full-load tracking window at the typical corner is 47.25 mW by
the sign-off's `power` check in both releases, of which 11.09 mW is the clock
network and 0.047 mW leakage; the ECO's buffers switch only when a frame
starts. The project's split by workload, unit and phase is in `runs/power.rst`.
The full-load drop maps of the sign-off runs are
`doc/pebble_trk_eco_ir_full_load.png` (release 1.5, run `eco-w2`) and
`doc/pebble_trk_ir_full_load.png` (release 1.4, run `rel15`).

Release 1.5 changes, against release 1.4:

- Bits [21:14] of every record hold the frame's effective displacement
  (specification, Records, Displacement field). Bits [23:22] stay zero, and
  nothing else at the ports changes.
- The ECO stage feeds the record register's existing bits [21:14] from the
  predictor's displacement register, each through a buffer beside the source
  and one halfway along the 1.2 mm route, placed in runs of fill cells; the
  tie cell that held six of the bits low goes. Clock tree, scan chains,
  pins and every other cell stay as they were, which the sign-off's `frozen`
  check holds against release 1.4's final DEF.
- The patched testbench also checks `out_data` in every cycle (the last
  record held between records, zero after a core reset), and its `edges` and
  `resets` runs give the field values that set each bit apart. Three planted
  faults in the field each fail it.
- The own checks run on both layouts, now with the four-state check on the
  routed netlist too (`check-xprop-layout`).

Release 1.4 recovered power at quarter load against release 1.3 (quarter
load 8.237 against 9.525 mW of standard cells, full load 22.52 against
25.07 mW, sign-off power 47.25 against 51.42 mW); its changes are listed in
`runs/power.rst` (Release 1.4) and `runs/signoff_release.rst`.

The kit's extra DRC rules and density rules, which the sign-off leaves out
above 10,000 cells, were run on the release 1.3 layout (run `g2`, 69
minutes), on the release 1.4 layout (run `rel14`, 66 minutes: 862 rules and
every density rule, no marker outside the SRAMs' black boxes, Activ 35.15%
against 35%) and on the release 1.5 layout (run `eco-drc`, 96 minutes with other runs beside it: the same, Activ 35.16%). Inside the
black boxes the well rules' 1,548 NW.b1 markers of earlier releases stand as
before (`runs/signoff_release.rst`).

## Open items

- **The mutant bar, in both configurations (pending, `tool:`).** The sign-off draws 30 mutants over all modules and replaces one that a proof shows to change no output. Mutant 0 (`pass <= cur_last_pass` held at 1 in the window unit's select load) is such a mutant. Its proof runs under a processor-time limit of 20 s that the sign-off fixes on the prover's command line, and it needs 15 to 24 s of processor time on this machine with nothing else running and 18 to 26 s beside a whole sign-off run. It is stopped, with an empty log, in about a third of quiet runs and in most loaded ones, and the bar then reads 25 of 30 against 26 (`runs/mutants.rst`, Mutant 0's proof). No test can catch a mutant that changes no output, and no core count keeps the proof inside its limit. `make check-mutant-trace` stands in: every output port at every clock edge of the twelve bench runs is equal on the RTL and on the mutated copy. That comparison covers the bench's stimulus only.
- **The `frozen` check counts 28 rerouted nets, the DEFs show 27.** The ECO destroyed the wires of 25 nets; the DEFs also differ in the removed tie cell's net and in one net that the router moved aside beside a new buffer (`runs/release15_eco.rst`). What the check counts as the 28th was not found.
- **Hold on `in_data` has little margin at the chip.** With the chip's registers at the block's mean clock arrival and no driver, the hand-off views meet hold on `in_data` by 0.027 ns at the slow corner; the sign-off's +0.227 ns includes its assumed `sg13g2_buf_4` driver. The integration notes state what the chip must provide (`doc/integration.rst`, Timing budgets; `runs/handoff.rst`).
- **Pins moved between releases 1.1 and 1.2.** Before release 1.2 the pin placer ran again after global placement, so the ingest's RTL change moved 93 of the 127 signal pins (north and east, by up to 38 um; `doc/integration.rst`). The pins are frozen since release 1.2 (`flow/pins_frozen.tcl`, generated by `flow/freeze_pins.py`); releases 1.4 and 1.5 keep them.
- **The tree builder's balancing.** The `ring_clk` count now repeats within its band (33 to 37 buffers on the layouts of this release), because the part above its gates is rebuilt alone. The `clk` tree still varies between placements of the same netlist (1,146 to 1,276 buffers on the trials of release 1.4) and the longest path (17 stages) is at the derived limit (`runs/clock_tree.rst`).
- **Setup margin fell** from +0.748 ns to +0.513 ns with the hold and capacitance repairs after global routing; it stays over the release goal of 0.365 ns (`runs/timing_closure.rst`).
- **Repair buffers on the lanes' operand rows** draw 1.76 mW at full load, mostly the wire that they drive from the window buffer's registers to the lanes; no change of placement or RTL that was tried removes that wire (`runs/power.rst`).
- **The isolation of the ingest control's reads holds the logic, not the wires.** Synthesis merges the isolating AND into the control's first gates, which lie near the predictor and the ring, so the captured word's wires still run there on every ingest cycle. Keeping the isolation as cells beside the delay registers drew more on its trial layout (run e17).
- **Drop hot rows.** The worst drop of both rails still lies along the south edge of the lanes' regions (`VSS` 13.64 mV at 990 um from the die's bottom, `VDD` 13.36 mV at 986 um), where clock and repair buffers that the regions keep out crowd the first free rows (`doc/integration.rst`). It is within its limit and was not reduced.
- **Cell count.** 37,606 cells after synthesis against the planned 31,000. `LANES` is 8, the setting nearest the plan; the window unit is twice its budget (`runs/synth_lanes.rst`).
- **Mutants left.** Over the release 1.4 RTL and the patched RTL alike, four of the draw over all modules survive: two lost resets (the request synchronizer's second stage and a table collar's `bist_loaded`), which no port shows since both flops are clocked while their reset is held (`runs/mutants.rst`), a constant bit of the pass row table that only a predicted column above the largest track column would reach, and MBIST mode held at 1 in a bank pair gate's request, which keeps that gate open and changes power only; the RTL assertion on idle pairs catches it in RTL simulation, but the mutant runs leave assertions out. The bar of 26 of 30 is met with 26. The draw also holds mutant 0, which no run catches and which the sign-off replaces only when its proof ends inside its processor-time limit (above).
- **Drop share left to the chip.** The specification's 1.6% at full load is the whole 2% at 1.25 times, so at 1.25 times the block's worst rail leaves the chip grid the rest (`doc/integration.rst`).
- **MBIST on the routed netlist runs without delays** (zero-delay cell models, `-nospecify`); its timing rests on the sign-off's `mbist` mode (`runs/mbist_netlist.rst`).
- **Power figures are estimates.** They use the typical corner and the SRAMs' Liberty, and leave out glitches. Release 1.4's synthesis prices power by one workload (quarter load, from its start); other workloads were not used to choose the gates.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, then the lock, design and bench checks of release 1.5's patched copy,
the flow through detailed placement, a placement and constraint
sanity check, equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout and the floorplan and scan-order check; on a
clean checkout of commit c5accd2 it passed 6 of 6 steps in 383 s, with the mutant bar
of release 1.4's configuration open under its `tool:` row (mutant 0 unproved again). Other targets:

| Target | Result |
|---|---|
| `make flow-final` | release 1.4, synthesis to GDS under `build/flow` (about 5 minutes on 8 cores) |
| `make check-release-def` | release 1.4's rebuilt final DEF against its released digest |
| `make eco-source` | the patched copy of the RTL, model, cases generator and testbench, and its cases, under `build/eco` |
| `make eco-synth` | synthesis of the patched RTL, the reference of the ECO's equivalence |
| `make flow-record-eco` | release 1.5: the ECO stage on release 1.4's routed database, its final DEF and GDS (flow variant `record`) |
| `make checks CHECKS_STAGE=eco` | the project's own checks on the release 1.5 layout |
| `make handoff-latency` | each Liberty view read back again with the chip's registers at the block's mean clock arrival (`HANDOFF=build/handoff14` for release 1.4's views) |
| `make flow-eco` | an ECO round on the routed database; `ECO_TRIAL_SDC=tests/cases/eco_trial/NAME.sdc` plants misses for a trial round |
| `make checks CHECKS_STAGE=final` | the project's own checks on the final layout |
| `make check-wells CHECKS_STAGE=final` | the kit's well rules on the flow's GDS with the SRAMs whole (about 20 minutes) |
| `make signoff` | both layouts from a clean checkout, the release 1.4 DEF check, and the whole sign-off and the own checks of each |
| `make handoff` | release 1.5's GDS, LEF, Liberty and SPEF at three corners, netlist and the SDC of each mode, in `build/handoff`; release 1.4's with `HANDOFF_ODB` and `HANDOFF_GDS` set to its layout (`doc/integration.rst`) |
| `make cases` | the testbench's stimulus and expected results, from the reference model |
| `signoff run signoff/pebble_trk_drc_extra.toml --only drc --out build/drc_extra` | the kit's extra and density DRC rules on the release 1.4 layout |
| `signoff run signoff/pebble_trk_eco_drc_extra.toml --only drc --out build/drc_extra_eco` | the same on the release 1.5 layout |

The sign-off command `signoff` is a required tool; only its `SIGNOFF PASS`
counts as signed off. The tools that synthesize, place and route, simulate and
check equivalence are named in `tools/`, with their versions and the steps they
run (`tools/README.rst`). The flow is OpenROAD-flow-scripts with the
project's hooks in `flow/`. `build/` holds every result and is never
committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.4) |
| `eco/` | release 1.5's RTL, model and test changes, as a patch |
| `tb/`, `model/`, `tests/` | testbench, reference model, case generator and cases |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist`, the flow's SDC and the hand-off views' SDC |
| `flow/` | floorplan, macro, pin, region, grid, scan, clock-gate, routing and ECO scripts, the frozen pin table, the metal fill rules and the clock-tree targets |
| `scripts/` | the project's own checks, pictures and the CI sanity checks |
| `signoff/` | the sign-off configurations of both releases, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, verification, pictures |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
