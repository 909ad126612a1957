Power of the three workloads
============================

Power comes from each workload's activity on the final netlist, with
parasitics extracted from the routed layout and the kit's typical corner
(1.20 V, 25 C). The check ``check-power`` of ``make checks CHECKS_STAGE=final``
runs the three workloads in the simulator, dumps one whole frame of each
(7,211 cycles, the shortest frame period that full load sustains, and a stretch
of the same length for idle), and reports the power of every instance. The
ratios to full load use whole frames. The static drop uses the tracking window
of the full-load frame alone, from the check ``check-ir-picture``.

The clock tree is every instance whose outputs all carry a clock: the clock
buffers and inverters and the clock gates, together with the switching power
of the clock nets that they drive. The internal power of the flops' and macros'
clock pins stays with those cells, and the enable flops of the gates count as
other cells. Macro power comes from the SRAMs' own Liberty.

Every figure rests on the typical corner alone and leaves out glitches, so all
of them are estimates.

Wrappers on the root-gated clock
--------------------------------

The first routed layout (run2) gave quarter load at 43.6% of full load,
over the limit of 40%. An ingest-only window of the quarter-load run split the
10.6 mW of ingest as follows::

    clock tree          4.38 mW   of which 2.17 mW below the root gate, toward the 12 macro wrappers
    u_ingest            2.52 mW
    u_clkctl            0.97 mW   input capture and delay registers
    repair buffers      0.72 mW
    window banks        1.3 mW    eight wrappers, macro write power included

The wrappers hung on the root-gated clock, so every ingest cycle clocked the
tree to the template and table macros on the north and south edges, which
ingest never uses. They were moved below two unit gates, one for the banks and
one for the templates and tables.

.. list-table::
   :header-rows: 1

   * - Layout
     - Full, standard cells (mW)
     - Quarter
     - Idle
     - Macro enable-cycles, quarter to full
   * - run2 (wrappers on the root-gated clock)
     - 25.31
     - 43.6%
     - 5.5%
     - 48.4%
   * - per-lane template registers and unit gates for the macro wrappers
     - 29.04
     - 39.2%
     - 4.6%
     - 48.4%
   * - RTL freeze (also the one-hot pass select and the candidate register)
     - 29.84
     - 39.1%
     - 4.3%
     - 48.4%

Freeze layout
-------------

The figures below come from the frozen layout with its own final netlist and
extracted parasitics::

    make check-power check-enables check-ir-picture CHECKS_STAGE=final FLOW_BUILD=build/flow_freeze

The summary is written to ``final/power/summary.txt`` in the checks folder.

.. list-table:: Power by workload, typical corner (mW)
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Clock tree
     - Other cells
     - Macros
     - Total
     - Standard cells of full load
   * - Full load, one frame
     - 165,057 to 217,690
     - 10.70
     - 19.17
     - 1.15
     - 31.01
     - 100%
   * - Quarter load, one frame
     - 109,898 to 162,531
     - 4.62
     - 7.04
     - 0.63
     - 12.29
     - 39.1%
   * - Idle, one frame period
     - 8,165 to 60,798
     - 0.96
     - 0.33
     - 0.00
     - 1.29
     - 4.3%
   * - Full load, tracking window
     - 194,965 to 217,682
     - 19.92
     - 37.53
     - 1.72
     - 59.17
     -

The clock tree holds 4,934 buffers and inverters, which draw 9.07 mW at full
load, and 1,202 clock gates, which draw 1.63 mW. Tracking draws almost twice
the frame's average, so the drop is taken over the tracking window.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Standard-cell power at idle, of full load
     - at most 15%
     - 4.3% (1.29 of 29.86 mW)
   * - Standard-cell power at quarter load, of full load
     - at most 40%
     - 39.1% (11.66 of 29.86 mW)
   * - Macro enable-cycles at idle
     - 0
     - 0
   * - Macro enable-cycles at quarter load, of full load
     - at most 55%
     - 48.4% (3,176 of 6,556)

Quarter load passes by 0.9 points. Ingest costs the same at both loads, and
the clock tree is the largest share in every workload.

The units are grouped by the prefix of their instance names. The clock
tree's buffers and inverters and the repair buffers have no prefix and stand
in the top level, so the clock tree of a unit holds only its clock gates.

