Sign-off of the releases
========================

Release 1.0
-----------

The release layout comes from a clean checkout of commit 326eddb, built with
``make signoff``: synthesis to GDS in about 8 minutes on 8 cores, the whole
sign-off, then the project's own checks on the final layout (61 minutes in
all). The clone did not have the locked limits beside it, so the ``lock``
check had nothing to compare and printed N/A; the copy in ``signoff/`` was
compared with the locked limits in the working tree, where it passes.

Runs of release 1.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - make signoff
     - the whole sign-off and ``make checks CHECKS_STAGE=final``
     - 28 checks pass, ``record`` fails: the figures of the freeze record
       (``runs/signoff.csv``) moved with the new tree and grid (cell area
       914,463 against 890,950 um2, power 57.3 against 59.8 mW, setup slack
       +0.789 against +0.039 ns); the own checks pass 10 of 10
   * - record
     - ``signoff run signoff/pebble_trk.toml --record``
     - SIGNOFF PASS, 28 checks passing (``record`` is not judged in a run that writes it); wrote ``runs/signoff.csv``
   * - release
     - ``signoff run signoff/pebble_trk.toml --release``
     - SIGNOFF PASS, 29 checks passing, ``record`` included
   * - extra DRC
     - ``signoff run signoff/pebble_trk_drc_extra.toml --only drc``
     - partial: density 65 markers, all for missing fill; extra rules 0 markers in four of six parts; wells 1,548 NW.b1 markers in the bank channels; two parts unfinished after over two hours

Excerpts of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

The last lines of the release run::

   PASS  ir           2 of 2 items passed, 1360 s
   PASS  rtl          6 of 6 items passed, 1491 s
   PASS  lvs          11 of 11 items passed, 2154 s
   PASS  drc          3 of 3 items passed, 2155 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pebble_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures, as recorded in ``runs/signoff.csv``: setup slack +0.789 ns and
hold slack +0.040 ns, power 57.30 mW over the full-load tracking window at the
typical corner, drop 1.364% (16.4 mV), 38,020 cells after synthesis, 914,463
um2 of placed cells, 7.06 m of signal wire, no DRC marker on the main deck,
LVS clean.

The ``lock`` check, run alone in the working tree (``--only lock``), passes 2
of 2.

Extra DRC rules and density, release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pebble_trk_drc_extra.toml --only drc --out
build/drc_extra`` switched the kit's extra rules and density rules on for that
run alone. The density part ended after 37 minutes with 65 markers:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Reason
   * - M1Fil.h, M2Fil.h, M3Fil.h, M5Fil.h
     - 10, 15, 14, 18
     - local windows under the minimum metal density; the block has no fill
   * - M1.j to M5.j, TM1.c, TM2.c
     - 1 each
     - global density under the minimum (Metal3 19.3%, Metal4 29.1%, Metal5
       12.9% against 35%; TopMetal1 and TopMetal2 7.9% against 25%)
   * - AFil.g
     - 1
     - Activ fill density

The block can fix these only with metal and Activ fill, in tiles outside the
cells and the macros, which was not added; the chip's fill step covers them
otherwise. Of the six parts of the extra rules, four ended with no marker
(the latch-up rules among them, ``LU.a`` 0). The well part gave 1,548
markers of NW.b1 (a PWell between NWell regions of different nets narrower
than 1.8 um), all in the four bank channels west of x = 800 um, in rows at the
channels' heights. Their cause was not traced: the bank macros' own wells
against the wells of the cell rows in the channels are the first suspect. Two
parts of the extra rules and this run's pass of the main deck had run for
over two hours without ending when the release landed, and are unchecked
here; the whole sign-off's DRC of the main deck passes.

The well markers were placed wrongly above. They lie inside six of the bank
macros (``u_wbank1`` to ``u_wbank6``), in strips 1.66 um wide over the upper
73 um of each array, not in the channels. The sign-off reads the kit's SRAMs
as black boxes, whose wells then stand without their ties, and the whole
sign-off's own well pass holds the same 1,548 markers while its ``drc`` check
counts none of them. A clip of the flow's own GDS at ``u_wbank2``, flat or
hierarchical, and the whole GDS of the release layout give no marker with the
kit's well rules (the project's ``check-wells``).

Release 1.1
-----------

