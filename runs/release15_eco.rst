Release 1.5: the displacement field as an ECO
=============================================

Release 1.5 puts the frame's effective displacement into bits [21:14] of every
record (specification, Records). It is made as a functional ECO on the routed
release 1.4 database. Release 1.4's RTL, testbench, cases, constraints and flow
scripts are unchanged, so that ``make`` still builds its layout, and the ECO
runs on that layout as a flow variant of its own (``record``).

Release 1.4 rebuilt
-------------------

``make flow-final`` on commit a7c7f87 in the working tree rebuilt release 1.4's
final DEF in 4 minutes 11 s. ``make check-release-def`` compares it with the
release's:

.. code-block:: text

   release 1.4 final DEF build/flow/def/6_final.def: sha256 dbec36576e73a0e321f6a472d509430d9938928ec87fdbf9678239fa826acf2b

Runs ``rel14`` (clean checkout of daad787) and ``rel14b`` (clean checkout of
d22ad8c) gave the same digest, and the check fails on any other DEF.

Sources
-------

``eco/record_displacement.patch`` changes copies of the RTL, the model, the
cases generator and the testbench that ``make eco-source`` writes under
``build/eco``:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/trk_predict.sv``
     - the displacement register out as ``frame_disp``
   * - ``rtl/pebble_trk.sv``
     - ``frame_disp`` to the record unit
   * - ``rtl/trk_out.sv``
     - ``rec_disp`` in record bits [21:14]
   * - ``model/pebble_trk_model.py``
     - the frame's effective displacement in each record, and a unit test of
       a pending sum and a negative value
   * - ``tests/gen_cases.py``
     - ``edges`` moves frames by +48, -24, +24 and -40 (the last through a
       truncated frame's pending sum of -30); ``resets`` moves the frames of
       two loops by 1, so that the field is held into core resets
   * - ``tb/pebble_trk_tb.sv``
     - reads the copy's cases, checks ``out_data`` in every cycle (the last
       record while ``out_valid`` is low, zero after a core reset), and names
       the field in a record mismatch

The copy's model writes the cases, its unit tests run first, and the bench
keeps its twelve runs. Across them the field takes the values -40, -24, -8,
-4, -1, 0 to 6, 8, 24, 48 and 64, so that every bit takes both values and
every bit differs from its neighbours in some record. A record's field always
lies in -64 to 64 (specification, Displacement field), so bits 6 and 7 are
apart only in a record with a displacement of exactly 64, which needs a track
held at table row -4. ``edges`` makes one: a track found at row 0 misses in a
frame moved by -4, which leaves it at its predicted row -4 with confidence 3,
and the next frame, moved by +64, finds it at row 56 and sends a record with
the field 0x40, while the frame's other 31 live tracks have no valid offset
and retire. ``edges`` grew from 14 frames and 345 records to 17 frames and 410;
the other eleven runs' cases are unchanged. With bits 6 and 7 of the field
swapped in the record unit, the bench passed on the old cases and fails on
the new ones ("displacement field -128, expected 64").

Three planted faults in the copy's record unit each fail the bench
(``signoff run signoff/pebble_trk_eco.toml --only frozen,faults``, run
``eco-ff``): a field that stays zero, a field that follows the predictor
between records, and a field of five bits sign-extended.

The ECO on the layout
---------------------

In release 1.4 the record register's bits [23:14] are scan flops
(``u_out.out_data[14..23]``) on the record register's gated clock, in scan
chain 6, with their D inputs tied low: synthesis keeps registers by name, so
it left them in place. The ECO therefore adds no flop. It feeds bits 14 to 21
from the predictor's displacement register, and their clock gate, clock
leaves (``clknet_leaf_4`` to ``6`` of ``u_out._001_``), reset, scan connections
and output buffers stay as they were. The scan chain lengths stay 983 for
chains 0 to 5, 980 for chain 6 and 156 for chain 7, and the scan shift
simulation passes on the ECO netlist with them.

``flow/record_eco.tcl`` runs on release 1.4's ``6_final.odb``:

1. It extracts and times the layout as sign-off does (nominal rules,
   capacitance times 1.12 and 0.88), to report the slack before the change.
2. For each bit it finds the source flop and the record flop by name, checks
   that the record flop's D is still tied low, and puts two ``sg13g2_buf_4``
   in: one beside the source flop, so that the predictor's own paths see one
   more input only, and one halfway along the 1.2 mm route to the east edge.
3. Each buffer takes the nearest run of fill cells that is wide enough. Only
   the fill cells under it go, and the gap left is filled again. No decap is
   touched, and every other cell is checked against its place and master
   before routing.
4. The tie cell that held bits [19:14] low has no load left and goes with its
   net. The other tie cell still holds bits 22 and 23.
5. The changed nets lose their wires, and global routing and detailed routing
   run incrementally. The metal fill is taken out for routing and written
   again.
6. It extracts and times again, fails on a miss, and writes ``6_1_fill.odb``
   of the variant, from which the flow's own final report stage and GDS
   stages run.

.. code-block:: text

   [INFO FLW-0962] record ECO: before, worst setup slack 0.363 ns, worst hold slack 0.064 ns
   [INFO FLW-0968] record ECO: 16 cells added, 1 removed, 25 nets rerouted
   [INFO FLW-0962] record ECO: after, worst setup slack 0.363 ns, worst hold slack 0.064 ns