.. list-table:: Power by unit, full and quarter load (mW)
   :header-rows: 1

   * - Unit
     - Full, clock tree
     - Full, other cells
     - Full, macros
     - Full, total
     - Quarter, total
   * - top level
     - 9.07
     - 2.92
     - 0
     - 11.99
     - 5.16
   * - ``u_corr``
     - 0.50
     - 8.08
     - 0
     - 8.58
     - 2.21
   * - ``u_window``
     - 0.62
     - 4.58
     - 0
     - 5.19
     - 1.46
   * - ``u_ingest``
     - 0.15
     - 1.50
     - 0
     - 1.65
     - 1.49
   * - ``u_wbank0`` to ``u_wbank7``
     - 0.06
     - 0.49
     - 0.96
     - 1.52
     - 0.86
   * - ``u_clkctl``
     - 0.07
     - 0.59
     - 0
     - 0.67
     - 0.64
   * - ``u_dedup``
     - 0.08
     - 0.22
     - 0
     - 0.31
     - 0.08
   * - ``u_tmpl0``, ``u_tmpl1``
     - 0.01
     - 0.10
     - 0.18
     - 0.29
     - 0.07
   * - ``u_match``
     - 0.05
     - 0.24
     - 0
     - 0.28
     - 0.07
   * - ``u_predict``
     - 0.03
     - 0.24
     - 0
     - 0.27
     - 0.07
   * - ``u_ring``
     - 0.03
     - 0.11
     - 0
     - 0.14
     - 0.14
   * - ``u_ttab0``, ``u_ttab1``
     - 0.01
     - 0.04
     - 0.00
     - 0.05
     - 0.02
   * - ``u_table``
     - 0.02
     - 0.03
     - 0
     - 0.05
     - 0.01
   * - ``u_out``
     - 0.01
     - 0.02
     - 0
     - 0.03
     - 0.01
   * - ``u_mbist``
     - 0.00
     - 0.00
     - 0
     - 0.00
     - 0.00

Sign-off figure
---------------

The sign-off command's power check on the same layout gives 59.79 mW
(``signoff run signoff/pebble_trk.toml -D flow=build/flow_freeze --only power``).
It takes the full-load run in mode ``func`` at the typical corner
``typ_1p20V_25C``, over the tracking window from 194,965 to 217,682 ns
(22,717 ns), so it compares with the tracking-window row above and not with
the whole-frame figure of 31.01 mW.

.. list-table:: Full-load tracking window (mW)
   :header-rows: 1

   * - Group
     - Sign-off
     - Own check
   * - Clock
     - 19.92
     - 19.92
   * - Sequential
     - 23.30
     - 23.07
   * - Combinational
     - 14.84
     - 14.46
   * - Macro
     - 1.74
     - 1.72
   * - Total
     - 59.79
     - 59.17

The clock network agrees to within 0.01 mW, which points to the same
parasitics and clock activity. The 0.62 mW (1.0%) between them lies in the data
activity of flops and logic. The sign-off counts toggles in its own
simulation of the workload and puts its own loads on the ports, while the own
check reads the simulator's dump with the mode SDC's loads. Neither counts
glitches. The difference was not traced further. The drop scales with it:
the own analysis at 59.17 mW gives 6.99 mV on VSS, and the sign-off at
59.79 mW gives 7.01 mV.

Not checked
-----------

Slow and fast corners were not run for power, and the SRAMs' power rests on
their typical Liberty alone. The ring clock runs in every workload at 20 MHz,
and the shift and MBIST modes have no power figure.

Release layout
--------------

The same checks on the layout of the clean-checkout ``make signoff`` of
commit 326eddb (run ``release``), typical corner, extracted parasitics,
whole frames of 7,211 cycles:

.. list-table::
   :header-rows: 1

   * - Workload
     - Clock tree (mW)
     - Other cells (mW)
     - Macros (mW)
     - Total (mW)
     - Cells of full load
     - Limit
   * - Full
     - 8.148
     - 20.313
     - 1.149
     - 29.610
     - 100%
     -
   * - Quarter
     - 3.512
     - 7.492
     - 0.629
     - 11.633
     - 38.7%
     - 40%
   * - Idle
     - 0.676
     - 0.427
     - 0.002
     - 1.105
     - 3.9%
     - 15%

Against the freeze layout the clock tree draws 8.15 mW instead of 10.70 mW
at full load, 3.51 instead of 4.62 at quarter load and 0.68 instead of 0.96 in
idle. Macro enable-cycles are unchanged: 6,556 at full load, 3,176 at quarter
load (48.4%, limit 55%) and 0 in idle.

