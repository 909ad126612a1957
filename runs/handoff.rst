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

Read-back at the chip's clock arrival
-------------------------------------

The test top has an ideal clock, so it clocks the chip's registers at 0 ns
while the block's registers see the clock after its insertion delay. The
port budgets count from the mean register arrival, so that top reads
misses that a chip with a balanced tree does not see. ``make handoff-latency``
(also a step of ``make handoff``) reads each Liberty view back a second time
with the chip's registers at the block's insertion delay. For each clock it
adds a virtual clock of the same period and uncertainty, with a source
latency equal to the mean register arrival, and moves every port delay of
the view's SDC onto it. The block's clock pins keep the ideal edge. The mean
comes from the hand-off netlist and SPEF of the same corner (midway between
early and late arrival at every register clock pin, the macros left out, as
the budgets leave them out; ``build/handoff/check/insertion_CORNER.txt``). An
ideal clock with that latency on the block's own clock was tried first; the
timer then subtracts the view's clock-tree arcs at the clock pin, which makes
the result meaningless.

.. list-table:: Mean register arrival in ns (release 1.5 views; release 1.4 within 0.3 ps)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk`` (6,878 registers)
     - 2.530
     - 1.575
     - 1.033
   * - ``ring_clk`` (156 registers)
     - 0.851
     - 0.541
     - 0.363

