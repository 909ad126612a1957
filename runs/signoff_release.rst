Sign-off of release 1.0
=======================

The release layout comes from a clean checkout of commit 326eddb, built with
``make signoff``: synthesis to GDS in about 8 minutes on 8 cores, the whole
sign-off, then the project's own checks on the final layout (61 minutes in
all). The clone had no ``../shared`` folder beside it, so the ``lock`` check
had nothing to compare and printed N/A; the lock copy in ``signoff/`` was
compared in the working tree, where it passes.

Runs
----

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

Excerpts
--------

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

Extra DRC rules and density
---------------------------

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
