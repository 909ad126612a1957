Hand-off views from the freeze layout
=====================================

``make handoff`` was run on the freeze layout into ``build/h_handoff/out``.
The views were then read back: the abstract and each Liberty view in a
layout session under a small top that instantiates the block, and the netlist
with its SPEF and functional SDC in a timing session at each corner. The
session logs' read lines and warnings are kept in ``tools/``.

The first hand-off wrote its Liberty views from the functional SDC, with the
mode's ``sg13g2_buf_4`` driving cell and 20 fF loads on the ports, and from
one nominal SPEF at every corner. The views are now written from
``constraints/pebble_trk_view.sdc``, the functional SDC without the driving
cell and loads, and each corner reads its own SPEF. The slow view written the
old way and one written from the new constraints with the nominal SPEF were
identical, byte for byte. The buffer did not reach the arcs with this tool,
so the earlier note that the chip would count it twice was wrong. The new
constraints still keep the views free of the chip's boundary, whatever tool
writes them, and a check now holds them to that. The views were also written
without port delays, with every port delay 1 ns larger, and without any
exception. The first two gave the same view. The third differed only by
removal arcs on the two reset pins.

Sign-off scales the capacitance of one nominal extraction by 1.12 and 0.88
for its slow and fast corners. The hand-off now writes one SPEF for each
corner in the same way. The router's extraction came to 0.85% more
capacitance than sign-off's nominal extraction of the same layout (1,304.8
against 1,293.8 pF over 53,169 nets, median ratio 0.987 on nets over 5 fF).

The netlist was copied from the flow, which leaves out the 31 antenna diodes
that the SPEF names. The timing session then gave 132 warnings for missing
pins and nodes on 31 input nets. The netlist is now written from the database
with the diodes, and the warnings are gone. The mode SDCs were written before
the tree was declared built, so their port budgets counted from the ideal
clock edge and clocks were ideal. They are now written after the SPEF is read,
with propagated clocks and budgets referenced to the register nearest the
mean arrival, as sign-off reads them.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Liberty constraints
     - functional SDC with driving cell and loads
     - ``pebble_trk_view.sdc``, no driving cell or load
   * - Liberty parasitics
     - nominal SPEF at all corners
     - the corner's SPEF; the slow clock tree paths rose by 0.058 to 0.096 ns
   * - SPEF
     - one nominal file
     - three files, capacitance scaled 1.12, 1 and 0.88
   * - Netlist and SPEF read together
     - 132 warnings
     - 0 warnings
   * - Mode SDCs
     - ideal clocks, budgets from the clock edge
     - propagated clocks, budgets from the mean arrival

The timing session on the hand-off's netlist, SPEF and functional SDC is
close to sign-off's timing of the same layout, 19 ps short at the slow corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack, hand-off (ns)
     - Setup slack, sign-off (ns)
     - Hold slack, hand-off (ns)
     - Hold slack, sign-off (ns)
   * - slow_1p08V_125C
     - +0.020
     - +0.039
     - +0.138
     - +0.146
   * - typ_1p20V_25C
     - +2.022
     - +2.121
     - +0.089
     - +0.099
   * - fast_1p32V_m40C
     - +2.608
     - +2.657
     - +0.054
     - +0.065

Warnings in the read-back sessions, each the same at all three corners:

.. list-table::
   :header-rows: 1

   * - Session
     - Warnings
     - Cause
   * - Abstract, netlist, SPEF and mode SDCs written
     - 0
     -
   * - Liberty written
     - 1
     - the exceptions with ``-to`` are left out (see the integration notes)
   * - Abstract and Liberty read under the top
     - 1
     - the eight ``scan_out`` pins have no arc in the functional mode
   * - Netlist, SPEF and SDC timed
     - 1
     - no LEF is read in a timing session

