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

![Routed layout, cells coloured by unit](doc/pebble_trk_layout.png)

The picture shows the routed layout with the routing dimmed: the eight window
banks down the west edge, the template macros (north) and track tables
(south), the lanes in red in a row under the template macros, the rest of the
correlation array in orange, the window unit in blue, the ingest unit in
light blue, the best-match logic in green, the duplicate set in yellow-green,
the record output in yellow at the east edge, the predictor in purple, the
track table control in magenta, the bank and table wrappers in brown, the
clock and ring control in teal and the clock tree in white
(`make doc/pebble_trk_layout.png`).

**Status: release 1.4, signed off.** A clean checkout of commit d22ad8c builds
the release 1.4 layout and signs it off (`make signoff`, run `rel14b`:
SIGNOFF PASS and 11 of 11 own checks), and the `--release` run on it
(`release-1.4`) gives SIGNOFF PASS (`runs/signoff_release.rst`). Release 1.4 recovers power at quarter
load without changing function: quarter load draws 8.237 mW of standard cells
(36.6% of full load) against 9.525 mW (38.0%) in release 1.3, full load 22.52
against 25.07 mW, and idle 0.930 against 1.129 mW. The causes and each
change's effect are in `runs/power.rst` (Release 1.4). Every record, cycle
and port behaviour of release 1.3 is kept, and the testbench is that of
release 1.3. What remains open is listed below.

Release 1.3 stays buildable: `make signoff` on a clean checkout of commit
f1eb22b rebuilds its layout (run `g2`, layout commit 7c0a962) byte for byte
and signs it off (run `head14`, `runs/signoff_release.rst`).

## Targets and results

Release 1.4 figures come from the layout of commit 46b1d16, built in the
working tree as run `r14` and signed off there with `--record` (commit 7cb9df5 holds the record),
and rebuilt from clean checkouts of commits daad787 and d22ad8c as runs `rel14` and `rel14b`
with the same figures (their two final DEFs are equal, byte for byte);
release 1.3 figures from run `g2` (commit 7c0a962). Runs are described in
`runs/` (`runs/signoff_release.rst` for the releases).