Release 1.1 is the layout of commit 74daff2: the release 1.0 RTL, constraints
and floorplan, with the scan order fixed (Scan order run record), metal fill,
and the hold repair at the macros' pins (timing record). It was first built in
the working tree as run s4, where ``signoff run --record`` ended SIGNOFF PASS
with 29 checks and wrote ``runs/signoff.csv`` (commit 74daff2), and then from a
clean checkout of that commit with ``make signoff`` (run ``rel11``). Both builds
wrote the same final DEF (equal digests), so every run below is of one layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - record (s4)
     - ``signoff run signoff/pebble_trk.toml --record``
     - SIGNOFF PASS, 29 checks passing; wrote ``runs/signoff.csv``
   * - ``rel11``
     - ``make signoff`` from a clean checkout: the flow, the whole sign-off
       and ``make checks CHECKS_STAGE=final``
     - SIGNOFF PASS, 29 checks passing, ``record`` included; own checks
       10 of 11 pass; ``check-clock-tree`` misses the ``ring_clk`` buffer count (35 against 28 within 20%), so the run ends with exit status 2 after 3,910 s
   * - ``release-1.1``
     - ``signoff run signoff/pebble_trk.toml --release`` on the ``rel11`` layout
     - SIGNOFF PASS, 29 checks passing, ``record`` included (the release bars)
   * - extra DRC (s4)
     - ``signoff run signoff/pebble_trk_drc_extra.toml --only drc``
     - partial: main deck 0 markers (front and back end); density 58 markers; extra rules 0 markers in four of six parts, the latch-up part (LU.c, LU.c1) and a part of 179 front-end rules unfinished after over two hours; wells 1,548 NW.b1 inside the banks' black boxes
   * - wells
     - ``make check-wells CHECKS_STAGE=final`` on the ``rel11`` layout
     - no marker on the nine well rules (PASS wells)

The last lines of the ``release-1.1`` run::

   PASS  lvs          11 of 11 items passed, 2133 s
   PASS  mutants      2 of 2 items passed, 2158 s
   PASS  drc          3 of 3 items passed, 2209 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pebble_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The last lines of the sign-off in ``rel11``::

   PASS  lvs          11 of 11 items passed, 2257 s
   PASS  drc          3 of 3 items passed, 2422 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pebble_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures: setup slack +0.858 ns and hold slack +0.071 ns, power 50.87 mW
over the full-load tracking window at the typical corner (14.95 mW of it the
clock network), drop 1.27% (15.3 mV, ``VSS``) and 1.16% (13.9 mV, ``VDD``),
38,020 cells after synthesis, 882,499 um2 of placed cells (utilization
52.5%), 4.57 m of signal wire and 400,715 vias, no DRC marker on the main
deck, LVS clean.

Extra DRC rules and density, release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pebble_trk_drc_extra.toml --only drc`` on run s4, with
``-j 6``, ended its density part after 36 minutes:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Density of the layout
   * - M1Fil.h, M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h
     - 11, 12, 12, 10, 7
     - windows under the minimum
   * - M1.j to M5.j
     - 1 each
     - Metal1 26.6%, Metal2 22.8%, Metal3 25.6%, Metal4 29.3%, Metal5 31.6%
       against 35%
   * - AFil.g
     - 1
     - Activ 30.2% against 35%
   * - TM1.c, TM2.c
     - 0
     - TopMetal1 37.8%, TopMetal2 38.3% against 25%

The metal fill of the flow follows the platform's fill rules, whose shapes of
2 by 5 um keep 1.0 um from other metal and 1.2 um from each other, so they
cannot bring the lower metals to 35% between the cells' own wiring. Denser
rules of the project's own, within the kit's filler rules, and an Activ fill
would clear these; neither was made.

Of the extra rules, four of six parts ended with no marker, as did this run's
pass of the main deck. The part with the latch-up rules LU.c and LU.c1 and
the part with 179 front-end rules had not ended over two hours after the start
when the release landed. The well part again marks 1,548 NW.b1 inside the
black boxes of ``u_wbank1`` to ``u_wbank6``; ``check-wells`` on the same
layout with the SRAMs whole finds none.


Release 1.2
-----------

Release 1.2 carries the ingest's data isolation (an RTL change, outputs
unchanged), the named clock gates placed before the scan stitch and locked
before the tree, the project's own metal fill and the frozen pins. The layout
was built in the working tree at commit 1d4e576 (run ``f1``), where the
sign-off with ``--record`` passed and wrote ``runs/signoff.csv``. The pin
table was then taken from that layout (commit 25db8c6), and a clean checkout
of commit 25db8c6 rebuilt the same layout: its final DEF differs from that of
``f1`` only in the signal pins' status, fixed instead of placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - record (``f1``)
     - ``signoff run signoff/pebble_trk.toml --record``
     - SIGNOFF PASS, 29 checks passing; wrote ``runs/signoff.csv``
   * - ``rel12``
     - ``make signoff`` from a clean checkout of commit 25db8c6
     - SIGNOFF PASS, 29 checks passing, ``record`` included; own checks
       11 of 11 pass, with the same figures as on ``f1``; exit status 0
       after 3,147 s
   * - ``release-1.2``
     - ``signoff run signoff/pebble_trk.toml --release`` on the ``rel12`` layout
     - SIGNOFF PASS, 29 checks passing, ``record`` included (the release
       bars); exit status 0 after 1,958 s
   * - extra DRC (``f1``)
     - ``signoff run signoff/pebble_trk_drc_extra.toml --only drc``
     - partial: main deck 0 markers (front and back end); density 1 marker
       (AFil.g); extra rules 0 markers in four of six parts, the latch-up
       part (LU.c, LU.c1) and the part of 179 front-end rules unfinished;
       wells 1,548 NW.b1 inside the banks' black boxes