Per unit (mW; the clock tree and repair buffers carry no unit prefix and sit
in the top row):

.. list-table::
   :header-rows: 1

   * - Unit
     - Full: clock tree
     - Full: other cells
     - Full: macros
     - Full: total
     - Quarter
     - Idle
   * - (top)
     - 6.247
     - 6.272
     - 0
     - 12.519
     - 5.137
     - 0.771
   * - ``u_corr``
     - 0.721
     - 6.872
     - 0
     - 7.594
     - 1.957
     - 0.002
   * - ``u_window``
     - 0.626
     - 3.925
     - 0
     - 4.551
     - 1.287
     - 0.003
   * - ``u_ingest``
     - 0.179
     - 1.397
     - 0
     - 1.576
     - 1.427
     - 0.001
   * - ``u_wbank*``
     - 0.060
     - 0.496
     - 0.962
     - 1.518
     - 0.860
     - 0.002
   * - ``u_clkctl``
     - 0.080
     - 0.478
     - 0
     - 0.559
     - 0.537
     - 0.190
   * - others
     - 0.235
     - 0.873
     - 0.187
     - 1.293
     - 0.428
     - 0.136

The sign-off's own power check on this layout gives 57.30 mW over the
full-load tracking window (194,965 to 217,682 ns) at the typical corner, of
which 15.14 mW is the clock network and 1.77 mW the macros (59.79 mW at
freeze). The project's whole-frame figure is the lower one because the frame
holds the ingest and idle stretches as well as tracking.

Quarter load keeps 1.3 points of margin, under the two points asked for. The
per-unit table shows where it goes: ingest costs the same at both loads
(``u_ingest`` 1.43 of 1.58 mW, the bank wrappers 0.86 of 1.52 mW), and the
top row, which holds the clock tree's trunk and unit branches, keeps 41% of
its full-load power at quarter load. The next step is a per-phase split of the
top row's clock power into ingest and tracking, and gating of the tree's
upper branches during ingest where it shows. That was not done; the item is
open.

Quarter load by phase
---------------------

The quarter-load frame of the release layout was split into its two phases,
each simulated and analysed as a window of its own on the same netlist and
parasitics (typical corner): ingest from 109,898 to 139,806 ns (4,097 cycles,
57% of the frame), and tracking with the idle gap that follows it, from
139,806 to 162,531 ns (3,114 cycles). Clock-tree power was assigned to the
nearest clock gate above each buffer.

.. list-table:: Quarter load of the release layout, average over each phase (mW)
   :header-rows: 1

   * - Part
     - Ingest
     - Tracking and gap
   * - Clock tree below the ingest unit gate
     - 0.83
     - 0.19
   * - Clock tree below the banks' unit gate
     - 0.55
     - 0.15
   * - Clock tree below the tracking and array unit gates
     - 0
     - 2.62
   * - Free clock: 37 buffers and the clock pins of 22 gates
     - 0.64
     - 0.60
   * - Clock tree below the root gate, above the unit gates
     - 0.23
     - 0.06
   * - ``u_ingest`` cells
     - 2.15
     - 0.13
   * - Repair buffers in the top level
     - 1.65
     - 3.24
   * - ``u_clkctl`` cells (input capture registers 0.61 of 0.70 in ingest)
     - 0.70
     - 0.17
   * - Standard cells in all
     - 7.86
     - 14.9

Tracking at quarter load costs 0.28 of full load's tracking window in every
part, so the phase work scales with the load. What does not scale is ingest
(4.5 mW of the 11.0 mW frame average at both loads) and the free clock. The
limit ratio of 38%, two points below the specification's 40%, needs 0.31 mW
less in the part that both loads share, or 0.19 mW less at quarter load
alone. The tree below the root gate, named at release as the suspect, draws
only 0.23 mW in ingest and was not the cause.

The free clock's tree reaches 43 clock pins spread over the whole core: the
input capture at the west, the ring's core side at the east, the reset and
``mbist_en`` synchronizers, the root enable and the seven unit-gate enable
flops beside their gates. A trial (run e1) moved the seven enable flops to a
row beside the root gate. The free clock then had 32 buffers instead of 37,
but drew the same 0.60 to 0.63 mW in every workload, and quarter load came to
38.6%. An independent review of the change showed why: only one leaf buffer
of the free clock served the enable flops alone, the other members of the
island still span the core, and flops beside the root gate are balanced to the
gated flops' insertion by the same chain of delay buffers. The change was
dropped.