| Target | Limit | Release 1.3 (run `g2`) | Release 1.4 (run `r14`) | Source |
|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 220 ps setup uncertainty | 7.30 ns; release 1.4 at least 5% of it (+0.365 ns) | setup slack +0.748 ns (`func`, `mbist`) | +0.513 ns (`func`, `mbist`), +16.0 ns (`shift`) | sign-off `slack`, `goals` |
| Hold at all three corners, 50 ps uncertainty | 0 ns; release 1.4 no thinner than release 1.3 | +0.063 ns (fast), +0.166 (typical), +0.297 (slow) | +0.092 ns (fast), +0.142 (typical), +0.193 (slow) | sign-off `slack`, `goals` |
| Ring clock 20 MHz asynchronous, scan shift 25 MHz | met | 60 of 60 slack items pass | 60 of 60 slack items pass | sign-off `slack`, `crossings` |
| West input 3.3 ns, east output 3.65 ns, ring 20 ns | at mean clock arrival | held by the SDC; port registers within 0.099 ns | held by the SDC; port registers within 0.111 ns | sign-off `sdc`, `clocks` |
| Clock tree of `clk` and `ring_clk` | derived in the specification, within 20% | `clk` 1,081 buffers, 8 to 18 stages, 1.78 to 2.62 ns at slow; `ring_clk` 26 buffers; 30 of 30 targets | `clk` 1,205 buffers (1,120 derived), 10 to 17 stages, 1.84 to 2.68 ns at slow; `ring_clk` 35 buffers (32), 4 to 5 stages, 0.88 to 0.94 ns; 30 of 30 targets | `check-clock-tree` |
| Latency, last window-row read to record | 12 cycles | 10 cycles | 10 cycles | bench `full_load`, RTL assertion |
| Cycles per pass | 8 | 8 | 8 | bench `full_load` |
| Outline about twice as wide as tall | 1.85 to 2.15 | core 2,679.36 x 1,360.80 um (1.969) | the same | sign-off `placement` |
| Utilization, cells and macros over the core | 52% | 52.7% | 52.2% | sign-off `placement` |
| Global-route overflow before detailed routing | none | none (0 tracks) | none (0 tracks); one intermediate repair round left 2, cleared by the next | global-route log of the run |
| Scan connections | derived in the specification (Scan) | mean 20.2 to 24.3 um, longest 276 um | mean 20.2 to 25.0 um a connection on the `clk` chains (26.0 on the ring chain), 158 mm in all, longest 584 um; at most 60 | `check-scan-hops` |
| Static drop at full load (2% at 1.25 times) | 1.6% per rail | 1.14% (`VSS`), 1.00% (`VDD`) | 1.14% (13.7 mV, `VSS`), 1.12% (13.4 mV, `VDD`) | sign-off `ir` |
| Sign-off power, full-load tracking window | release 1.4 no higher than 51.42 mW | 51.42 mW (clock 15.07) | 47.25 mW (clock 11.09, leakage 0.047) | sign-off `power`, `goals` |
| Standard-cell full-load power, whole frames | release 1.4 no higher than 25.07 mW | 25.067 mW | 22.519 mW | `check-power` (typical corner, estimate) |
| Standard-cell quarter-load power | at most 40% of full; release 1.4 at most 37% and 8.57 mW | 38.0% (9.525 mW) | 36.6% (8.237 mW) | `check-power` (typical corner, estimate) |
| Standard-cell idle power | at most 15% of full; release 1.4 no higher than 1.131 mW | 4.5% (1.129 mW) | 4.1% (0.930 mW) | `check-power` (typical corner, estimate) |
| Flops behind clock gates | at least 90% | 98.7% | 98.7% (6,943 of 7,034) | `check-gating` |
| Macro enables in idle | none | 0 cycles | 0 cycles | `check-enables` |
| Macro enable-cycles, quarter to full | at most 55% | 48.4% (3,176 of 6,556) | 48.4% (3,176 of 6,556) | `check-enables` |
| MBIST on the routed netlist | done at the 2,582nd edge, every macro's fault found | 13 of 13 runs pass | 13 of 13 runs pass | `check-mbist-netlist` (zero delay) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | pass | pass | `check-tm2` |
| DRC and LVS | clean | 0 markers (main deck), LVS pass | 0 markers (main deck), LVS pass | sign-off `drc`, `lvs` |
| Extra DRC rules | clean | 0 markers in 862 rules | 0 markers in 862 rules (outside the SRAMs' black boxes) | extra DRC run on `rel14` (66 minutes) |
| Density | kit's density rules | met: Activ 35.20% (35% asked), 0 markers | met: Activ 35.15%, GatPoly 25.54%, Metal1 to Metal5 38.0% to 47.2%, TopMetal1 and TopMetal2 37.8% and 38.3%; 0 markers | extra DRC run on `rel14` |
| Cells | about 31,000 | 38,256 after synthesis | 37,606 after synthesis | sign-off `size` |
| Coverage | 90% of lines and branches | 99.4% and 98.2% | 99.4% and 98.2% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 | sign-off `mutants` |

Power of the full-load tracking window at the typical corner is 47.25 mW by the sign-off's `power` check (51.42 mW at release 1.3), of which 11.09 mW is the clock network (15.07) and 0.047 mW leakage. The project's split by workload, unit and phase is in
`runs/power.rst`. The full-load drop map of the sign-off run is
`doc/pebble_trk_ir_full_load.png`.

Release 1.4 changes, against release 1.3:

- Synthesis prices power by the activity of the quarter-load run of the RTL
  and chooses the register gates by it (632 gates instead of 1,150).
- Each facing pair of banks has a clock gate below the banks' unit gate, so
  that during ingest the tree runs beyond the pair gates only to the pair
  being written.
- The ingest control's reads of the captured word are held at zero outside
  its header, count and candidate states.
- Placement keeps none of the repairs that its timing-driven mode made while
  the cells were still heaped; the delay registers of the captured word are
  held on the spine.
- The ring's tree above its register gates is built again alone after the
  core clock's, so that its buffer count follows its own sinks.
- After global routing, hold is repaired with more margin, and the routed
  nets are held 20% under their capacitance limits, because sign-off scales
  the extracted capacitance by 1.12 at the slow corner.
- The project's power check holds the release targets, and the sign-off
  configuration bounds power, setup and hold as goals.

The kit's extra DRC rules and density rules, which the sign-off leaves out
above 10,000 cells, were run on the release 1.3 layout (run `g2`, 69
minutes) and on the release 1.4 layout built from a clean checkout (run
`rel14`, 66 minutes): 862 rules and every density rule, no marker outside the
SRAMs' black boxes, Activ 35.15% against 35%. Inside the black boxes the
well rules' 1,548 NW.b1 markers of earlier releases stand as before
(`runs/signoff_release.rst`). The count of each master's Activ
(`scripts/activ_estimate.py`) had estimated the same 35.15% before the run.

## Open items

- **Pins moved between releases 1.1 and 1.2.** Before release 1.2 the pin placer ran again after global placement, so the ingest's RTL change moved 93 of the 127 signal pins (north and east, by up to 38 um; `doc/integration.rst`). The pins are frozen since release 1.2 (`flow/pins_frozen.tcl`, generated by `flow/freeze_pins.py`); release 1.4 keeps them.
- **The tree builder's balancing.** The `ring_clk` count now repeats within its band (33 to 37 buffers on the layouts of this release), because the part above its gates is rebuilt alone. The `clk` tree still varies between placements of the same netlist (1,146 to 1,276 buffers on the trials of release 1.4) and the longest path (17 stages) is at the derived limit (`runs/clock_tree.rst`).
- **Setup margin fell** from +0.748 ns to +0.513 ns with the hold and capacitance repairs after global routing; it stays over the release goal of 0.365 ns (`runs/timing_closure.rst`).
- **Repair buffers on the lanes' operand rows** draw 1.76 mW at full load, mostly the wire that they drive from the window buffer's registers to the lanes; no change of placement or RTL that was tried removes that wire (`runs/power.rst`).
- **The isolation of the ingest control's reads holds the logic, not the wires.** Synthesis merges the isolating AND into the control's first gates, which lie near the predictor and the ring, so the captured word's wires still run there on every ingest cycle. Keeping the isolation as cells beside the delay registers drew more on its trial layout (run e17).
- **Drop hot rows.** The worst drop of both rails still lies along the south edge of the lanes' regions (`VSS` 13.64 mV at 990 um from the die's bottom, `VDD` 13.36 mV at 986 um), where clock and repair buffers that the regions keep out crowd the first free rows (`doc/integration.rst`). It is within its limit and was not reduced.
- **Cell count.** 37,606 cells after synthesis against the planned 31,000. `LANES` is 8, the setting nearest the plan; the window unit is twice its budget (`runs/synth_lanes.rst`).
- **Mutants left.** Four of the draw over all modules survive: two lost resets (the request synchronizer's second stage and a table collar's `bist_loaded`), which no port shows since both flops are clocked while their reset is held (`runs/mutants.rst`), a constant bit of the pass row table that only a predicted column above the largest track column would reach, and MBIST mode held at 1 in a bank pair gate's request, which keeps that gate open and changes power only; the RTL assertion on idle pairs catches it in RTL simulation, but the mutant runs leave assertions out. The bar of 26 of 30 is met with 26. The draw also holds mutant 0, which no run catches and which the sign-off replaces once its proof shows that it changes no output. That proof ends in about 10 seconds in most runs, but in two release runs it had not ended after three minutes, the time-out then, and those runs failed at 25 of 30. The sign-off's time-outs are now ten times their base; the cause of the slow proofs is not known (`runs/signoff_release.rst`).
- **Drop share left to the chip.** The specification's 1.6% at full load is the whole 2% at 1.25 times, so at 1.25 times the block's worst rail leaves the chip grid the rest (`doc/integration.rst`).
- **MBIST on the routed netlist runs without delays** (zero-delay cell models, `-nospecify`); its timing rests on the sign-off's `mbist` mode (`runs/mbist_netlist.rst`).
- **Power figures are estimates.** They use the typical corner and the SRAMs' Liberty, and leave out glitches. Release 1.4's synthesis prices power by one workload (quarter load, from its start); other workloads were not used to choose the gates.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement, a placement and constraint
sanity check, equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout and the floorplan and scan-order check; on a
clean checkout of commit 961c98d it passed 6 of 6 steps in 269 s. Other targets:

| Target | Result |
|---|---|
| `make flow-final` | synthesis to GDS under `build/flow` (about 5 minutes on 8 cores) |
| `make flow-eco` | an ECO round on the routed database; `ECO_TRIAL_SDC=tests/cases/eco_trial/NAME.sdc` plants misses for a trial round |
| `make checks CHECKS_STAGE=final` | the project's own checks on the final layout |
| `make check-wells CHECKS_STAGE=final` | the kit's well rules on the flow's GDS with the SRAMs whole (about 20 minutes) |
| `make signoff` | the layout from a clean checkout, the whole sign-off and the own checks |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlist and the SDC of each mode, in `build/handoff` |
| `make cases` | the testbench's stimulus and expected results, from the reference model |
| `signoff run signoff/pebble_trk_drc_extra.toml --only drc --out build/drc_extra` | the kit's extra and density DRC rules on the routed layout |

The sign-off command `signoff` is a required tool; only its `SIGNOFF PASS`
counts as signed off. The tools that synthesize, place and route, simulate and
check equivalence are named in `tools/`, with their versions and the steps they
run (`tools/README.rst`). The flow is OpenROAD-flow-scripts with the
project's hooks in `flow/`. `build/` holds every result and is never
committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model, case generator and cases |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist`, the flow's SDC and the hand-off views' SDC |
| `flow/` | floorplan, macro, pin, region, grid, scan, clock-gate, routing and ECO scripts, the frozen pin table, the metal fill rules and the clock-tree targets |
| `scripts/` | the project's own checks, pictures and the CI sanity checks |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, verification, pictures |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