The last lines of the sign-off in ``rel12``::

   PASS  lvs          11 of 11 items passed, 1877 s
   PASS  drc          3 of 3 items passed, 1963 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pebble_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures: setup slack +0.748 ns and hold slack +0.063 ns, power 51.38 mW
over the full-load tracking window at the typical corner (15.07 mW of it the
clock network), drop 1.14% (13.7 mV, ``VSS``) and 0.97% (11.6 mV, ``VDD``),
38,256 cells after synthesis, 889,704 um2 of placed cells (utilization
52.7%), 4.59 m of signal wire and 406,627 vias, no DRC marker on the main
deck, LVS clean. Mutants over all modules are 27 of 30.

Extra DRC rules and density, release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run on layout ``f1`` (own ``--out``, ``patience = 10`` in its
configuration) ended its density part after 26 minutes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Limit
     - Markers
   * - Activ
     - 30.23%
     - 35% to 55%
     - 1 (AFil.g)
   * - GatPoly
     - 19.63%
     - at least 15%
     - 0
   * - Metal1 to Metal5
     - 40.40%, 38.08%, 36.87%, 42.70%, 47.46%
     - 35% to 60%
     - 0 (58 at release 1.1)
   * - TopMetal1, TopMetal2
     - 37.79%, 38.27%
     - 25% to 70%
     - 0

The project's fill rules (``flow/metal_fill.json``) use shapes of 1 x 1 to
5 x 5 um, 0.5 um from other metal and 1 um from each other, within the kit's
filler rules (at most 5 um, 0.42 um from metal and from other fill). Checked
before they entered the flow, on the release 1.1 layout with the kit's
decks: no marker in the main deck's filler tables, and the back-end rules
marked only off-grid pins inside the kit's SRAM subcells, which the sign-off
reads as black boxes.

Activ is not met. Only 59,700 um2 of the core lies outside every cell, and
Activ fill there with the kit's spacings would add about 0.8 points. Filler
cells with Activ in place of the plain ones would bring the layer to about
33%, and decap cells placed in the gaps before detailed routing to about 39%,
at about 0.1 mW of leakage at the typical corner, which also raises the
quarter-load and idle ratios. These estimates come from the cell counts of a
trial placement and the cells' Activ areas, and were not checked by the deck.
Neither change was made.

Of the extra rules, four of six parts ended with no marker, as did the run's
pass of the main deck. The latch-up part (LU.c, LU.c1) and the part of 179
front-end rules run flat on one thread each. On the ``f1`` layout they had
not ended 2 h 15 min after the start, when this record was written, and on
the release 1.1 layout, started again at 10:29 with ``patience = 10``, they
had each used about 3 h 50 min of one core after 4 h 25 min without ending.
Both runs were stopped when the release landed, so these two parts stay
unchecked. The well part again marks 1,548 NW.b1 inside the black boxes of
``u_wbank1`` to ``u_wbank6``, where the SRAMs' own wells are not drawn;
``check-wells`` on the flow's GDS with the SRAMs whole found none on release
1.1.

Release 1.3
-----------

Release 1.3 adds 1.5 nF of decoupling cells to the rows' gaps before detailed
routing, and fills the rest with the widest fillers first, so that Activ meets
the kit's density (Activ density record). The layout was built in the working
tree at commit 7c0a962 (run ``g2``), where the sign-off with ``--record``
passed and wrote ``runs/signoff.csv`` (commit 4f36cce). The commits after it
mend the ECO stage and the hand-off netlist for the decoupling cells, tighten
the power check and correct documents; none of them changes the layout. A
clean checkout of commit 1b77a0b rebuilt the same final DEF as run ``g2``, byte
for byte, and so did a clean checkout of commit 4f36cce, whose run was
stopped in its sign-off (23 checks had passed, none had failed) once the later commits were in.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - record (``g2``)
     - ``signoff run signoff/pebble_trk.toml --record``
     - SIGNOFF PASS, 29 checks passing (``record`` is not judged in a run
       that writes it); wrote ``runs/signoff.csv``
   * - ``rel13b``
     - ``make signoff`` from a clean checkout of commit 1b77a0b
     - SIGNOFF PASS, 29 checks passing, ``record`` included; own checks
       11 of 11 pass, with the same figures as on ``g2``; exit status 0
       after 2,614 s
   * - ``head14``
     - ``make signoff`` from a clean checkout of commit 1783b1f, whose later
       commits change only the ECO stage, ``tools/`` and documents
     - SIGNOFF PASS, 29 checks passing, ``record`` included; the same final
       DEF as ``g2``, byte for byte; own checks 11 of 11 pass with the same
       figures (quarter load 38.0%, idle 4.5%); exit status 0 after 2,469 s
   * - ``release-1.3``
     - ``signoff run signoff/pebble_trk.toml --release`` on the ``rel13b`` layout
     - SIGNOFF PASS, 29 checks passing, ``record`` included (the release
       bars); exit status 0 after 1,410 s
   * - extra DRC (``g2``)
     - ``signoff run signoff/pebble_trk_drc_extra.toml --only drc``
     - PASS, ``drc`` 3 of 3 items with 862 rules and density, 0 markers
       outside the SRAM macros, 4,147 s