Under the top, with the block's functional SDC, setup passed at the typical
and fast corners and missed by 1.96 ns at the slow corner (``mbist_fail``).
Hold on the west inputs missed by 2.90, 1.78 and 1.20 ns at the slow, typical
and fast corners. The top has no clock tree, so its port budgets count from
the ideal edge at the block's pin, while the block's count from its
registers' mean arrival, 2.29 to 3.20 ns later at the slow corner by the view.
The misses are that insertion delay and say nothing of the views.

``make handoff-check`` holds the constraints of each Liberty session to no
driving cell, drive, load or input slew, and passed. ``make
handoff-check-bad`` runs the same check on the functional SDC as handed off,
which keeps the driving cell, and the check failed there as it must.

Not checked: the Liberty views against flat timing at a top whose tree meets
the block's insertion delay, the GDS (copied from the flow and not read
back), and the views of the test modes, which are not written.

Views of the release 1.1 layout
-------------------------------

The views now come from the release 1.1 layout (commit 74daff2, run
``rel11``), which was built from a clean checkout by that checkout's ``make
signoff``. ``make handoff`` was run in that checkout once the layout was
built, into its ``build/handoff``, and took 112 s. No flow stage ran again,
since every stage's stamp matched its inputs. ``make handoff-check`` passed,
and in ``make handoff-check-bad`` the check failed on the functional SDC as it
must.

The extraction covered 51,201 nets (53,169 at freeze), and the netlist
written from the database holds 13 antenna diodes (28 in release 1.0). The
project's own lines in the session logs were::

    wrote build/handoff/pebble_trk_slow_1p08V_125C.spef with *C_UNIT 1.12 PF
    wrote build/handoff/pebble_trk_typ_1p20V_25C.spef with *C_UNIT 1 PF
    wrote build/handoff/pebble_trk_fast_1p32V_m40C.spef with *C_UNIT 0.88 PF
    view_top: 19 ports, 127 bits

The sessions gave the same warnings as at freeze, at every corner:

.. list-table::
   :header-rows: 1

   * - Session
     - Warnings
     - Cause
   * - Abstract, netlist, SPEF and mode SDCs written
     - 0
     -
   * - Liberty written
     - 1
     - the exceptions with ``-to`` are left out
   * - Abstract and Liberty read under the top
     - 1
     - the eight ``scan_out`` pins have no arc in the functional mode
   * - Netlist, SPEF and SDC timed
     - 1
     - no LEF is read in a timing session

The netlist with each corner's SPEF and the functional SDC timed as follows,
against the sign-off of the same run:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack, hand-off (ns)
     - Setup slack, sign-off (ns)
     - Hold slack, hand-off (ns)
     - Hold slack, sign-off (ns)
   * - slow_1p08V_125C
     - +0.841
     - +0.858
     - +0.145
     - +0.191
   * - typ_1p20V_25C
     - +2.393
     - +2.517
     - +0.111
     - +0.142
   * - fast_1p32V_m40C
     - +2.819
     - +2.895
     - +0.068
     - +0.071

Both find the same worst paths: setup into ``row_sum[2]`` of lane 5 at the
slow corner and into ``mbist_fail`` at the others, hold into the scan input of
``u_ring.settings_pending[3]`` at slow and typical and into ``A_BIST_DIN`` of
``u_tmpl1`` at fast. The session reads every one of them slightly tighter,
because it reads one scaled extraction, and sign-off extracts with its own
rules. On release 1.0 the same session gave +0.12, +0.07 and +0.03 ns of
hold, so the macros' hold repair shows at the fast corner here as well.

Under the test top, which has no clock tree, setup passed at the typical and
fast corners and missed by 0.50 ns at the slow corner (``mbist_fail``). Hold
on the west inputs missed by 2.11, 1.32 and 0.88 ns at the slow, typical and
fast corners, and on ``ring_in`` by 0.21, 0.16 and 0.15 ns. As at freeze,
these misses are the block's insertion delay against the top's ideal clock
and say nothing of the views.

Not checked on this layout: the GDS (copied from the flow and not read back)
and the views of the test modes, which are not written.

