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

**Status: signed off, release 1.0.** On the layout of commit 326eddb, built
from a clean checkout, `signoff run signoff/pebble_trk.toml --release` ends
`SIGNOFF PASS` with 29 checks passing (run `release`; `lock` is not
applicable in a checkout without the locked folder beside it and passes in
the working tree). The project's own checks pass 10 of 10 on the same layout.
Two targets of the closure work are missed and listed below: global-route
overflow and the quarter-load power margin.

## Targets and results

Release 1.0. Figures come from the layout of commit 326eddb, built from a
clean checkout by `make signoff` (the flow from synthesis to GDS, the whole
sign-off and the project's own checks), and from the `--release` sign-off run
on that layout (run `release`), unless the source says otherwise. Later
commits change documents, records and the sign-off record only, and leave the
layout as it is. Runs are described in `runs/` (`runs/signoff_release.rst`
for the release).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 220 ps setup uncertainty | 7.30 ns | setup slack +0.789 ns (`func`, `mbist`), +15.8 ns (`shift`) | sign-off `slack` |
| Hold at all three corners, 50 ps uncertainty | 0 ns | +0.040 ns (fast), +0.079 (typical), +0.125 (slow) | sign-off `slack` |
| Ring clock 20 MHz asynchronous, scan shift 25 MHz | met | 60 of 60 slack items pass in `func`, `shift`, `mbist` | sign-off `slack`, `crossings` |
| West input 3.3 ns, east output 3.65 ns, ring 20 ns | at mean clock arrival | held by the SDC; port registers within 0.142 ns | sign-off `sdc`, `clocks` |
| Clock tree of `clk` | derived in the specification, within 20% | 1,009 buffers, 9 to 17 stages, 1.73 to 2.72 ns of insertion at slow (4,841, 25 to 35 and 2.37 to 3.22 at freeze); 30 of 30 targets met | `check-clock-tree` |
| Latency, last window-row read to record | 12 cycles | 10 cycles | bench `full_load`, RTL assertion |
| Cycles per pass | 8 | 8 (48 cycles a region, 6 passes at 8 lanes) | bench `full_load` |
| Outline about twice as wide as tall | 1.85 to 2.15 | core 2,679.36 x 1,360.80 um (1.969), die 2,699.52 x 1,375.92 um | sign-off `placement`, `goals` |
| Utilization, cells and macros over the core | 52% | 53.4% | sign-off `placement` |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | as stated | as stated | sign-off `routing`, floorplan check |
| Global-route overflow before detailed routing | none | 5 tracks on 5 gcell edges (4 after repair), all within the layers' reserve; not met | global-route log of the run |
| Static drop at full load (2% at 1.25 times) | 1.6% per rail | 1.364% (16.4 mV), tracking window | sign-off `ir` |
| Supply taps | 5 TopMetal2 taps per rail, 3 north, 2 south | as stated | floorplan check, sign-off `grid` |
| Standard-cell idle power | at most 15% of full | 3.9% (1.11 of 29.61 mW) | `check-power` (typical corner, estimate) |
| Standard-cell quarter-load power | at most 40% of full | 38.7% (11.63 of 29.61 mW); 1.3 points of margin | `check-power` (typical corner, estimate) |
| Flops behind clock gates | at least 90% | 98.7% (6,939 of 7,030) | `check-gating` |
| Macro enables in idle | none | 0 cycles | `check-enables` |
| Macro enable-cycles, quarter to full | at most 55% | 48.4% (3,176 of 6,556) | `check-enables` |
| MBIST on the routed netlist | done at the 2,582nd edge, every macro's fault found | 13 of 13 runs pass | `check-mbist-netlist` (zero delay) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line over 5 um; pass | `check-tm2` |
| DRC and LVS | clean | 0 markers (main deck), LVS pass | sign-off `drc`, `lvs` |
| Cells | about 31,000 | 38,020 after synthesis | sign-off `size` |
| Coverage | 90% of lines and branches | 99.4% and 98.2% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off `mutants` |

Power of the full-load tracking window at the typical corner is 57.3 mW by
the sign-off's `power` check (59.8 mW at freeze), of which 15.1 mW is the
clock network. The project's split by workload is in `runs/power.rst`. The
full-load drop map of the sign-off run is `doc/pebble_trk_ir_full_load.png`.

## Open items

- **Global-route overflow.** 5 tracks on 5 gcell edges at global routing (4 after the repair that follows), all within the layers' reserve, against the target of none; detailed routing ends with no violation. Four of them lie at the mouth of the channel between `u_wbank2` and `u_wbank3` (`runs/routing_overflow.rst`).
- **Quarter-load power margin.** 38.7% of full load against 40%, 1.3 points of margin against the 2 points asked for; the next cause, the clock tree's upper branches during ingest, is named but not fixed (`runs/power.rst`).
- **Hold margin at the banks' write data.** +0.040 ns at the fast corner from the ingest channel registers into `A_DIN`, against the macros' early clock (`runs/timing_closure.rst`).
- **Drop hot row.** The worst drop lies on the row just south of the lane regions, where cells kept out of the regions crowd along their edge (13.1 mV VDD, 16.4 mV VSS, against 19.2 mV).
- **Cell count.** 38,020 cells against the planned 31,000. `LANES` is 8, the setting nearest the plan; the window unit is twice its budget (`runs/synth_lanes.rst`).
- **Two reset mutants** of the mutant draw stay uncaught at the ports, since both flops are clocked while their reset is held; the bar of 26 of 30 is met (`runs/mutants.rst`).
- **Drop share left to the chip.** The specification's 1.6% at full load is the whole 2% at 1.25 times, so at 1.25 times the block's worst rail (1.71%) leaves the chip grid 0.29 points (`doc/integration.rst`).
- **MBIST on the routed netlist runs without delays** (zero-delay cell models, `-nospecify`); its timing rests on the sign-off's `mbist` mode (`runs/mbist_netlist.rst`).
- **Power figures are estimates.** They use the typical corner and the SRAMs' Liberty, and leave out glitches.
- **Extra DRC rules and density.** Run once on the release layout (`signoff/pebble_trk_drc_extra.toml`, its own `--out`). The density rules give 65 markers, all for missing metal fill (M1Fil.h to M5Fil.h, the global minimum densities M1.j to M5.j, TM1.c and TM2.c, AFil.g): the block has no fill, and Metal5 stands at 12.9% and TopMetal1 at 7.9% against 35% and 25%. Four of the six parts of the extra rules ended with no marker. The well part gave 1,548 NW.b1 markers (PWell between NWell regions of different nets narrower than 1.8 um), all in the four bank channels west of x = 800 um; their cause was not traced. Two parts and the main deck of that run had not ended after over two hours when this release landed, so they are unchecked there (the sign-off's own DRC of the main deck passes) (`runs/signoff_release.rst`).
- **`make signoff` and the record.** The clean-checkout `make signoff` of commit 326eddb passed 28 checks and failed only `record`, whose figures were those of the freeze layout; `--record` on the same layout wrote `runs/signoff.csv` and ended `SIGNOFF PASS`, and the release run then passed `record` too. A second `make signoff` after the new record was not run.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement, a placement and constraint
sanity check, equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout and the floorplan check; on a clean checkout of
commit 326eddb it passed 6 of 6 steps in 452 s. Other targets:

| Target | Result |
|---|---|
| `make flow-final` | synthesis to GDS under `build/flow` (about 8 minutes on 8 cores) |
| `make flow-eco` | an ECO round on the routed database |
| `make checks CHECKS_STAGE=final` | the project's own checks on the final layout |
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
| `flow/` | floorplan, macro, pin, region, grid, scan, clock-gate, routing and ECO scripts, and the clock-tree targets |
| `scripts/` | the project's own checks, pictures and the CI sanity checks |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, verification, pictures |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