The last lines of the ``release-1.3`` run::

   PASS  drc          3 of 3 items passed, 1373 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pebble_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The ``lock`` check, run alone in the working tree (``--only lock``), passes 2
of 2 items.

Its figures: setup slack +0.748 ns and hold slack +0.063 ns (those of release
1.2), power 51.42 mW over the full-load tracking window at the typical corner
(15.07 mW of it the clock network, 0.047 mW leakage), drop 1.14% (13.7 mV,
``VSS``) and 1.00% (12.0 mV, ``VDD``), 38,256 cells after synthesis, 889,700
um2 of placed cells (the decoupling cells, like the fillers, are not counted),
4.59 m of signal wire and 406,606 vias, no DRC marker on the main deck, LVS
clean. Mutants over all modules are 27 of 30.

Extra DRC rules and density, release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run on layout ``g2`` (own ``--out``, ``patience = 10``) ended every part
in 69 minutes:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Time (s)
     - Markers
   * - Main deck, front end and back end
     - 590
     - 710 and 804
     - 0
   * - Density
     - every layer
     - 1,277
     - 0
   * - Extra rules, front end and devices (NW, Act, Gat, pSD, seal ring,
       pads, resistors, MIM and the rest)
     - 179
     - 3,744
     - 0
   * - Extra rules, LU.a; LU.d and LU.d1; M1.c, M1.c1 and M1.d
     - one to three each
     - 733, 1,285, 1,389
     - 0
   * - Extra rules, latch-up LU.c and LU.c1
     - 2
     - 2,231
     - 0
   * - Extra rules, back end
     - 88
     - 882
     - 0
   * - Wells (NW, NBL)
     - the tables ``nwell`` and ``nbulay``
     - 399
     - 1,548 NW.b1, all inside the black boxes of ``u_wbank1`` to
       ``u_wbank6``, not counted by the check

Density by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Limit
   * - Activ
     - 35.20%
     - 35% to 55%
   * - GatPoly
     - 25.42%
     - at least 15%
   * - Metal1 to Metal5
     - 40.79%, 38.08%, 36.87%, 42.70%, 47.46%
     - 35% to 60%
   * - TopMetal1, TopMetal2
     - 37.79%, 38.27%
     - 25% to 70%

On the release 1.1 and 1.2 layouts the front-end and latch-up parts had not
ended after 4 h 25 min and 2 h 15 min, when they were stopped. Here they took
62 and 37 minutes. The two layouts differ only in the rows' gaps: 445,706
``sg13g2_fill_2`` and 15,239 ``sg13g2_fill_1`` gave way to 103,191 fillers of
one to eight sites and 44,276 decoupling cells. The decks run flat on one
thread, and their time follows the instances and shapes of the whole die,
fillers included; that this alone made the difference is inferred from the
two runs, not measured part by part.

A windowed run of the kit's maximal deck (overlapping windows of the GDS, run
side by side, each keeping the markers of its own part) was prepared to stand
in for the two parts. A planted 0.1 um Activ square gave exactly one marker
(Act.d) in its window. It was not needed once the sign-off's run ended, and
was not added to the project.

Release 1.4
-----------

Release 1.4 is the layout of commit 46b1d16 (run ``r14``): the bank pair
gates and the isolation of the ingest control's reads in the RTL, synthesis
priced by the quarter-load run's activity, the ring's tree rebuilt alone, and
the hold and capacitance repairs after global routing (Power record and Timing
closure record, Release 1.4). It was built in the working tree, where the
sign-off with ``--record`` passed and wrote ``runs/signoff.csv`` (commit
7cb9df5). The commits after it change documents, ``tools/README.rst``, the
README and the sign-off's time-outs (``patience``), none of them the layout.
Clean checkouts of commits daad787 and d22ad8c were built with ``make
signoff`` (runs ``rel14`` and ``rel14b``). Their ``record`` checks compare
every recorded figure of run ``r14`` and pass 23 of 23, with the same setup
slack (+0.513 ns), hold slack (+0.092 ns) and power (47.25 mW). The final DEF
of run ``r14`` was not kept, so it is compared with them by its figures, not
byte for byte. The final DEFs of runs ``rel14`` and ``rel14b`` are equal,
byte for byte (SHA-256
``dbec36576e73a0e321f6a472d509430d9938928ec87fdbf9678239fa826acf2b``).

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - record (``r14``)
     - ``signoff run signoff/pebble_trk.toml --record``
     - SIGNOFF PASS, 29 checks passing (``record`` is not judged in a run
       that writes it); wrote ``runs/signoff.csv``
   * - ``rel14``
     - ``make signoff`` from a clean checkout of commit daad787
     - SIGNOFF PASS, 29 checks passing, ``goals`` 7 of 7 and ``record`` 23
       of 23 included; own checks 11 of 11 pass, with the figures of run
       ``r14`` (quarter load 8.237 mW and 36.58%, full load 22.519 mW, idle
       0.930 mW; ``clk`` 1,205 buffers, 10 to 17 stages; ``ring_clk`` 35
       buffers); exit status 0 after 2,432 s
   * - ``release-1.4a``
     - ``signoff run signoff/pebble_trk.toml --release`` on the ``rel14``
       layout, with the extra DRC run beside it
     - SIGNOFF FAIL, 28 checks passing; ``mutants`` 25 of 30 over all
       modules against 26: the proof that mutant 0 changes no output was
       undecided when its time ran out, so it counted as a survivor (below);
       exit status 1 after 1,749 s
   * - ``release-1.4b``
     - the same command again, with nothing beside it
     - SIGNOFF FAIL, the same 28 checks passing and the same miss; exit
       status 1 after 1,358 s
   * - extra DRC (``rel14``)
     - ``signoff run signoff/pebble_trk_drc_extra.toml --only drc``
     - PASS, ``drc`` 3 of 3 items with 862 rules and density, 0 markers
       outside the SRAM macros, 3,984 s
   * - lock
     - ``signoff run signoff/pebble_trk.toml --only lock`` in the working
       tree
     - 3 of 3 items pass: the limits and the held testbench are those of the
       locked folder
   * - ``rel14b``
     - ``make signoff`` from a clean checkout of commit d22ad8c
     - SIGNOFF PASS, 29 checks passing, ``goals`` 7 of 7 and ``record`` 23
       of 23 included; own checks 11 of 11 pass with the figures of ``rel14``;
       exit status 0 after 2,143 s
   * - ``release-1.4``
     - ``signoff run signoff/pebble_trk.toml --release`` on the ``rel14b``
       layout, with nothing beside it
     - SIGNOFF PASS, 29 checks passing, ``goals`` 7 of 7 and ``record`` 23
       of 23 included (the release bars); mutants 26 of 30 over all modules
       and 19 of 20 in control logic; exit status 0 after 1,417 s

