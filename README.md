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

**Status: signed off, release 1.3.** On the layout built from a clean
checkout of commit 1b77a0b, `make signoff` gives `SIGNOFF PASS` with 29
checks (run `rel13b`) and the project's own checks pass 11 of 11, and
`signoff run signoff/pebble_trk.toml --release` on that layout ends `SIGNOFF
PASS` with 29 checks (run `release-1.3`; `lock` is not applicable in a
checkout without the locked folder beside it and passes in the working tree).
Against release 1.2 the rows' gaps hold 1.5 nF of decoupling cells and
fillers widest first, placed before detailed routing, so that Activ meets the
kit's density rules (35.20% against 35%); every other figure of the layout is
that of release 1.2. The ECO stage and the hand-off netlist were mended for
the decoupling cells. A clean checkout of commit 1783b1f, whose commits after
1b77a0b change only the ECO stage, `tools/` and documents, rebuilt the same
final DEF byte for byte, and its `make signoff` again gave `SIGNOFF PASS`
with 29 checks and the own checks 11 of 11 with the same figures (run
`head14`). What remains open is listed below.

## Targets and results

Release 1.3. Figures come from the layout of commit 7c0a962, built in the
working tree as run `g2` and signed off there with `--record` (commit
4f36cce holds the record). The clean checkout of commit 1b77a0b (run
`rel13b`) rebuilds the same final DEF and signs it off with the same figures;
the commits between change the ECO stage, the hand-off netlist, the power
check and documents, not the layout. Later commits change the ECO stage's
timing view and its trial inputs (commit 3515044), `tools/` and documents,
not the layout. Runs are described in
`runs/` (`runs/signoff_release.rst` for the releases).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 220 ps setup uncertainty | 7.30 ns | setup slack +0.748 ns (`func`, `mbist`), +16.3 ns (`shift`) | sign-off `slack` |
| Hold at all three corners, 50 ps uncertainty | 0 ns | +0.063 ns (fast), +0.166 (typical), +0.297 (slow) | sign-off `slack` |
| Ring clock 20 MHz asynchronous, scan shift 25 MHz | met | 60 of 60 slack items pass in `func`, `shift`, `mbist` | sign-off `slack`, `crossings` |
| West input 3.3 ns, east output 3.65 ns, ring 20 ns | at mean clock arrival | held by the SDC; port registers within 0.099 ns | sign-off `sdc`, `clocks` |
| Clock tree of `clk` and `ring_clk` | derived in the specification, within 20% | `clk` 1,081 buffers, 8 to 18 stages, 1.78 to 2.62 ns of insertion at slow (4,841, 25 to 35 and 2.37 to 3.22 at freeze); `ring_clk` 26 buffers, 5 stages, 0.85 to 0.90 ns at slow; 30 of 30 targets met | `check-clock-tree` |
| Latency, last window-row read to record | 12 cycles | 10 cycles | bench `full_load`, RTL assertion |
| Cycles per pass | 8 | 8 (48 cycles a region, 6 passes at 8 lanes) | bench `full_load` |
| Outline about twice as wide as tall | 1.85 to 2.15 | core 2,679.36 x 1,360.80 um (1.969), die 2,699.52 x 1,375.92 um | sign-off `placement`, `goals` |
| Utilization, cells and macros over the core | 52% | 52.7% | sign-off `placement` |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | as stated | as stated | sign-off `routing`, floorplan check |
| Global-route overflow before detailed routing | none | none (0 tracks), also after each repair's incremental route | global-route log of the run |
| Scan connections | derived in the specification (Scan) | mean 20.2 to 24.3 um a connection on the chains, 149 mm in all, longest 276 um in the `clk` chains; at most 60 | `check-scan-hops` |
| Static drop at full load (2% at 1.25 times) | 1.6% per rail | 1.14% (13.7 mV, `VSS`), 1.00% (12.0 mV, `VDD`), tracking window | sign-off `ir` |
| Supply taps | 5 TopMetal2 taps per rail, 3 north, 2 south | as stated | floorplan check, sign-off `grid` |
| Standard-cell idle power | at most 15% of full | 4.5% (1.13 of 25.07 mW of standard cells, whole frames) | `check-power` (typical corner, estimate) |
| Standard-cell quarter-load power | at most 40% of full, 2 points of margin asked | 38.0% (9.525 of 25.067 mW); 2.00 points of margin | `check-power` (typical corner, estimate) |
| Flops behind clock gates | at least 90% | 98.7% (6,939 of 7,030) | `check-gating` |
| Macro enables in idle | none | 0 cycles | `check-enables` |
| Macro enable-cycles, quarter to full | at most 55% | 48.4% (3,176 of 6,556) | `check-enables` |
| MBIST on the routed netlist | done at the 2,582nd edge, every macro's fault found | 13 of 13 runs pass | `check-mbist-netlist` (zero delay) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line over 5 um; pass | `check-tm2` |
| DRC and LVS | clean | 0 markers (main deck), LVS pass | sign-off `drc`, `lvs` |
| Extra DRC rules | clean | 0 markers in 862 rules (main deck and extra rules); 1,548 NW.b1 inside the SRAM macros, which the sign-off reads as black boxes and does not count | extra DRC run on `g2` (below) |
| Density | kit's density rules | met: Activ 35.20% (35% asked), GatPoly 25.42%, Metal1 to Metal5 36.9% to 47.5%, TopMetal1 and TopMetal2 37.8% and 38.3%; 0 markers | extra DRC run on `g2` (below) |
| Cells | about 31,000 | 38,256 after synthesis | sign-off `size` |
| Coverage | 90% of lines and branches | 99.4% and 98.2% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off `mutants` |