The largest shared cost is the ingest data itself. The captured word
(``u_clkctl.cap_data``, 32 bits) is loaded by the channel registers of all four
bank pairs, which sit beside their channels over 800 um of the spine, so 32
long nets and their repair buffers toggle on every ingest cycle, together with
the scan connections described below.

Scan connections
----------------

The scan connections of the release layout (Scan order run record) carried
each flop's output to a neighbour 330 um away on the median, with 3,100
buffers on them alone, and toggled with the flops in function. Those buffers
drew 1.84 mW of the full-load frame, 0.63 mW at quarter load and nothing in
idle. With the order fixed (run s1, whole frames, typical corner):

.. list-table::
   :header-rows: 1

   * - Workload
     - Release (mW)
     - s1 (mW)
     - Cells of full load, release
     - Cells of full load, s1
   * - Full
     - 29.610
     - 26.511
     - 100%
     - 100%
   * - Quarter
     - 11.633
     - 10.645
     - 38.7%
     - 39.5%
   * - Idle
     - 1.105
     - 1.227
     - 3.9%
     - 4.8%

Full load fell by 3.1 mW and quarter load by 1.0 mW. Because the waste grew
with the activity, removing it raised the quarter-load ratio from 38.7% to
39.5%, which leaves 0.5 points of margin against 40%. Idle rose by 0.12 mW,
of which 0.10 mW is repair buffers that the new placement put on nets of the
ring and the input capture, and the rest a different split of the free
clock's tree.

The margin of two points therefore stays open. The parts that do not follow
the load are the ingest phase (about 4.5 mW of the frame average at both
loads, most of it the captured word's fan-out to the four channel register
sets over 800 um of the spine) and the free clock (0.6 mW). Neither can be cut
much by placement: the captured word must reach all four bank pairs, and the
island's members sit where their ports and loads are. A change of the RTL,
such as a copy of the captured word for each pair that changes only when its
channel is written, would be the next step.

Release 1.1 layout
------------------

The same checks on the clean-checkout layout of commit 74daff2 (run ``rel11``),
typical corner, extracted parasitics, whole frames of 7,211 cycles:

.. list-table::
   :header-rows: 1

   * - Workload
     - Clock tree (mW)
     - Other cells (mW)
     - Macros (mW)
     - Total (mW)
     - Cells of full load
     - Limit
   * - Full
     - 8.052
     - 17.320
     - 1.149
     - 26.521
     - 100%
     -
   * - Quarter
     - 3.492
     - 6.539
     - 0.629
     - 10.660
     - 39.5%
     - 40%
   * - Idle
     - 0.716
     - 0.509
     - 0.002
     - 1.227
     - 4.8%
     - 15%

Macro enable-cycles are unchanged: 6,556 at full load, 3,176 at quarter load
(48.4%, limit 55%) and 0 in idle. Per unit (mW; the clock tree and repair
buffers carry no unit prefix and sit in the top row):

.. list-table::
   :header-rows: 1

   * - Unit
     - Full: clock tree
     - Full: other cells
     - Full: macros
     - Full: total
     - Quarter
     - Idle
   * - (top)
     - 6.176
     - 3.995
     - 0.000
     - 10.171
     - 4.409
     - 0.894
   * - ``u_corr``
     - 0.696
     - 6.719
     - 0.000
     - 7.415
     - 1.910
     - 0.002
   * - ``u_window``
     - 0.630
     - 3.610
     - 0.000
     - 4.239
     - 1.204
     - 0.003
   * - ``u_ingest``
     - 0.177
     - 1.322
     - 0.000
     - 1.498
     - 1.389
     - 0.001
   * - ``u_wbank*``
     - 0.061
     - 0.440
     - 0.962
     - 1.463
     - 0.814
     - 0.002
   * - ``u_clkctl``
     - 0.081
     - 0.474
     - 0.000
     - 0.555
     - 0.534
     - 0.189
   * - ``u_tmpl*``
     - 0.006
     - 0.065
     - 0.184
     - 0.255
     - 0.056
     - 0.001
   * - ``u_match``
     - 0.049
     - 0.202
     - 0.000
     - 0.251
     - 0.065
     - 0.000
   * - ``u_predict``
     - 0.027
     - 0.219
     - 0.000
     - 0.245
     - 0.064
     - 0.000
   * - ``u_dedup``
     - 0.083
     - 0.127
     - 0.000
     - 0.210
     - 0.058
     - 0.001
   * - ``u_ring``
     - 0.032
     - 0.102
     - 0.000
     - 0.134
     - 0.134
     - 0.133
   * - ``u_table``
     - 0.018
     - 0.018
     - 0.000
     - 0.036
     - 0.009
     - 0.000
   * - ``u_ttab*``
     - 0.006
     - 0.020
     - 0.004
     - 0.030
     - 0.008
     - 0.000
   * - ``u_out``
     - 0.013
     - 0.006
     - 0.000
     - 0.020
     - 0.005
     - 0.000
   * - ``u_mbist``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000