The clean checkouts have no locked folder beside them, so their ``lock``
check prints N/A; the run in the working tree above compares them.

The last lines of the ``release-1.4`` run::

   PASS  drc          3 of 3 items passed, 1383 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pebble_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Mutant 0 in the release runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off draws the same 30 mutants over all modules in every run of this
RTL. Mutant 0 holds ``pass <= cur_last_pass`` at 1 where the window unit
loads its operand-row selection (``u_window.select_load``); the extra loads
fall in passes whose lane results are discarded (Mutants record), no bench
run catches it, and the command replaces a mutant that a proof shows to
change no output. In the whole runs without ``--release`` (``r14``,
``rel14``) that proof ended, and the mutant was replaced: 26 of 30 caught.
In both release runs it ended with an empty log, and the mutant stood as a
survivor: 25 of 30. The first release run shared the cores with the extra
DRC run; the second ran alone and missed the same way. This record first read
the miss as the proof running out of its wall-clock time at ``patience = 3``
and raised ``patience`` to 10 (commit d22ad8c). That reading was wrong. The
command line beside the proof's log holds a processor-time limit of 20 s,
which ``patience`` does not change, and the proof needs 15 to 24 s of
processor time on this machine even with nothing beside it (Mutants record,
Mutant 0's proof). The ``release-1.4`` run that followed passed because its
proof happened to end inside the limit, not because of the longer time-outs,
and ``patience`` is back at 3.

The bar of 26 of 30 is met with no mutant to spare, and in the release runs
it rests on that one proof. The four other survivors change no port output
under legal stimulus (Mutants record), so no new test was found for them.

Extra DRC rules and density, release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run on the ``rel14`` layout (own ``--out``, ``patience = 10``) ended every
part in 66 minutes; the first release run shared its cores for the last 30.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s)
     - Markers
   * - Main deck, front end and back end
     - 749 and 791
     - 0
   * - Density
     - 1,189
     - 0
   * - Extra rules, six parts
     - 680 to 3,607
     - 0
   * - Wells (NW, NBL)
     - 558
     - 1,548 NW.b1, 258 in each of the black boxes of ``u_wbank1`` to
       ``u_wbank6`` as on release 1.3, not counted by the check

Density by layer: Activ 35.15% (35% to 55%), GatPoly 25.54% (at least 15%),
Metal1 to Metal5 40.88%, 39.01%, 38.04%, 43.05% and 47.17% (35% to 60%),
TopMetal1 and TopMetal2 37.79% and 38.27% (25% to 70%).

Release 1.5
-----------

