Release 2.0: full-layer revision with spare cells
=================================================

Release 2.0 is a new implementation of the whole block. Release 1.5's record
displacement field goes into the RTL, and the layout gets spare cells for
later fixes in the metal layers alone. The outline, floorplan, frozen pin
placement, power grid, clock plan, modes and constraints are those of
release 1.4. Release 2.0 is signed off: the release run ``release-2.0``
ended SIGNOFF PASS on the layout that a clean checkout built with ``make
signoff`` (``runs/signoff_release.rst``, Release 2.0). What is still open is
listed at the end.

RTL and testbench
-----------------

The RTL of release 2.0 differs from release 1.4's (commit a7c7f87) by exactly
the RTL hunks of release 1.5's patch (``git diff a7c7f87 -- rtl/``)::

   rtl/pebble_trk.sv   +  logic signed [7:0] frame_disp;
                       +    .frame_disp(frame_disp),
                       +    .rec_disp(frame_disp),
   rtl/trk_out.sv      +  input  logic [7:0] rec_disp,
                       -  assign record = {..., rec_frame, 10'd0, rec_sad};
                       +  assign record = {..., rec_frame, 2'd0, rec_disp, rec_sad};
   rtl/trk_predict.sv  +  output logic signed [7:0] frame_disp,
                       +  assign frame_disp = displacement;

The model, the cases generator and the testbench take the patch's other
hunks. The testbench reads ``tests/cases`` again; the rolled-in hunk still
named release 1.5's patched copy, which a later commit corrected. The cases
that the model writes are equal, file by file, to release 1.5's patched
cases. The three planted faults in the displacement field now patch ``rtl/``
and are listed in ``signoff/pebble_trk.toml``; each fails the bench (run
``r20-bench``: ``lock``, ``design``, ``bench`` 16 of 16 and ``faults`` 3 of 3
pass). The ECO build of release 1.5 (its patch, flow variant and sign-off
configuration) left the main build; ``signoff/pebble_trk_eco.limits.toml``
stays for release 2.1.

Spare cells
-----------

The plan is in the specification (Spare cells): 45 clusters of the same
14-cell mix, 630 cells and 8,736 um2, 1.0% of the standard-cell area, on a
grid of 7 by 5 tiles with 12 more clusters over the control units. The first
plan, a grid of 7 by 4 with 17 extra clusters (run ``rel20a``), made the
``clk`` tree 1,885 buffers against 1,232 for the same netlist without spares
(run ``rel20n``); a grid of 8 by 5 with 7 extra clusters (``rel20b``) gave
1,220 and the adopted plan 1,181 (``rel20``). The cause was not found. Runs
``rel20a`` and ``rel20b`` were overwritten by later builds, so their figures
stand only here.

.. list-table:: Spare cells on the layout of run ``t4``
   :header-rows: 1

   * - Figure
     - Plan
     - Layout
   * - Clusters, cells
     - 45, 630 (14 a cluster)
     - 45, 630
   * - Area
     - about 1% of the standard-cell area
     - 8,736 um2
   * - Utilization
     - 52%, within 2.5 points
     - 52.57% with the spares, 52.33% without (``check-spares``)
   * - Largest distance from a logic cell to a spare of each kind
     - at most 400 um
     - 349.4 um (``check-spares``)
   * - Spares moved or removed after global placement
     - none
     - none (``flow-check`` and ``check-spares``)

Layout trials
-------------

The first layout of release 2.0 (run ``rel20``, placement density 0.38) ended
global routing with 6 tracks of overflow on 6 gcell edges, all in one column
at x = 1,029.6 to 1,036.8 um between y = 756 and 828 um. A TopMetal1 strap at
x = 1,035.08 um stands there, and its via stacks down to the rails leave 21
horizontal tracks a gcell edge; the window's cells sit densest just east of
the bank column, where the bank data turn east. The same netlist without
spares (``rel20n``) overflowed by 4. Its ``ring_clk`` tree had 5 to 6 stages
against the derived 4 to 5 (``check-clock-tree``: 29 of 30 targets), and the
quarter-load share of full-load power was 37.02% against 37%.

.. list-table:: Global routing trials on release 2.0's netlist
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Setup / hold at global route (ns)
     - Result
   * - ``rel20``
     - density 0.38, Metal3 reserve 0.35 (release 1.4's)
     - 6
     - +0.500 / +0.140
     - ``ring_clk`` stages missed
   * - ``t1``
     - density 0.37, to spread the window's cells off the stack column
     - 2
     - n/a
     - overflow in the same column
   * - ``t2``
     - Metal3 reserve 0.30, since detailed routing had cleared the column
       with no violation
     - 3
     - n/a
     - overflow in the same column
   * - ``t3`` (4 threads), ``t4`` (8 threads)
     - both
     - 1
     - +0.754 / +0.134
     - the same layout at both thread counts; ``check-clock-tree`` 30 of
       30; quarter load 8.610 mW of standard cells against 8.57
       (``check-power``)
   * - ``t5``
     - ``t4`` with the tree builder kept to buffers up to ``sg13g2_buf_8``
     - 4
     - +0.557 / +0.140
     - adopted; ``check-clock-tree`` 30 of 30 and every power target met
       (below)

The power of the first layouts rose against release 1.4 in the clock tree.
On the ``t4`` layout the tree drew 6.442 mW at full load against 5.882 mW on
release 1.4's, with 1,208 ``clk`` buffers against 1,205: the builder used 107
``sg13g2_buf_16`` on the trunks (80 on release 1.4), which alone drew 2.03 mW.
The trunks above the gates toggle in every workload, so quarter load rose to
8.610 mW of standard cells, over its target of 8.57 mW. Run ``t5`` keeps the
builder to buffers up to ``sg13g2_buf_8`` (``CTS_BUF_LIST`` in the flow's
configuration):

.. list-table:: Standard-cell power by ``check-power`` (typical corner, whole frames)
   :header-rows: 1

   * - Workload
     - Release 1.4 (``rel15``)
     - ``rel20``
     - ``t4``
     - ``t5``
     - Target
   * - Full load
     - 22.519 mW
     - 22.812 mW
     - 23.272 mW
     - 22.315 mW
     - at most 25.07 mW
   * - Quarter load
     - 8.237 mW, 36.6%
     - 8.446 mW, 37.02%
     - 8.610 mW, 37.00%
     - 8.229 mW, 36.88%
     - at most 8.57 mW and 37%
   * - Idle
     - 0.930 mW
     - 1.063 mW
     - 1.072 mW
     - 0.954 mW
     - at most 1.131 mW
   * - Clock tree at full load
     - 5.882 mW
     - 6.192 mW
     - 6.442 mW
     - 5.696 mW
     - 

Sign-off and the ECO round
--------------------------

The whole sign-off on the ``t5`` layout (run ``r20-w3``, with ``--record``)
passed every check but two. Setup slack was +0.665 ns at the slow corner,
hold slack +0.075 ns at the fast corner, power 46.65 mW over the full-load
tracking window and the drop 1.16%, so ``goals`` passed 7 of 7. ``mutants``
was open under its ``tool:`` row (25 of 30, mutant 0's proof stopped at its
processor limit). ``electrical`` failed on one SRAM read net at the slow
corner::

   FAIL  electrical   25 of 28 items passed, 283 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tmpl1.u_macro/A_DOUT[23] 67.56 fF (at most 64)

The flow holds routed nets 20% under their capacitance limits by its own
estimate after global routing, and that estimate put this net under 51 fF.
The ECO round on the routed database (``flow/eco.tcl``, ``make flow-eco``)
already extracts the wires as sign-off does and scales them for each corner;
it now also repairs capacitance on those wires. On the ``t5`` layout it
found two nets over capacitance and 14 over slew, inserted two buffers,
resized 14 cells and rerouted 32 nets, with every other cell in place, and
ended with a worst setup slack of 0.504 ns and a worst hold slack of 0.058 ns
by the flow's own timing (the round's log lines are in the ECO excerpt under
``tools/``)::

   [INFO FLW-0950] ECO: 16 cells new, resized or moved, 0 removed, 32 nets rerouted
   [INFO FLW-0957] ECO: worst setup slack 0.504 ns, worst hold slack 0.058 ns

The layout after the round is release 2.0's: sign-off, the own checks, the
hand-off views and the picture read it, and ``make signoff`` runs the round.

The whole sign-off on the layout after the round (run ``r20-w4``, working
tree at commit d651a8c, with ``--record``) ended ``SIGNOFF PASS``::

   PASS  electrical   28 of 28 items passed, 330 s
   PASS  slack        60 of 60 items passed, 350 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS pebble_trk: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Sign-off figures, release 1.5 (run ``eco-w2``) against release 2.0 (run ``r20-w4``; the same in ``release-2.0``)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 2.0
     - Goal
   * - Setup slack, slow corner, ``func`` and ``mbist``
     - +0.513 ns
     - +0.665 ns
     - at least +0.365 ns
   * - Hold slack, fast corner
     - +0.092 ns
     - +0.075 ns
     - at least +0.063 ns
   * - Power, full-load tracking window
     - 47.25 mW
     - 46.65 mW (clock 10.57 mW)
     - at most 47.72 mW
   * - Drop, worst rail
     - 1.14%
     - 1.16% (14.0 mV, ``VDD``; ``VSS`` 1.04%)
     - at most 1.6%
   * - Utilization
     - 52.2%
     - 52.4% (52.2% without the spares)
     - 52%, within 2.5 points
   * - Mutants, all modules and control
     - 26 of 30 (release run), 19 of 20
     - 26 of 30, 19 of 20 (mutant 0 proved in this run; 25 of 30 in ``r20-w3``)
     - 26 of 30, 14 of 20

The project's own checks on the same layout pass 14 of 14 (run
``checks-w4``): quarter load 8.232 mW of standard cells and 36.88% of full
load, full load 22.318 mW, idle 0.957 mW, ``clk`` tree 1,201 buffers in 11
to 20 stages, ``ring_clk`` 37 buffers in 4 to 5 stages (30 of 30 targets),
scan connections 156.1 mm with no spare on a chain, 98.7% of flops behind
clock gates with the 45 spare flops left out, and the spares where the plan
put them (largest distance 349.4 um).

Extra DRC rules and density
---------------------------

The kit's extra DRC rules and density were started on the layout before the
ECO round (run ``drc-extra20`` on ``t5``, ``signoff run
signoff/pebble_trk_drc_extra.toml --only drc -D flow=build/flow_t5``). It
ended PASS after 4,075 s: 862 rules and every density rule, 0 markers
outside the SRAMs' black boxes. Density by layer: Activ 35.19% against the
35% minimum (release 1.5: 35.16%), GatPoly 25.51%, Metal1 to Metal5 40.87%,
38.91%, 37.40%, 42.60% and 47.53%, TopMetal1 and TopMetal2 37.79% and
38.27%.

The same run on the release layout, after the ECO round (run
``drc-extra20eco``, ``signoff run signoff/pebble_trk_drc_extra.toml --only
drc --out build/drc_extra20eco -j 4`` on the build of run ``r20-w4``, final
DEF SHA-256 ``13aacd12...``, the same as the clean checkouts'), ended PASS
after 4,124 s: 862 rules and every density rule, 0 markers in the front-end,
back-end, density and six extra parts, and the 1,548 ``NW.b1`` markers of the
wells part, which the check does not count: their first points, set against
the macros' outlines in the final DEF, lie 258 each inside ``u_wbank1`` to
``u_wbank6``, as in every release. Density by layer: Activ
35.19% (release 1.5: 35.16%), GatPoly 25.51%, Metal1 to Metal5 40.87%,
38.91%, 37.38%, 42.60% and 47.54%, TopMetal1 and TopMetal2 37.79% and
38.27%. The ECO round's two buffers and 14 resized cells moved Metal3 and
Metal5 by 0.02 and 0.01 points and left Activ where it was. Its last lines::

   PASS  drc          3 of 3 items passed, 4124 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)

Drop hot rows and the operand rows' repair buffers
--------------------------------------------------

Both figures were measured on release 2.0's layout after the ECO round, with
the instance power tables of the own checks' run ``checks-w4`` (whole frames
of each workload, and the full-load tracking window that the drop uses) and
the ECO round's netlist. ``scripts/repair_power.py`` sums the repair buffers
(the top-level cells that the layout's repairs insert) and follows the buffer
trees from the 320 operand-row registers (``u_window.sel_rows``) through
repair buffers and inverters; ``scripts/row_power.py`` sums each row's cells
over a stretch of x. Both stop with a failure on an input that gives nothing
to count (a register pattern that matches nothing, a stretch with no cell),
and were seen to do so.

.. list-table:: Repair buffers at the top level, release 2.0 (mW, run ``checks-w4``)
   :header-rows: 1

   * - Part
     - Cells
     - Quarter load
     - Full load
     - Full load, tracking window
     - Release 1.4 (``r14``), quarter and full
   * - all repair buffers
     - 11,430
     - 1.448
     - 4.029
     - 8.078
     - 1.494 and 4.046
   * - on the lanes' operand rows
     - 914
     - 0.427
     - 1.715
     - 3.973
     - 0.438 and 1.762
   * - the rest
     - 10,516
     - 1.021
     - 2.315
     - 4.106
     -

The buffers' own internal power on the operand rows is 0.262 mW at full load,
so, as in release 1.4, most of the 1.715 mW is the wire that they drive from
the window buffer's registers to the lanes. The new layout lowered it by
0.047 mW and did not change its cause.

The worst drop of both rails lies on the same rows as in release 1.4: ``VDD``
at ``input7231`` (1,852, 986) um and ``VSS`` at ``clkbuf_leaf_0__2459_``
(1,974, 990) um, in run ``r20-w4``. Over x = 1,400 to 2,100 um, the rows at
982.80, 986.58 and 990.36 um draw 0.685, 0.894 and 0.659 mW in the full-load
tracking window, against at most 0.313 mW for every other row from 941 to
1,028 um; 1.679 mW of the three rows' 2.238 mW is repair buffers, and
1.498 mW of that is the operand rows' trees (345 of the 723 buffers there).
The rows are the first free rows south of the lanes' placement regions, which
admit only the lanes' own cells, so the trees that repair the operand rows'
broadcast to the lanes are legalized there. The hot rows and the operand
rows' repair power are therefore one cause. The drop is within its limit
(1.16% against 1.6%) and neither figure was reduced; a change would have to
move the operand rows' broadcast: a register stage at the lanes, which
release 1.4's record reasoned about and did not build, or room for the
trees' buffers inside the regions, which was not tried.

Commands (build of the release layout, own checks in ``build/checks/final``)::

   python3 scripts/repair_power.py --netlist build/flow/final/pebble_trk_eco.v \
     --instances full=build/checks/final/power/full.tsv --instances quarter=build/checks/final/power/quarter.tsv \
     --instances full_track=build/checks/final/power/full_track.tsv --group 'operand_rows=^u_window\.sel_rows\['
   python3 scripts/row_power.py --def build/flow/def/7_eco.def \
     --instances build/checks/final/power/full_track.tsv --x0 1400 --x1 2100 --y0 940 --y1 1030
   python3 scripts/repair_power.py ... --instances full_track=... --def build/flow/def/7_eco.def --box 1400,982,2100,994

Sign-off from clean checkouts and the release run
-------------------------------------------------

A clean checkout of commit 2ae288e (run ``rel20c``) and one of commit
aec578e (run ``rel20d``, after the floorplan check's used-spare and tie-net
lines and the pending row) rebuilt the final DEF of ``r20-w4`` byte for byte
with ``make signoff``. ``rel20c`` ended SIGNOFF PASS with 30 checks; ``rel20d``
ended SIGNOFF OPEN on the mutant bar's ``tool:`` row alone, mutant 0's proof
having been stopped at its processor limit while the extra DRC run shared
the machine. Both passed every own check, 14 of 14. The release run
``release-2.0`` (``signoff run signoff/pebble_trk.toml --release -j 8`` on
the ``rel20d`` build, with nothing beside it) ended SIGNOFF PASS with 31
checks, mutant 0 proved (``runs/signoff_release.rst``, Release 2.0).

Open items
----------

* Global-route overflow of 4 tracks in the strap column at x = 1,035 um (run
  ``t5``), after three trials that brought it to 1 track before the tree's
  buffer list was changed for power. Detailed routing is clean. The miss
  stands in ``signoff/pending`` as a row of the project's own
  (``flow:global_route_overflow``), which names no check of the sign-off.
* The ``clk`` tree's longest path has 20 stages and its latest register
  insertion is 3.09 ns at the slow corner, within the check's 20% of the
  derived 17 stages and 2.8 ns.
* Review cases R9-3 and R9-4, and the scan shift part of R9-5, on the use
  of the spares in release 2.1's fix (design review).
* The drop hot rows and the repair buffers on the lanes' operand rows, weak
  figures of release 1.4, were measured on the new layout and are one cause
  (above); neither was reduced.