Power of the full-load tracking window at the typical corner is 51.4 mW by
the sign-off's `power` check (51.38 mW at release 1.2, 59.8 mW at freeze), of
which 15.1 mW is the clock network and 0.047 mW leakage, 0.033 mW of it in
the decoupling cells. The project's split by workload, unit and
phase is in `runs/power.rst`. The full-load drop map of the sign-off run is
`doc/pebble_trk_ir_full_load.png`.

The kit's extra DRC rules and density rules, which the sign-off leaves out
above 10,000 cells, were run once on the release layout as `signoff run
signoff/pebble_trk_drc_extra.toml --only drc -D flow=build/flow_g` with its
own `--out` (run `g2`): the `drc` check passed with 862 rules and the density
rules in 69 minutes. Two of the six extra-rule parts, which run flat on one
thread, had not ended after 4 h 25 min on release 1.1 nor after 2 h 15 min on
release 1.2, when those runs were stopped. Release 1.3 differs from release
1.2 only in the rows' gaps, where 461,000 two-site fillers gave way to 103,000
wider fillers and 44,000 decoupling cells (`runs/signoff_release.rst`). The well part marks 1,548 NW.b1
inside six bank macros, whose wells the sign-off does not see; `check-wells`
on the flow's GDS with the SRAMs whole found none on release 1.1.

The ECO stage (`make flow-eco`, `runs/timing_closure.rst`) times its round
on the routed database as sign-off does: the extraction read back from a SPEF
with the kit's nominal rules, capacitance scaled for the slow and fast
corners. On the release layout it reads setup +0.728 ns and hold +0.056 ns
against sign-off's +0.748 and +0.063, and changes nothing (run `g2-eco`);
before, it timed the layout without wires and added 56 hold buffers that
sign-off did not ask for. A trial round with 0.07 ns of extra hold
uncertainty (run `eco-b`) added 2,584 hold buffers, routed clean, and its
layout passed the whole sign-off but for `record` (hold +0.155 ns at fast,
setup +0.840 ns, 51.67 mW) and the own checks 11 of 11, with quarter load at
38.13%, 1.87 points from its bar where 2 are asked; the release remains the
layout before any ECO.

## Open items

- **Pins moved between releases 1.1 and 1.2.** Before release 1.2 the pin placer ran again after global placement, so the ingest's RTL change moved 93 of the 127 signal pins (north and east, by up to 38 um; `doc/integration.rst`). The pins are now frozen where release 1.2 placed them (`flow/pins_frozen.tcl`, generated by `flow/freeze_pins.py`), and a chip that placed release 1.1 must route to the new positions.
- **The tree builder's balancing.** With the named gates locked, the longest `clk` path has 18 stages, at the edge of the 20% band around the derived 15, and the tree costs 0.87 mW more at full load than when the builder was free to move the root gate. Weighting the gate centroids by their sinks gave a smaller tree (922 buffers, 7 to 16 stages) but 61 buffers on `ring_clk`, whose sinks had not moved, so it was dropped. The ring's count (26 here) has ranged from 26 to 61 with its sinks in the same place and can leave its band on another placement (`runs/clock_tree.rst`).
- **Hold margin at the fast corner** is +0.063 ns, on scan-data inputs between neighbouring flops, which the functional constraints also time (`runs/timing_closure.rst`). The ECO trial `eco-b` shows that a hold round widens it to +0.155 ns for 0.25 mW, but takes quarter load to 1.87 points from its bar; that layout is not released.
- **Drop hot rows.** The worst drop of both rails lies on two standard-cell rows along the south edge of the lanes' regions (986.6 and 990.4 um from the die's bottom), between the north taps. Over 1,400 to 2,100 um they draw 0.79 and 0.77 mW in the tracking window, five to twenty times the rows around them, almost all in timing-repair buffers of the lanes' broadcast nets and clock buffers, which the regions keep out and the legalizer puts on the first free rows (`doc/integration.rst`). The drop there is within its limit and was not reduced. With the decoupling cells the worst `VDD` drop rose from 11.6 to 12.0 mV at the same cell, with the grid unchanged. Taking the cells out of run `g2`'s DEF gives 11.6 mV again, while their leakage (28 uA, 0.07% of the full-load current) would add about 8 uV if spread like the load; the rise is taken to come from the drop solver, whose rail mesh follows the cells' supply pins (inferred, not shown).
- **Cell count.** 38,256 cells against the planned 31,000. `LANES` is 8, the setting nearest the plan; the window unit is twice its budget (`runs/synth_lanes.rst`).
- **Mutants left.** Three of the draw over all modules survive: two lost resets (the request synchronizer's second stage and a table collar's `bist_loaded`), which no port shows since both flops are clocked while their reset is held (`runs/mutants.rst`), and a constant bit of the pass row table that only a predicted column above the largest track column would reach. The bar of 26 of 30 is met with 27.
- **Drop share left to the chip.** The specification's 1.6% at full load is the whole 2% at 1.25 times, so at 1.25 times the block's worst rail (1.42%) leaves the chip grid 0.58 points (`doc/integration.rst`).
- **MBIST on the routed netlist runs without delays** (zero-delay cell models, `-nospecify`); its timing rests on the sign-off's `mbist` mode (`runs/mbist_netlist.rst`).
- **Power figures are estimates.** They use the typical corner and the SRAMs' Liberty, and leave out glitches.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement, a placement and constraint
sanity check, equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout and the floorplan and scan-order check; on a
clean checkout of commit 83f59b8 it passed 6 of 6 steps in 261 s. Other targets:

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