Views of the release 1.2 layout
-------------------------------

The views now come from the release 1.2 layout, commit 1d4e576 built in the
working tree as run ``f1``. ``make handoff`` was run on that layout once it
was built, into ``build/handoff``, and took about 110 s. No flow stage ran
again, since every stage's stamp matched its inputs. The boundary check that
``make handoff-check`` runs is also the last step of ``make handoff``, and it
passed. The same test on the functional SDC as handed off, which is what
``make handoff-check-bad`` runs, was repeated by hand on this layout's file
and failed on its ``set_load`` lines, as it must.

The extraction covered 52,260 nets (51,201 in release 1.1), and the netlist
written from the database holds 28 antenna diodes (13 in release 1.1). The
abstract's pins are those of the routed DEF, which moved on the north and
east edges against release 1.1 (integration notes, Pins). The project's own
lines in the session logs were::

    wrote build/handoff/pebble_trk_slow_1p08V_125C.spef with *C_UNIT 1.12 PF
    wrote build/handoff/pebble_trk_typ_1p20V_25C.spef with *C_UNIT 1 PF
    wrote build/handoff/pebble_trk_fast_1p32V_m40C.spef with *C_UNIT 0.88 PF
    view_top: 19 ports, 127 bits

The sessions gave the same warnings as in release 1.1, at every corner:

.. list-table::
   :header-rows: 1

   * - Session
     - Warnings
     - Cause
   * - Abstract, netlist, SPEF and mode SDCs written
     - 0
     -
   * - Liberty written
     - 1
     - the exceptions with ``-to`` are left out
   * - Abstract and Liberty read under the top
     - 1
     - the eight ``scan_out`` pins have no arc in the functional mode
   * - Netlist, SPEF and SDC timed
     - 1
     - no LEF is read in a timing session