Release 1.5 is the ECO of ``runs/release15_eco.rst`` on the release 1.4
layout, signed off with ``signoff/pebble_trk_eco.toml``, which includes the
locked limits of ``pebble_trk_eco`` and adds the release 1.5 goals and the
``[frozen]`` table. Release 1.4 is still built and signed off with its own
configuration by the same ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - ``eco-w1``
     - ``signoff run signoff/pebble_trk_eco.toml`` in the working tree at
       315cfee, with the own checks beside it
     - SIGNOFF FAIL, 29 checks passing; ``frozen`` failed on the removed tie
       cell, which the table did not yet list, and ``record`` had no rows;
       mutants 26 of 30 (mutants 0 and 11 proved to change no output);
       1,600 s
   * - ``eco-ff``
     - ``--only frozen,faults`` at 58bf42e
     - both pass: the tie cell listed under ``except`` with its reason, and
       the three record-field faults each fail the bench
   * - ``eco-w2``
     - ``signoff run signoff/pebble_trk_eco.toml --record`` at 738697b, with
       the own checks and the extra DRC run beside it
     - SIGNOFF FAIL, 30 checks passing; ``mutants`` 25 of 30 over all
       modules: mutant 0's proof logs stayed empty and it counted as a
       survivor; wrote the 21 figures of ``pebble_trk_eco`` into
       ``runs/signoff.csv``; 1,897 s
   * - ``eco-drc`` (the ``eco-w2`` layout)
     - ``signoff run signoff/pebble_trk_eco_drc_extra.toml --only drc``,
       with ``eco-w2``, the own checks and later ``rel15`` beside it
     - PASS, ``drc`` 3 of 3 items with 862 rules and density, 0 markers
       outside the SRAM macros; 1,548 NW.b1 markers inside the black boxes
       of ``u_wbank1`` to ``u_wbank6`` as before, not counted; Activ 35.16%,
       GatPoly 25.54%, Metal1 to Metal5 40.88%, 39.01%, 38.03%, 43.01% and
       47.10%, TopMetal1 and TopMetal2 37.79% and 38.27%; 5,745 s
   * - CI (working tree clone at 14d336b, with the extra DRC run beside it)
     - ``.ci/run``
     - 5 of 6 steps: the release 1.4 bench step failed on mutants at 25 of
       30, mutant 0 again unproved; the release 1.5 bench in the same step
       did not run; 372 s
   * - ``rel15``
     - ``make signoff`` from a clean checkout of commit cbb46b9, with the
       end of ``eco-drc`` beside its first minutes
     - release 1.4's final DEF equal to the released one; ``pebble_trk``:
       SIGNOFF FAIL, 28 checks passing, ``mutants`` 25 of 30; its own checks
       12 of 12; ``pebble_trk_eco``: SIGNOFF FAIL, 30 checks passing
       (``frozen``, ``faults`` 3 of 3, ``goals`` 7 of 7 and ``record`` 23 of
       23 included), ``mutants`` 25 of 30; its own checks 12 of 12; the ECO's
       final DEF equal to the working tree's (SHA-256 ``648dd7c3...``); exit
       status 2 after 5,530 s
   * - mutant trace (``rel15``, updated to efa7ff7)
     - ``make check-mutant-trace`` with ``CHECKS_STAGE=final`` and ``eco``,
       and its bad input
     - 948,659 and 978,432 samples equal, 0 failures; the bad input fails 3
       of 12 runs
   * - ``release-1.5``
     - ``signoff run signoff/pebble_trk_eco.toml --release`` on the ``rel15``
       layout, updated to efa7ff7 (the pending rows and the stand-in
       check), with nothing else beside it
     - SIGNOFF FAIL, 30 checks passing (``frozen``, ``faults``, ``goals``
       7 of 7 and ``record`` 23 of 23 included); ``mutants`` 25 of 30, open
       under its ``tool:`` row, which a release run does not allow; exit
       status 1 after 1,898 s
   * - ``eco-w3``
     - ``signoff run signoff/pebble_trk_eco.toml`` in the working tree at
       3db28bd (``edges`` with the displacement of 64), with the timed
       repeats of mutant 0's proof beside it
     - SIGNOFF OPEN, 31 checks passing (``bench`` 16 of 16, ``faults`` 3 of
       3, ``frozen``, ``goals`` 7 of 7, ``record`` 23 of 23 included);
       ``mutants`` 25 of 30, open under its ``tool:`` row: the proof of
       mutant 0 was stopped at its processor limit; exit status 0 after
       2,024 s
   * - ``release-1.4c``
     - ``signoff run signoff/pebble_trk.toml --release -j 8`` in the working
       tree at db150d0 on release 1.4's layout (final DEF equal to the
       released one), with nothing else on the machine
     - SIGNOFF FAIL, 29 checks passing (``goals`` 7 of 7, ``record`` 23 of
       23); ``mutants`` 25 of 30: mutant 0's proof was stopped at its
       processor limit after 3.4 s of progress in its log; exit status 1
       after 1,796 s
   * - ``release-1.5b``
     - ``signoff run signoff/pebble_trk_eco.toml --release -j 8`` in the
       working tree at db150d0 on the ECO layout (final DEF equal to that of
       ``rel15``, SHA-256 ``648dd7c3...``), right after ``release-1.4c``,
       with nothing else on the machine
     - SIGNOFF PASS, 32 checks passing (``frozen``, ``faults`` 3 of 3,
       ``goals`` 7 of 7, ``record`` 23 of 23, ``mutants`` 26 of 30 and 19 of
       20 included): mutant 0's proof ended in 9.5 s and the mutant was
       replaced; exit status 0 after 1,595 s

Mutant 0 again
~~~~~~~~~~~~~~