The sign-off's own power check on this layout gives 50.87 mW over the
full-load tracking window (194,965 to 217,682 ns) at the typical corner, of
which 14.95 mW is the clock network and 1.77 mW the macros (57.30 mW at
release 1.0).

Ingest data isolation (run i1)
------------------------------

The per-phase split above left the captured word's fan-out as the largest
cost that both loads share. The flops' own figures on the release 1.1 layout
showed where it went: the 256 channel flops and the 224 flops of the candidate
store drew 0.45 and 0.35 mW of the quarter-load frame, almost all of it
internal power, although their clock gates were closed on all but a few of
those cycles. A flop's data input draws power at each change, and the
captured word changed on every ingest cycle at the data pins of all four
channels and of the store.

The RTL now gives each channel zeros while its arm flag is clear, and the
candidate store zeros while no candidate list is open (Power, in the
specification). The change adds 226 two-input ANDs and leaves every output
unchanged; the bench, coverage and mutants pass as before. Run i1 also holds
the flow change that places the clock gates before the scan stitch (Scan order
record), which gave a smaller ``clk`` tree (936 buffers against 1,059).

.. list-table:: Whole frames, typical corner, extracted parasitics (mW)
   :header-rows: 1

   * - Workload
     - Release 1.1: clock tree
     - Release 1.1: other cells
     - i1: clock tree
     - i1: other cells
     - Release 1.1: cells of full
     - i1: cells of full
   * - Full
     - 8.052
     - 17.320
     - 7.333
     - 16.862
     - 100%
     - 100%
   * - Quarter
     - 3.492
     - 6.539
     - 3.099
     - 5.886
     - 39.5%
     - 37.1%
   * - Idle
     - 0.716
     - 0.509
     - 0.584
     - 0.365
     - 4.8%
     - 3.9%

The flops of ``u_ingest`` fell from 1.209 to 0.684 mW of the quarter-load
frame, and the new ANDs draw 0.022 mW. Quarter load now keeps 2.9 points of
margin against 40%, and idle 11.1 points against 15%. Macro enable-cycles are
unchanged (6,556 at full load, 3,176 at quarter load, 0 in idle).

The clock tree's share of the drop cannot be split from the isolation's in
this run, because the gate placement before the stitch also moved the tree.
The figures of the signed-off layout are in the section of its release.

Release 1.2 layout
------------------

