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

STATUS_LINE

## Targets and results

Release 1.0. Figures come from the clean-checkout `make signoff` of commit
06d3c06 (run `release`: the flow from synthesis to GDS, the whole sign-off and
the project's own checks on that layout), unless the source says otherwise.
Later commits change documents and checks only. Runs are described in
`runs/`.

TARGETS_TABLE

## Open items

OPEN_ITEMS

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement, a placement and constraint
sanity check, equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout and the floorplan check. Other targets:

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