The patched RTL draws the same 30 mutants over all modules as release 1.4's,
and the same four survivors besides mutant 0 (Mutants record). Mutant 0 is
proved to change no output in some runs and not in others: proved in
``eco-w1``, not in ``eco-w2`` and not in the CI clone above, both of which
shared the machine with the extra DRC run. In the runs that missed, the
proof steps' logs for mutant 0 are empty, while every other mutant's proof
ended with a verdict. The bar of 26 of 30 is met only when that proof ends,
and none of the other survivors can be caught at the ports (Mutants record),
so no test was added. The ``rel15`` release run, with nothing else beside it,
missed the same way. This record first took that as a sign that the load was
not the cause. The measurements since show that the proof runs under a
processor-time limit of 20 s and needs 15 to 24 s of it with nothing else on
the machine, and more beside a loaded one, so it misses in about a third of
quiet runs and in most loaded ones (Mutants record, Mutant 0's proof).

Because no change of the design or the tests can mend it, the mutant bar of
both configurations is listed in ``signoff/pending`` with a ``tool:`` reason
(commit 5b32910), and ``make check-mutant-trace`` stands in for the proof
(Mutants record, Release 1.5). With the rows in place a run in which the
proof fails ends SIGNOFF OPEN, and a ``--release`` run fails, since nothing
may be open there.

Release runs after the proof's cause was measured
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 0's proof runs under a processor-time limit of 20 s and needs 15 to 24
s of processor time with nothing else on the machine (Mutants record,
Mutant 0's proof), so it ends inside its limit in about two quiet runs of
three, and no core count makes that certain. The two release runs were
therefore made one after the other with nothing else on the machine, at
``-j 8``, which keeps the sign-off's own jobs beside the proof to about half
of the cores (load average about 8 during the proof of ``release-1.4c``) and still ends a
run within half an hour. Every such run is in the table above, with its
proof's outcome: the proof was stopped in ``release-1.4c`` and ended in
``release-1.5b``.

``release-1.5b`` signs release 1.5 off: ``SIGNOFF PASS`` with the release bars
on the ECO layout, every check passing and nothing open. Its last lines::

   PASS  mutants      2 of 2 items passed, 1325 s
           note: nothing fails under the pending row pebble_trk_eco:mutants:all in signoff 1.6d: remove the row if its fault is mended
   PASS  faults       3 of 3 items passed, 58 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pebble_trk_eco: 32 passed; not applicable: rebuilt, levels

The ``tool:`` row stays, because the next run may miss the same proof for the
same cause. Release 1.4 keeps its own release run (``release-1.4``, above);
``release-1.4c`` repeats it with the same result on every check but the
mutant bar.


Release 2.0
-----------

Release 2.0 is a new implementation of the whole flow from the RTL with
release 1.5's change rolled in, with spare cells, signed off with
``signoff/pebble_trk.toml`` and its release 2.0 goals (Release 2.0 record).
Its layout is the ECO round's output on the routed database; the working
tree's sign-off of it (``r20-w4``, with ``--record``) wrote the figures that
the ``record`` check compares. Two clean checkouts were built with ``make
signoff``; both rebuilt the final DEF of ``r20-w4`` byte for byte (SHA-256
``13aacd12c7da9366cf345e89...``). The commits between them add own checks,
records and a row of the project's own in ``signoff/pending``; none changes
the flow or its inputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - ``rel20c``
     - ``make signoff`` from a clean checkout of commit 2ae288e, with the
       extra DRC run ``drc-extra20eco`` beside it
     - SIGNOFF PASS, 30 checks passing (``goals`` 7 of 7, ``faults`` 3 of 3,
       ``record`` 23 of 23, ``mutants`` 26 of 30 with mutant 0 proved); own
       checks 14 of 14; exit status 0 after 3,071 s
   * - ``rel20d``
     - ``make signoff`` from a clean checkout of commit aec578e, with the
       last 18 minutes of ``drc-extra20eco`` beside its first part
     - SIGNOFF OPEN, 29 checks passing; ``mutants`` 25 of 30, open under
       its ``tool:`` row alone: mutant 0's proof was stopped at its
       processor limit; own checks 14 of 14 (the floorplan check with the
       used-spare and tie-net lines); exit status 0 after 2,535 s
   * - ``release-2.0``
     - ``signoff run signoff/pebble_trk.toml --release -j 8 -D
       flow=build/flow_rel20d`` in the working tree at 9dc61dd (records
       only since aec578e), on the ``rel20d`` build's layout, with nothing
       else on the machine
     - SIGNOFF PASS, 31 checks passing (``lock``, ``goals`` 7 of 7,
       ``faults`` 3 of 3, ``record`` 23 of 23, ``mutants`` 26 of 30 and 19
       of 20 included): mutant 0's proof ended and the mutant was replaced;
       exit status 0 after 1,723 s

``release-2.0`` signs release 2.0 off. The working tree's run compares the
limits and the locked design description with the locked folder
(``lock``), which the clean checkouts cannot, and reads the layout that
``rel20d`` built from its clean checkout. The row of the project's own for
the global-route overflow (``flow:global_route_overflow``) names no check of
the sign-off, so the release bars leave it to the README and the record. Its
figures equal ``r20-w4``'s: setup slack +0.665 ns (slow, ``func`` and
``mbist``), hold slack +0.075 ns (fast), power 46.65 mW, drop 1.16%,
utilization 52.41%. The last lines::

   PASS  mutants      2 of 2 items passed, 1430 s
           note: nothing fails under the pending row pebble_trk:mutants:all in signoff 1.6d: remove the row if its fault is mended
   PASS  drc          3 of 3 items passed, 1629 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 58 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pebble_trk: 31 passed; not applicable: frozen, rebuilt, levels

The ``tool:`` row for the mutant bar stays, because the next run may miss
the same proof for the same cause, as ``rel20d`` did.

Release 2.1
-----------

Release 2.1 mends three faults of release 2.0's RTL and is a new layout of
the whole flow on the same outline (Release 2.1 record), signed off with
``signoff/pebble_trk.toml`` and release 2.0's goals. Its layout is run ``p8``
after the ECO round. The first layout, ``n6``, passed the sign-off but missed
the project's own targets for the utilization and the latest ``clk``
insertion, and the runs on it are kept below. The working tree's sign-off of
``p8`` (``r21-w3``, with ``--record``) wrote the figures that the ``record``
check compares.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - ``rel21d``
     - ``make signoff`` from a clean checkout of commit 768812d
     - the final DEF of ``r21-w3`` byte for byte (SHA-256
       ``5294c28a80bf0a4d...``); SIGNOFF PASS, 30 checks passing (``goals`` 7
       of 7, ``faults`` 3 of 3, ``record`` 23 of 23, ``mutants`` 26 of 30 and
       20 of 20 with mutant 0 proved); own checks 14 of 14; exit status 0 after
       1,567 s
   * - ``release-2.1b``
     - ``signoff run signoff/pebble_trk.toml --release -j 8 -D
       flow=build/flow_rel21d`` in the working tree at 79c31c5 (records only
       since 768812d), on the ``rel21d`` build's layout, with nothing else on
       the machine
     - SIGNOFF PASS, 31 checks passing (``lock``, ``goals`` 7 of 7,
       ``faults`` 3 of 3, ``record`` 23 of 23, ``mutants`` 26 of 30 and 20
       of 20 included): mutant 0's proof ended and the mutant was replaced;
       exit status 0 after 989 s

``release-2.1b`` signs release 2.1 off, and ``rel21d``'s own checks pass on
the same layout. The working tree's run compares the limits and the locked
design description with the locked folder (``lock``), which the clean
checkouts cannot, and reads the layout that ``rel21d`` built from its clean
checkout. The row of the project's own for the global-route overflow names no
check of the sign-off, so the release bars leave it to the README and the
record. Its figures equal ``r21-w3``'s: setup slack +0.428 ns (slow, ``func``
and ``mbist``), hold slack +0.077 ns (fast), power 47.09 mW, drop 1.18%,
utilization 53.87%. The last lines::

   PASS  mutants      2 of 2 items passed, 925 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 39 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pebble_trk: 31 passed; not applicable: frozen, rebuilt, levels