The layout of release 1.2 (run f1, commit 1d4e576: the isolation, the gates
locked before the tree, and the project's metal fill), typical corner,
extracted parasitics, whole frames of 7,211 cycles:

.. list-table::
   :header-rows: 1

   * - Workload
     - Clock tree (mW)
     - Other cells (mW)
     - Macros (mW)
     - Total (mW)
     - Cells of full
     - Limit
   * - Full
     - 8.198
     - 16.836
     - 1.149
     - 26.182
     - 100%
     -
   * - Quarter
     - 3.604
     - 5.887
     - 0.629
     - 10.120
     - 37.9%
     - 40%
   * - Idle
     - 0.732
     - 0.364
     - 0.002
     - 1.098
     - 4.4%
     - 15%

Quarter load keeps 2.1 points of margin and idle 10.6 points. The gates locked
before the tree cost 0.87 mW of clock power at full load against run i1, whose
builder moved the root gate to a better centre for its branch (Clock-tree
record). Macro enable-cycles are unchanged: 6,556 at full load, 3,176 at
quarter load (48.4%, limit 55%) and 0 in idle. Per unit (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Full: clock tree
     - Full: other cells
     - Full: macros
     - Full: total
     - Quarter
     - Idle
   * - (top)
     - 6.300
     - 4.054
     - 0.000
     - 10.354
     - 4.353
     - 0.764
   * - ``u_corr``
     - 0.703
     - 6.670
     - 0.000
     - 7.373
     - 1.900
     - 0.002
   * - ``u_window``
     - 0.636
     - 3.598
     - 0.000
     - 4.233
     - 1.203
     - 0.003
   * - ``u_wbank*``
     - 0.061
     - 0.439
     - 0.962
     - 1.462
     - 0.815
     - 0.002
   * - ``u_ingest``
     - 0.178
     - 0.848
     - 0.000
     - 1.026
     - 0.906
     - 0.001
   * - ``u_clkctl``
     - 0.086
     - 0.484
     - 0.000
     - 0.569
     - 0.548
     - 0.191
   * - ``u_tmpl*``
     - 0.006
     - 0.065
     - 0.184
     - 0.255
     - 0.057
     - 0.001
   * - ``u_predict``
     - 0.026
     - 0.217
     - 0.000
     - 0.244
     - 0.064
     - 0.000
   * - ``u_match``
     - 0.048
     - 0.188
     - 0.000
     - 0.236
     - 0.061
     - 0.000
   * - ``u_dedup``
     - 0.083
     - 0.127
     - 0.000
     - 0.210
     - 0.058
     - 0.001
   * - ``u_ring``
     - 0.032
     - 0.101
     - 0.000
     - 0.134
     - 0.134
     - 0.133
   * - ``u_table``
     - 0.018
     - 0.018
     - 0.000
     - 0.036
     - 0.009
     - 0.000
   * - ``u_ttab*``
     - 0.006
     - 0.020
     - 0.004
     - 0.029
     - 0.008
     - 0.000
   * - ``u_out``
     - 0.013
     - 0.007
     - 0.000
     - 0.020
     - 0.005
     - 0.000
   * - ``u_mbist``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000

Release 1.3 layout
------------------

Release 1.3 adds 44,276 decoupling cells (1.5 nF) before detailed routing for
the kit's Activ density (Activ density record); nothing else in the layout
changed. Run g2 (commit 7c0a962), typical corner, extracted parasitics, whole
frames of 7,211 cycles:

.. list-table::
   :header-rows: 1

   * - Workload
     - Clock tree (mW)
     - Other cells (mW)
     - Macros (mW)
     - Total (mW)
     - Cells of full
     - Limit
   * - Full
     - 8.198
     - 16.869
     - 1.149
     - 26.216
     - 100%
     -
   * - Quarter
     - 3.604
     - 5.921
     - 0.629
     - 10.154
     - 38.0% (9.525 of 25.067 mW)
     - 40%
   * - Idle
     - 0.732
     - 0.397
     - 0.002
     - 1.131
     - 4.5%
     - 15%

The decoupling cells leak 0.033 mW in every workload, which the table counts
with the other cells of the top level; every unit's figures are otherwise
those of release 1.2 to the microwatt. Quarter load keeps 2.00 points of
margin (37.998%) and idle 10.5 points. Macro enable-cycles are unchanged:
6,556 at full load, 3,176 at quarter load (48.4%, limit 55%) and 0 in idle.

``report_power`` counts cells without a signal pin in its Clock group. The
per-instance table, which holds each group to the report's, therefore missed
0.042 mW of the report's clock on run g1 and ``check-power`` failed there;
the table now gives such cells the group ``passive``, and the ratio script
moves their power from the report's Clock group to the other cells and prints
it.

Release 1.4
-----------

Release 1.3 kept quarter load 2.00 points under its bar on an estimate that
leaves out glitches. Release 1.4 asked for at most 8.57 mW of standard cells
at quarter load and at most 37% of full load, with full load, idle and the
sign-off's power no higher than release 1.3's. The per-phase split of release
1.3 named three places: the top level's repair buffers, the clock tree, and
the ingest that both loads pay. Each trial below is a routed layout, measured
as the release is (``check-power``, whole frames, typical corner, extracted
parasitics). The trials were built from uncommitted changes on commit
f1eb22b, and the release layout is run ``r14`` of commit 46b1d16.

.. list-table:: Trials, standard-cell power of whole frames (mW)
   :header-rows: 1

   * - Run
     - Change
     - Full
     - Quarter
     - Quarter of full
     - Idle
     - ``clk`` buffers
     - Kept
   * - g2 (release 1.3)
     -
     - 25.067
     - 9.525
     - 38.00%
     - 1.129
     - 1,081
     -
   * - e2
     - placement keeps none of its mid-placement repairs
     - 24.636
     - 9.299
     - 37.75%
     - 1.102
     - 960
     - yes
   * - e4
     - e2, gate centroids weighted by sinks, ring rebuilt without balance, the
       ingest unit in a region on the spine
     - 24.877
     - 9.633
     - 38.72%
     - 1.249
     - 968
     - no
   * - e7
     - e2, synthesis priced by power with the quarter-load run, ring rebuilt alone
     - 23.118
     - 8.752
     - 37.86%
     - 0.979
     - 1,229
     - yes
   * - e9
     - e7, bank pair gates
     - 22.977
     - 8.562
     - 37.26%
     - 1.060
     - 1,276
     - yes
   * - e11
     - e9, input capture registers at the pins
     - 22.711
     - 8.495
     - 37.40%
     - 1.011
     - 1,271
     - no (global-route overflow)
   * - e12
     - e11, the ingest unit in a region on the spine
     - 22.918
     - 8.639
     - 37.70%
     - 1.036
     - 1,263
     - no
   * - e13
     - e11, gate centroids weighted by sinks
     - 23.239
     - 8.698
     - 37.43%
     - 0.949
     - 1,247
     - no
   * - e14
     - e11, isolation of the control's reads of the captured word
     - 22.521
     - 8.416
     - 37.37%
     - 0.983
     - 1,146
     - the isolation, yes
   * - e16
     - e14 without the capture registers at the pins
     - 22.467
     - 8.220
     - 36.59%
     - 0.927
     - 1,205
     - yes
   * - r14 (release 1.4)
     - e16 with hold and capacitance repairs after global routing (Timing
       closure record, Release 1.4)
     - 22.519
     - 8.237
     - 36.58%
     - 0.930
     - 1,205
     -

Trials e5 (e2 with weighted centroids), e6, e8, e10 and e15 to e17 are in the
run table. Synthesis priced three times as heavily (e8 and e10, 4 threads) gave
8.24 and 8.56 mW at quarter load, 37.6% and 37.9%, and 0.34 ns of setup slack
at global route in e8; the weight stays at 1.

Repair buffers
~~~~~~~~~~~~~~

Timing-driven placement repaired the netlist at an overflow of 0.3, while the
cells were still heaped: the log shows 70,459 um2 of buffers (+10.3%) and the
wire estimate up by 77% in one step, and 9,439 ``rebuffer`` cells stayed to the
end. Keeping none of those repairs (e2) left 11,249 repair cells against
13,012, but their power did not fall, and neither did it in later runs:

.. list-table:: Repair buffers in the top level, whole frames (mW)
   :header-rows: 1

   * - Part
     - g2 quarter
     - r14 quarter
     - g2 full
     - r14 full
   * - all repair buffers
     - 1.434
     - 1.494
     - 3.954
     - 4.046
   * - on the lanes' operand rows (``sel_rows``)
     - 0.403
     - 0.438
     - 1.622
     - 1.762
   * - on the input word (capture, delay, low word, channels, ports)
     - 0.468
     - 0.518
     - 0.470
     - 0.519

Most of their power is the wire that they drive: of the 1.62 mW on the
operand rows at full load, the buffers' own internal power is 0.22 mW. The 384
operand-row registers stand between the window buffer's slot registers (about
580 um from the core's south edge) and the lanes (990 to 1,224 um), and each
bit reaches several lanes across 1,160 um of the row. A register at the lanes
would move the vertical wire to its input, which changes as often, and a
second copy for each half of the row would clock 384 more flops on every
tracking cycle. Neither was made. The gain of e2 came from the clock tree
(960 buffers against 1,081 on its placement, 0.27 mW at quarter load); which
part of the changed placement gave it was not isolated.

Clock tree
~~~~~~~~~~

.. list-table:: Clock tree, whole frames (mW)
   :header-rows: 1

   * - Part
     - g2 quarter
     - r14 quarter
     - g2 full
     - r14 full
     - g2 idle
     - r14 idle
   * - whole tree
     - 3.514
     - 2.427
     - 7.911
     - 5.762
     - 0.732
     - 0.482
   * - free clock (island and trunk)
     - 0.692
     - 0.445
     - 0.695
     - 0.447
     - 0.661
     - 0.418
   * - below the ingest unit gate
     - 0.581
     - 0.434
     - 0.823
     - 0.614
     - 0
     - 0
   * - below the banks' unit gate
     - 0.435
     - 0.160
     - 0.641
     - 0.332
     - 0
     - 0

Synthesis chose 1,150 register gates for 5,192 bits, most of them over two to
five flops, so 1,200 gates drew 1.90 mW at full load in their own latches and
outputs, and their leaf buffers more. Priced by the quarter-load run, it
groups the registers that are idle together behind 632 gates, and the tree
fell by 0.97 mW at full load and 0.39 mW at quarter load against e2 (e7). The
bank column's tree ran down all eight wrappers on every ingest cycle; with a
gate for each pair, only the pair being written runs beyond the pair gates
(e9: 0.40 to 0.15 mW at quarter load). The capture registers at the pins
(e11) drew the free clock 1,350 um west and crowded the channel where
``in_*`` enter (374 tracks of global-route overflow); without them the free
clock fell to 0.45 mW in every workload (e16).

The tree trials of the clock-tree record did not carry over: gate centroids
weighted by their sinks gave a larger tree on both placements where they were
tried (e5 against e2, e13 against e11).

Ingest
~~~~~~

The ingest unit's control (header, count and candidate logic) stands near the
predictor and the ring and took the captured word across 1,100 um on every
ingest cycle. Its reads now pass an isolation that holds them at zero outside
the header, count and candidate states (e14). Synthesis merges the isolation
into the control's first gates, so the wires still run east, but the logic
behind them stays still: ``u_ingest`` fell from 0.689 to 0.622 mW at quarter
load against e11. A region that held the whole ingest unit on the spine (e4,
e12) raised quarter load both times, and was dropped.

Release 1.4 layout
~~~~~~~~~~~~~~~~~~

Run ``r14`` (commit 46b1d16), typical corner, extracted parasitics, whole
frames of 7,211 cycles:

.. list-table::
   :header-rows: 1

   * - Workload
     - Clock tree (mW)
     - Other cells (mW)
     - Macros (mW)
     - Total (mW)
     - Cells of full
     - Limit
   * - Full
     - 5.882
     - 16.637
     - 1.149
     - 23.667
     - 100% (22.519 mW)
     - 25.07 mW
   * - Quarter
     - 2.482
     - 5.755
     - 0.629
     - 8.866
     - 36.58% (8.237 mW)
     - 37% and 8.57 mW
   * - Idle
     - 0.482
     - 0.448
     - 0.002
     - 0.932
     - 4.1% (0.930 mW)
     - 15% and 1.131 mW

Per unit (mW; the clock tree and repair buffers carry no unit prefix and sit
in the top row):

.. list-table::
   :header-rows: 1

   * - Unit
     - Full: clock tree
     - Full: other cells
     - Full: macros
     - Full: total
     - Quarter
     - Idle
   * - (top)
     - 4.967
     - 4.145
     - 0
     - 9.112
     - 3.608
     - 0.623
   * - ``u_corr``
     - 0.067
     - 6.663
     - 0
     - 6.730
     - 1.737
     - 0.002
   * - ``u_window``
     - 0.475
     - 3.506
     - 0
     - 3.981
     - 1.134
     - 0.003
   * - ``u_wbank*``
     - 0.041
     - 0.386
     - 0.962
     - 1.389
     - 0.736
     - 0.002
   * - ``u_ingest``
     - 0.158
     - 0.690
     - 0
     - 0.848
     - 0.761
     - 0.001
   * - ``u_clkctl``
     - 0.106
     - 0.495
     - 0
     - 0.601
     - 0.573
     - 0.216
   * - others
     - 0.068
     - 0.752
     - 0.188
     - 1.010
     - 0.317
     - 0.085

Macro enable-cycles are unchanged: 6,556 at full load, 3,176 at quarter load
(48.4%, limit 55%) and 0 in idle.

The quarter-load ratio met 37% only in the last run: the savings that both
loads share (the bank pair gates, the isolation, the free clock) came to about
0.5 mW, while synthesis priced by power took 1.5 mW from the tracking phase,
which weighs four times as much at full load. The hold and capacitance
repairs after global routing (Timing closure record) added 0.017 mW at quarter
load. The figures are estimates of the typical corner without glitches, like
those of release 1.3, and 0.4 points of margin are left against 37%.