Worst slack per group of ports in ns, at the slow, typical and fast corners,
release 1.5 (release 1.4's views are within 0.005 ns in every cell):

.. list-table::
   :header-rows: 1

   * - Ports
     - Ideal top, setup
     - Ideal top, hold
     - At the arrival, setup
     - At the arrival, hold
     - Sign-off, setup
     - Sign-off, hold
   * - ``in_data``
     - 5.055 / 4.597 / 4.329
     - -2.504 / -1.524 / -0.995
     - 2.525 / 3.023 / 3.296
     - 0.027 / 0.051 / 0.038
     - 2.288 / 2.860 / 3.173
     - 0.227 / 0.163 / 0.117
   * - ``in_valid``
     - 5.179 / 4.640 / 4.347
     - -2.117 / -1.313 / -0.867
     - 2.648 / 3.066 / 3.314
     - 0.413 / 0.262 / 0.166
     - 2.172 / 2.772 / 3.119
     - 0.587 / 0.357 / 0.231
   * - ``out_valid``, ``out_data``
     - -0.054 / 1.285 / 2.033
     - 2.866 / 1.755 / 1.136
     - 2.476 / 2.860 / 3.066
     - 0.336 / 0.180 / 0.103
     - 2.551 / 2.904 / 3.095
     - 0.500 / 0.283 / 0.172
   * - ring ports
     - 26.82 / 28.00 / 28.67
     - -0.303 / -0.216 / -0.170
     - 25.97 / 27.45 / 28.31
     - 0.547 / 0.325 / 0.193
     - 26.02 / 27.46 / 28.30
     - 0.724 / 0.432 / 0.268
   * - ``mbist_done``, ``mbist_fail``
     - -0.070 / 1.288 / 2.054
     - 3.053 / 1.852 / 1.176
     - 2.460 / 2.862 / 3.087
     - 0.523 / 0.277 / 0.143
     - 2.539 / 2.911 / 3.123
     - 0.696 / 0.382 / 0.208
   * - ``scan_in``
     - 4.757 / 4.447 / 4.255
     - -1.955 / -1.250 / -0.859
     - 2.227 / 2.872 / 3.222
     - 0.576 / 0.324 / 0.174
     - 2.060 / 2.762 / 3.148
     - 0.496 / 0.279 / 0.147

With the chip's registers at the block's arrival every timed port meets setup
and hold at all three corners, on both releases' views. The ideal top had
more misses than the three on record: setup on ``out_data[10]`` (-0.054 ns)
and ``mbist_fail`` (-0.037 ns), and hold on ``in_valid``, ``ring_update`` and
``scan_in`` as well. The test pins and ``scan_out`` have no arcs in the
functional view.

The read-back differs from the sign-off by more than 0.1 ns for these
reasons, each separated in sessions of the netlist with the SPEF that are not part of the make targets and were not kept:

* The sign-off counts each budget from the reference register's derated
  arrival (late for setup, early for hold); the read-back uses the mean
  without derate, 0.127, 0.079 and 0.052 ns apart at the three corners.
* The sign-off drives every input with ``sg13g2_buf_4`` and loads every
  output with 20 fF, and the views leave both to the chip. 22 of the 33 west
  inputs present more than 0.1 pF (``in_data[21]`` 0.245 pF), so the driver
  costs up to 0.43 ns of setup and adds about 0.25 ns of hold on ``in_data``.
* The hand-off SPEF is the router's extraction, not the sign-off's; with the
  sign-off's SPEF the netlist gives the sign-off's input slacks within 0.005
  ns, with the hand-off's up to 0.23 ns less on the ``mbist`` and
  ``out_data`` paths.
* The sign-off's slack table keeps one path per endpoint and has no row for
  ``ring_in``; its ``ring_update`` hold reads 1.199 ns where the worst is
  about 0.86 ns.
* The recovery arcs of ``rst_n`` and ``ring_rst_n`` in the views include the
  clock insertion, which the block's ``set_max_delay -ignore_clock_latency``
  bound leaves out, so the views are 2.50 and 0.89 ns more optimistic than
  the sign-off (6.534 against 5.645 ns for ``ring_rst_n`` at the slow corner).

Finding: the hold margin of ``in_data`` is thin. At the chip's arrival and
without a driver it is 0.027, 0.051 and 0.038 ns; timed on the block's own
constraints with the tree built but without the sign-off's driving cell,
``in_data[21]`` and ``in_data[30]`` miss hold by 0.101, 0.029 and 0.014 ns.
The sign-off's +0.227 ns rests on the assumed ``buf_4`` delay into the
0.245 pF pin (0.225 ns). The integration notes give the chip's side of it
(Timing budgets).

Views of the release 2.0 layout
-------------------------------

``make handoff`` was run on the layout after the ECO round (runs ``t5`` and
``r20-w4``) into ``build/handoff``, and ``make handoff-check`` passed. That
build's final DEF is the released one, byte for byte (SHA-256
``13aacd12...``, the same as the clean checkouts' of runs ``rel20c`` and
``rel20d``). The
netlist holds the 630 spare cells with their outputs open, and the Liberty
views have the same ports and arcs as release 1.5's. Read back with the
chip's registers at the block's mean register arrival (``make
handoff-latency``), every port meets setup and hold at every corner (0 of
120 port slacks below zero). The thinnest are hold on ``in_data``: +0.213,
+0.126 and +0.049 ns at the slow, typical and fast corners (``in_data[27]``,
``in_data[31]``), against +0.027, +0.051 and +0.038 ns on release 1.5's
views, so the chip's side of that budget (integration notes, Timing budgets)
still holds. The worst setup is +1.906 ns (``scan_in[0]``, slow).

Views of the release 2.1 layout
-------------------------------

``make handoff`` was run on the layout after the ECO round of run ``p8``, in
the clean checkout of commit 768812d that run ``rel21d`` built (final DEF
SHA-256 ``5294c28a80bf0a4d...``), into ``build/handoff``, and ``make
handoff-check`` passed. The netlist holds the 686 spare cells with their
outputs open, and the Liberty views have the same ports and arcs as release
2.0's. Read back with the chip's registers at the block's mean register
arrival (``make handoff-latency``; ``clk`` 2.774 ns at the slow corner over
7,708 registers), every port meets setup and hold at every corner: 0 of 678
timed port slacks below zero (72 more have no arc in the functional view, as
on release 2.0's). The thinnest are hold on ``in_data[23]``: +0.217, +0.126
and +0.063 ns at the slow, typical and fast corners, against +0.252, +0.149
and +0.066 ns (``in_data[7]``) on the views of release 2.1's first layout,
``n6``, and +0.213, +0.126 and +0.049 ns on release 2.0's, so the chip's side
of that budget (integration notes, Timing budgets) still holds. The worst
setup is +1.562 ns (``scan_in[6]``, slow).
