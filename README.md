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

**Status: signed off, release 1.1.** On the layout of commit 74daff2, built
from a clean checkout, `signoff run signoff/pebble_trk.toml --release` ends
`SIGNOFF PASS` with 29 checks passing (run `release-1.1`; `lock` is not
applicable in a checkout without the locked folder beside it and passes in
the working tree). The project's own checks pass 10 of 11 on the same layout;
the clock-tree check misses one of its 30 targets (below). The RTL and
constraints are those of release 1.0 (commit 326eddb). The flow now stitches
the scan chains in the order that was meant, which took a third of the wiring
and all global-route overflow away, fills the metals, and repairs hold at the
macros' pins with more margin. Two targets of the closure work are still
missed and listed below: the quarter-load power margin and one clock-tree
target.

## Targets and results

Release 1.1. Figures come from the layout of commit 74daff2, built from a
clean checkout by `make signoff` (the flow from synthesis to GDS, the whole
sign-off and the project's own checks, run `rel11`), and from the `--release`
sign-off run on that layout (run `release-1.1`), unless the source says
otherwise. The same layout, built in the working tree as run s4, gave the
sign-off record and the extra DRC run. Later commits change documents and
records only. Runs are described in `runs/` (`runs/signoff_release.rst` for
the releases).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 220 ps setup uncertainty | 7.30 ns | setup slack +0.858 ns (`func`, `mbist`), +16.7 ns (`shift`) | sign-off `slack` |
| Hold at all three corners, 50 ps uncertainty | 0 ns | +0.071 ns (fast), +0.142 (typical), +0.191 (slow) | sign-off `slack` |
| Ring clock 20 MHz asynchronous, scan shift 25 MHz | met | 60 of 60 slack items pass in `func`, `shift`, `mbist` | sign-off `slack`, `crossings` |
| West input 3.3 ns, east output 3.65 ns, ring 20 ns | at mean clock arrival | held by the SDC; port registers within 0.105 ns | sign-off `sdc`, `clocks` |
| Clock tree of `clk` and `ring_clk` | derived in the specification, within 20% | `clk` 1,059 buffers, 9 to 15 stages, 1.71 to 2.53 ns of insertion at slow (4,841, 25 to 35 and 2.37 to 3.22 at freeze); `ring_clk` 35 buffers, 5 to 6 stages, 0.86 to 0.91 ns at slow; 29 of 30 targets met, the `ring_clk` buffer count missed | `check-clock-tree` |
| Latency, last window-row read to record | 12 cycles | 10 cycles | bench `full_load`, RTL assertion |
| Cycles per pass | 8 | 8 (48 cycles a region, 6 passes at 8 lanes) | bench `full_load` |
| Outline about twice as wide as tall | 1.85 to 2.15 | core 2,679.36 x 1,360.80 um (1.969), die 2,699.52 x 1,375.92 um | sign-off `placement`, `goals` |
| Utilization, cells and macros over the core | 52% | 52.5% | sign-off `placement` |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | as stated | as stated | sign-off `routing`, floorplan check |
| Global-route overflow before detailed routing | none | none (0 tracks); one edge one track over during the repairs' incremental routes, rerouted by the last of them | global-route log of the run |
| Scan connections | derived in the specification (Scan) | mean 20.9 to 30.0 um a connection on the chains, 173 mm in all (2,710 mm at release 1.0); at most 60 | `check-scan-hops` |
| Static drop at full load (2% at 1.25 times) | 1.6% per rail | 1.27% (15.3 mV, `VSS`), 1.16% (13.9 mV, `VDD`), tracking window | sign-off `ir` |
| Supply taps | 5 TopMetal2 taps per rail, 3 north, 2 south | as stated | floorplan check, sign-off `grid` |
| Standard-cell idle power | at most 15% of full | 4.8% (1.23 of 25.37 mW of standard cells, whole frames) | `check-power` (typical corner, estimate) |
| Standard-cell quarter-load power | at most 40% of full | 39.5% (10.03 of 25.37 mW); 0.5 points of margin | `check-power` (typical corner, estimate) |
| Flops behind clock gates | at least 90% | 98.7% (6,939 of 7,030) | `check-gating` |
| Macro enables in idle | none | 0 cycles | `check-enables` |
| Macro enable-cycles, quarter to full | at most 55% | 48.4% (3,176 of 6,556) | `check-enables` |
| MBIST on the routed netlist | done at the 2,582nd edge, every macro's fault found | 13 of 13 runs pass | `check-mbist-netlist` (zero delay) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line over 5 um; pass | `check-tm2` |
| DRC and LVS | clean | 0 markers (main deck), LVS pass | sign-off `drc`, `lvs` |
| Cells | about 31,000 | 38,020 after synthesis | sign-off `size` |
| Coverage | 90% of lines and branches | 99.4% and 98.2% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off `mutants` |

Power of the full-load tracking window at the typical corner is 50.9 mW by
the sign-off's `power` check (57.3 mW at release 1.0, 59.8 mW at freeze), of
which 14.9 mW is the clock network. The project's split by workload and phase
is in `runs/power.rst`. The full-load drop map of the sign-off run is
`doc/pebble_trk_ir_full_load.png`.

## Open items

- **Quarter-load power margin.** 39.5% of full load against 40%, 0.5 points of margin against the 2 points asked for. Fixing the scan order took 3.1 mW from full load and 1.0 mW from quarter load, waste that grew with the load, so the ratio rose from the 38.7% of release 1.0. The per-phase split shows what does not follow the load: the ingest phase, mostly the captured word's fan-out to the four channel register sets, and the free clock's tree (0.6 mW). The clock tree below the root gate, named at release 1.0 as the suspect, draws 0.23 mW in ingest. Moving the unit enables beside the root gate left the free clock as it was and was dropped after review. An RTL change is the next step (`runs/power.rst`).
- **Clock-tree target of `ring_clk`.** 35 buffers against the 28 derived in the specification, within 20%, so `check-clock-tree` fails on this one of its 30 targets and `make signoff` ends with a failed own check. The ring's 156 flops and 19 register gates stand where they stood in release 1.0, which met the target with 29; the tree builder this time gave 11 of the 19 register gates a leaf buffer of their own (5 before). Its count has ranged from 26 to 41 over the runs with the sinks in the same place. The target was not changed (`runs/clock_tree.rst`).
- **Extra DRC rules and density.** Run once on layout s4, the release 1.1 layout (`signoff/pebble_trk_drc_extra.toml`, its own `--out`). The density rules give 58 markers against 65 at release 1.0: the metal fill brought TopMetal1 and TopMetal2 to 37.8% and 38.3% (limit 25%, TM1.c and TM2.c now clean) and Metal5 from 12.9% to 31.6%, but the platform's fill rules, with their 1 to 1.2 um spacing and 2 by 5 um shapes, leave Metal1 to Metal5 at 22.8% to 31.6% against 35% (M1.j to M5.j, one marker each, and 52 windows of M1Fil.h to M5Fil.h), and the block has no Activ fill (30.2% against 35%, AFil.g). Denser fill rules of the project's own and an Activ fill were not made. Of the six parts of the extra rules, four ended with no marker; the two others (the latch-up rules LU.c and LU.c1, and a part with 179 front-end rules) had run for over two hours without ending when this release landed, and are unchecked. The well rules mark 1,548 NW.b1 inside six of the bank macros, which the sign-off reads as black boxes whose wells stand untied; its `drc` check counts none of them, and the kit's well rules on the flow's own GDS, with the SRAMs whole, find no marker (`check-wells`, run `rel11`). Release 1.0's record placed these markers in the bank channels, which was wrong (`runs/signoff_release.rst`).
- **Gate enables beside their gates.** The root gate stands 247 um from its enable flop in the routed layout (305 um in release 1.0). The flop stays where the gate placement put it and the gate moves later, most likely in the tree builder, which was inferred from the placement reports and not traced; the enable timing passes with margin (`doc/design_review.rst`, R4-2).
- **Scan connections at the gate enables.** The chains are stitched before the gate placement moves the 38 enable flops of the named clock gates beside their gates, so a few connections on the routed layout run up to 1.1 mm (mean 20.9 to 30.0 um against 20.7 to 22.6 um after placement); stitching after the gate placement would remove them (`runs/scan_order.rst`).
- **Drop hot row.** The worst drop lies on the row just south of the lane regions, where cells kept out of the regions crowd along their edge (13.9 mV `VDD`, 15.3 mV `VSS`, against 19.2 mV).
- **Cell count.** 38,020 cells against the planned 31,000. `LANES` is 8, the setting nearest the plan; the window unit is twice its budget (`runs/synth_lanes.rst`).
- **Two reset mutants** of the mutant draw stay uncaught at the ports, since both flops are clocked while their reset is held; the bar of 26 of 30 is met (`runs/mutants.rst`).
- **Drop share left to the chip.** The specification's 1.6% at full load is the whole 2% at 1.25 times, so at 1.25 times the block's worst rail (1.59%) leaves the chip grid 0.41 points (`doc/integration.rst`).
- **MBIST on the routed netlist runs without delays** (zero-delay cell models, `-nospecify`); its timing rests on the sign-off's `mbist` mode (`runs/mbist_netlist.rst`).
- **Power figures are estimates.** They use the typical corner and the SRAMs' Liberty, and leave out glitches.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement, a placement and constraint
sanity check, equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout and the floorplan and scan-order check; on a
clean checkout of commit f066690 it passed 6 of 6 steps in 362 s. Other targets:

| Target | Result |
|---|---|
| `make flow-final` | synthesis to GDS under `build/flow` (about 8 minutes on 8 cores) |
| `make flow-eco` | an ECO round on the routed database |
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
| `flow/` | floorplan, macro, pin, region, grid, scan, clock-gate, routing and ECO scripts, and the clock-tree targets |
| `scripts/` | the project's own checks, pictures and the CI sanity checks |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, verification, pictures |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