The detailed router then reported 0 violations and the antenna check 0 net
violations (the router's lines are in the layout-log excerpt under ``tools/``).

The stage takes about 70 s on 8 cores. The first build named each buffer's
output net as the buffer, which Verilog does not allow, so sign-off's netlist
reader stopped (run ``eco-w0``, stopped after its first checks); the nets are
now ``eco_dispN_near_out`` and ``eco_dispN_half_out``.

.. list-table:: Cells added and removed (core coordinates of the lower-left corner in um)
   :header-rows: 1

   * - Cell
     - Master
     - Purpose
     - Place
     - From its target
   * - ``eco_disp0_near`` to ``eco_disp7_near``
     - ``sg13g2_buf_4``
     - buffer beside displacement flop 0 to 7
     - (1,780.80 to 1,830.24, 102.06 to 124.74)
     - 3.8 um (bit 6: 11.3 um)
   * - ``eco_disp0_half`` to ``eco_disp7_half``
     - ``sg13g2_buf_4``
     - buffer halfway to record flop 14 to 21
     - (2,204.16 to 2,253.60, 245.70 to 260.82)
     - 17.7 to 53.6 um
   * - ``u_out.out_data[15]$_DFFE_PP0P__46``
     - ``sg13g2_tielo``
     - removed: held bits [19:14] low
     - 
     - 

The sources lie at (1,780 to 1,830, 105 to 125) um and the record flops at
(2,650 to 2,669, 427 to 473) um. The halfway buffers lie up to 54 um from
their midpoints, in the nearest run of fill wide enough for them.

The sign-off's ``frozen`` check compares the ECO's final DEF with release
1.4's: ports, pins, pin order, outline and clock tree unchanged, no cell moved
or resized, 16 added, 1 removed (the tie cell, listed with its reason), and 28
nets rerouted by its count. The stage destroyed the wires of 25 nets: the
eight displacement nets, the 16 new buffers' nets and the tie net that still
holds bits 22 and 23 (``net43``). A comparison of the two final DEFs net by
net (``NETS`` sections, connections and routing) finds 27 nets that differ:
those 25, the tie net of the removed tie cell (``net46``), which goes with the
cell and which the stage leaves out of its count, and ``_1492_``, a net from the ingest's
candidate positions to the duplicate set, whose Metal2 segment at x = 2,256.5
um, y = 236 to 274 um the detailed router moved aside by up to 1 um with
three short jogs, beside a halfway buffer at about (2,253.6, 260.8) um
(connections unchanged). The ``SPECIALNETS``
are equal. The DEFs hold no 28th difference, so the sign-off's count of 28
includes one item that is not a change of a net's connections or routing in
the DEF; what it is was not found without reading the check's own scripts.

Timing of the new paths at sign-off (run ``eco-w1``): setup slack +5.36 to
+5.62 ns at the slow corner and hold slack +0.319 ns and more at the fast
corner, from ``u_predict.displacement[i]`` to ``u_out.out_data[14 + i]``. The
block's worst slacks stay those of release 1.4.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Notes
   * - ``eco-w0``
     - working tree before 921a5a3
     - stopped
     - netlist reader: a net named as a cell
   * - ``eco-w1``
     - working tree at 315cfee
     - SIGNOFF FAIL (29 passed)
     - ``frozen``: the removed tie cell was not listed; ``record``: no rows
       for ``pebble_trk_eco`` yet
   * - ``eco-ff``
     - working tree at 58bf42e
     - ``frozen`` and ``faults`` pass
     - the tie cell listed under ``except``; three faults caught
   * - ``eco-w2``
     - working tree at 738697b, ``--record``
     - SIGNOFF FAIL (30 passed)
     - ``mutants`` 25 of 30: mutant 0's proof ended without a verdict; wrote
       the record of ``pebble_trk_eco``
   * - ``rel15``
     - clean checkout of cbb46b9, ``make signoff``
     - SIGNOFF FAIL (30 passed) for both layouts
     - ``mutants`` 25 of 30 in both, as in ``eco-w2``; own checks 12 of 12 on
       both; both final DEFs equal to the working tree's

The own checks on the ECO layout (``make checks CHECKS_STAGE=eco``) passed 11
of 11 in run ``checks-eco1`` (315cfee, the first bench) and 12 of 12, with the
four-state check of the routed netlist, in run ``checks-eco2`` (738697b) and
in ``rel15``. The mutant bar's shortfall and the check that stands in for the
proof are in the sign-off record (Release 1.5) and the mutants record.

.. list-table:: Release 1.5 against release 1.4 (sign-off on ``rel15`` and ``eco-w2``, own checks on ``checks-eco2``)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Target
   * - Sign-off power, full-load tracking window
     - 47.25 mW
     - 47.25 mW (47.251)
     - at most 47.72 mW
   * - Setup slack, slow corner, ``func`` and ``mbist``
     - +0.513 ns
     - +0.513 ns
     - at least +0.365 ns
   * - Hold slack, fast corner
     - +0.092 ns
     - +0.092 ns
     - at least +0.063 ns
   * - Quarter-load standard cells
     - 8.237 mW, 36.6%
     - 8.238 mW, 36.6%
     - at most 8.57 mW and 37%
   * - Full load and idle, standard cells
     - 22.519 and 0.930 mW
     - 22.520 and 0.930 mW
     - at most 25.07 and 1.131 mW
   * - Static drop per rail at full load
     - 1.14% and 1.12%
     - 1.14% and 1.12%
     - at most 1.6%
   * - Cells moved and removed
     -
     - 0 moved, 0 resized, 1 removed (listed), 16 added
     - 0 apart from listed exceptions