The ``tool:`` row for the mutant bar stays, because a loaded run can miss the
same proof for the same cause.

The runs on layout ``n6``, superseded by ``p8``:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - ``rel21b``
     - ``make ci`` then ``make signoff`` from a clean checkout of commit
       dcf9944, with the extra DRC run ``drc-extra21`` beside it
     - CI 7 of 7 steps in 296 s; the final DEF of ``r21-w2`` byte for byte
       (SHA-256 ``efc6b0663a36ec15...``); SIGNOFF OPEN, 29 checks passing
       (``goals`` 7 of 7, ``record`` 23 of 23); ``mutants`` 25 of 30 on a
       survivor that the cases of commit 96abd46 catch; own checks 12 of 14
   * - ``rel21c``
     - ``make signoff`` from a clean checkout of commit 94c8295, with the
       last minutes of ``drc-extra21`` beside it
     - the same final DEF; SIGNOFF PASS, 30 checks passing (``goals`` 7 of
       7, ``faults`` 3 of 3, ``record`` 23 of 23, ``mutants`` 26 of 30 and
       20 of 20 with mutant 0 proved); own checks 12 of 14 (utilization and
       the latest ``clk`` insertion); exit status 2 after 1,558 s
   * - ``release-2.1``
     - ``signoff run signoff/pebble_trk.toml --release -j 8 -D
       flow=build/flow_rel21c`` in the working tree at 049d61a (records only
       since 94c8295), on the ``rel21c`` build's layout, with nothing else on
       the machine
     - SIGNOFF PASS, 31 checks passing (``lock``, ``goals`` 7 of 7,
       ``faults`` 3 of 3, ``record`` 23 of 23, ``mutants`` 26 of 30 and 20
       of 20 included): mutant 0's proof ended and the mutant was replaced;
       exit status 0 after 1,168 s

``release-2.1`` ended SIGNOFF PASS on ``n6``, but the release bars do not read
the project's own checks, and on that layout these missed the utilization
(54.58%) and the latest ``clk`` insertion (3.377 ns), so ``n6`` was not
signed off.
