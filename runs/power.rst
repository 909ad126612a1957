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