The netlist with each corner's SPEF and the functional SDC timed as follows,
against the sign-off of the same layout (run ``f1``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack, hand-off (ns)
     - Setup slack, sign-off (ns)
     - Hold slack, hand-off (ns)
     - Hold slack, sign-off (ns)
   * - slow_1p08V_125C
     - +0.729
     - +0.748
     - +0.279
     - +0.297
   * - typ_1p20V_25C
     - +2.569
     - +2.674
     - +0.148
     - +0.166
   * - fast_1p32V_m40C
     - +2.929
     - +3.042
     - +0.056
     - +0.063

The session again reads every corner tighter than sign-off, but the two no
longer find the same worst paths. At the slow corner the session's worst setup
path runs into ``row_sum[4]`` of lane 4, which sign-off times at +0.879 ns,
and sign-off's worst is the read of ``u_wbank1`` into its read register
(``dout[9]``). At the typical and fast corners the session's worst setup path
is ``mbist_fail``, and sign-off's are the west input into
``u_clkctl.in_cap_data[1]`` (typical) and ``scan_in[6]`` into the read
register ``u_ttab1.dout[43]`` (fast). The session's worst hold paths are the
scan input of ``u_mbist.bist_sel`` at slow and the west inputs into
``u_clkctl.in_cap_data`` at typical and fast. Sign-off's are
``u_ingest.cand_pos[183]`` at slow, ``u_clkctl.in_cap_data[7]`` at typical
and ``u_window.tag_shift[16]`` at fast. Why the lane path is 0.15 ns tighter
in the session than in sign-off was not traced.

Under the test top, which has no clock tree, setup passed at the typical and
fast corners and missed by 0.45 ns at the slow corner (``mbist_fail``). Hold
on the west inputs missed by 2.32, 1.45 and 0.98 ns at the slow, typical and
fast corners, and on ``ring_in`` by 0.15, 0.14 and 0.13 ns. As before, these
misses are the block's insertion delay against the top's ideal clock and say
nothing of the views.

Not checked on this layout: the GDS (copied from the flow and not read back)
and the views of the test modes, which are not written.

Views of the release 1.3 layout
-------------------------------

Release 1.3 adds 44,276 decoupling cells and wider fillers to the release 1.2
layout. ``make handoff`` was run on run ``g2`` (commit 7c0a962) into
``build/handoff``; the boundary check at its end passed. The netlist now
keeps the 44,276 decoupling cells, whose transistors the GDS holds, and
leaves out only the fill cells; it holds the same 28 antenna diodes. The
timing sessions read it with the same single warning as before. The extraction covered the same 52,260 nets, with 786,240 pieces of
metal against 786,291, since the router took a few other tracks around the
new cells. Every session gave the same warnings as on release 1.2
(``tools/handoff_log.txt``).

The netlist with each corner's SPEF and the functional SDC, against the
sign-off of run ``g2``, whose slack equals that of run ``f1``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack, hand-off (ns)
     - Setup slack, sign-off (ns)
     - Hold slack, hand-off (ns)
     - Hold slack, sign-off (ns)
   * - slow_1p08V_125C
     - +0.728
     - +0.748
     - +0.280
     - +0.297
   * - typ_1p20V_25C
     - +2.574
     - +2.674
     - +0.154
     - +0.167
   * - fast_1p32V_m40C
     - +2.934
     - +3.042
     - +0.063
     - +0.063

Each Liberty view is written in a session with only its own corner's
libraries, so a fast view cannot carry slow delays. The arc from ``clk`` to
``out_valid`` at the smallest slew and load reads 2.900, 1.796 and 1.176 ns
in the slow, typical and fast views.

Not checked on this layout: the GDS (copied from the flow and not read back)
and the views of the test modes, which are not written.

Views of the release 1.4 layout
-------------------------------

``make handoff`` and ``make handoff-check`` were run on run ``r14`` (commit
46b1d16) into ``build/handoff``; the boundary check passed. The extraction
covered 51,095 nets with 770,792 pieces of metal. Each Liberty view was again
written in a session with only its own corner's libraries and read back.

The netlist with each corner's SPEF and the functional SDC found no setup
miss at any corner, and a worst hold slack of +0.09, +0.10 and +0.06 ns at the
slow, typical and fast corners, against sign-off's +0.193, +0.142 and +0.092
ns. As on earlier layouts the session reads hold tighter than sign-off; the
difference was not traced on this layout.

Under the test top, which has no clock tree, setup at the slow corner misses
by 0.07 ns on ``mbist_done`` (0.45 ns on release 1.2), the block's insertion
delay against the top's ideal clock, as before.

Not checked on this layout: the GDS (copied from the flow and not read back)
and the views of the test modes, which are not written.

Views of the release 1.5 layout
-------------------------------

``make handoff`` now writes the views from the ECO layout. It was run in the
working tree at commit 738697b on the layout of run ``eco-w2`` into
``build/handoff``, and ``make handoff-check`` passed. The GDS is the ECO's own,
equal byte for byte to ``build/flow/final/record/pebble_trk.gds``, and the
netlist holds the 16 new buffers. The extraction covered 51,110 nets with
771,360 pieces of metal (51,095 and 770,792 on release 1.4). The netlist with
each corner's SPEF and the functional SDC found no setup miss and a worst
hold slack of +0.09, +0.10 and +0.06 ns at the slow, typical and fast corners,
as on release 1.4.

For comparison, release 1.4's views were written again from the rebuilt
release 1.4 layout into ``build/handoff14`` (``make handoff
HANDOFF=build/handoff14 HANDOFF_ODB=... HANDOFF_GDS=...``). Under the test top,
which has no clock tree, both releases read the same three misses at the slow
corner: setup on ``mbist_done`` by 0.070 ns, and hold from ``in_data[21]`` by
2.504 ns and from ``ring_in`` by 0.303 ns, the block's insertion delay against
the top's ideal clock. The record of release 1.4 named only the first. The
Liberty files of the two releases differ in many values; they were not
compared arc by arc.

Not checked on this layout: the GDS (copied from the flow and not read back)
and the views of the test modes, which are not written.
