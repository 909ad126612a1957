Release 2.1: three RTL faults of release 2.0 mended
===================================================

Release 2.1 mends three faults that were found in the RTL of release 2.0
(commit a8044d1) and lays the block out again on the same outline, frozen
pins, grid, clock plan, modes and constraints. Release 2.1 is signed off: the
release run ``release-2.1`` ended SIGNOFF PASS with 31 checks on the layout
that a clean checkout of commit 94c8295 built with ``make signoff``
(``runs/signoff_release.rst``, Release 2.1). The project's own checks pass 12
of 14 on it. What is still open is listed at the end.

The faults
----------

Each fault was run on release 2.0's RTL with a case of the project's own
testbench that fails there and passes on release 2.1's (``runs dup`` and
``framing``, and ``make bench-lanes16``; ``doc/verification.rst``, Runs).

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - One label reported under two slots in every frame
     - The duplicate set held only the 16 most recent matches of the frame, so
       two tracks on one label with 16 or more matches between their slots
       were never compared. A track that misses one frame while its label is
       listed as a candidate makes such a pair.
     - Every earlier non-duplicate match of the frame is compared
       (specification, Duplicate suppression): a match history beside the
       16-entry set, scanned against the next region's 45 offsets. The model
       keeps every match of the frame.
   * - An early word in the last Busy cycle arms the parser
     - ``trk_ingest`` let the idle run from before the word cancel the hunt
       that the word itself asks for.
     - ``done_hunt = early_word || (early_seen && !(idle_full || idle_end))``
   * - At 15 and 16 lanes a frame with no live slot starts its candidates 24
       edges early
     - The region phase starts at 5 when ``P`` is 24, below the phase 7 at which
       the candidate phase starts.
     - The predictor waits for a region boundary since the frame started.

On release 2.0's RTL the bench failed ``dup`` (``record 205 is
eaf4801505008000 at edge 36492, expected ee10501505008045 at edge 36540``),
``framing`` (``ring read 240a050220110400, expected 240a040220110400``: one
malformed frame too many) and ``random`` (the corrected model retires a
duplicate there too), and ``make bench-lanes16`` failed ``framing`` (``ring
read 240704041e110400, expected 240904021e110400``: both early headers
taken). On release 2.1's RTL all twelve runs pass at 8 and at 16 lanes, and
``full_load`` and ``dup`` pass at 12 and 15 lanes in the simulator with every
RTL assertion on.

The match history
-----------------

A match leaves the 16-entry set after 16 newer ones, and a frame has at most 63
matches before its last decision, so only the first 47 can be needed outside
the set. The history holds those 47 (one bank at 8 lanes, read at one address
a cycle). When the predictor has a region's prediction ready, during the
region before it, the scan marks each of the region's 45 offsets that lies
within the distances of a held match, and the decision reads the mark of the
best offset beside the set's compare. At most two matches are made between
the prediction and the decision, so the scan leaves out the 14 newest, which
the set still holds. Three assertions in the RTL hold the schedule: no scan
still running at the next prediction, no region decided on another region's
marks, and every match outside the set scanned. Each was seen to fail on a
bad copy of the RTL in the simulator (too few banks at 16 lanes, the scan
leaving out 15 matches, the marks' register chosen by the wrong sequence
bit).

The sign-off's mutant draw on the first layout (run ``n1``) left one mutant
in the history's write (one entry never written) that the bench did not
catch, because only entries 0 and about 15 were ever the only partner of a
duplicate. ``dup`` now grows tables of 32, 48, 56, 62 and 63 tracks on flat
bands and makes each of the 47 entries in turn the only partner of a
duplicate, at least 16 matches back. A copy of release 2.1's RTL with entry
4, 44 or 46 left unwritten fails ``dup`` in the simulator with unwritten
registers read as zero (``BENCH FAIL unexpected record fd2bc0151c000040`` for
entry 46) and passes ``dup``'s cases of commit 94f1490; copies of the first
RTL with entry 0, 4, 5, 44 or 45 left unwritten failed the same way. The
draw of the later runs left only the four survivors of earlier releases.

Layout trials
-------------

Each trial is a whole flow run to the ECO round, then the whole sign-off and
the own checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Power (mW)
     - Setup, hold (ns)
     - Utilization
     - Own checks
   * - ``n1``
     - history of 62 entries in two banks, four marks gathered in place
     - 48.45
     - +0.481, +0.067
     - 55.54%
     - spare reach 216.2 um; ``clk`` insertion 3.38 ns and ``ring_clk`` 1.13 ns
       over the derived figures
   * - ``n2``
     - 47 entries in one bank, the scan leaves out the 14 newest, marks loaded
       at the scan's end; 47 spare clusters
     - 47.30
     - +0.437, +0.065
     - 54.86%
     - spare reach 202.7 um; ``ring_clk`` 42 buffers
   * - ``n3``
     - two marks by the sequence number's parity, the scan reads the
       predictor's descriptor; 49 spare clusters
     - 47.71
     - +0.464, +0.077
     - 54.69%
     - utilization alone
   * - ``n4``
     - the mark register on a named clock gate of its own
     - 48.57
     - +0.664, +0.051
     - 54.84%
     - utilization; ``ring_clk`` 3 stages
   * - ``n5``
     - ``n3`` with the history read that cannot pass the end
     - 48.90
     - +0.315, +0.087
     - not run
     - not run
   * - ``n6``
     - ``n4`` with the same read
     - 47.46
     - +0.496, +0.073
     - 54.58%
     - utilization; latest ``clk`` insertion 3.377 ns

In ``n1`` the duplicate unit drew 1.665 mW over the full-load tracking
window, 1.05 mW of it in the 180 mark flops, which the OR that gathers them
kept off every register gate and so clocked in every tracking cycle. Marks
that are only loaded (``n2`` on) are gated by synthesis, and the unit drew
0.825 mW in ``n3``. The named gate of ``n4`` saved another 0.164 mW in the
unit, but on its placement the repair buffers drew 0.53 mW more and the clock
tree 0.34 mW more, and hold on one scan hop fell to +0.051 ns, so power and
hold missed the release goals, and it was reverted.

The ``n3`` layout then passed the whole sign-off (run ``r21-w1``), but CI's
equivalence step stopped before its proof on the clean checkout's placed
netlist (run ``rel21a``), because the history's read could pass the end of
its 47 entries: the reference writer reported an unknown on the read's output
in the scan (the findings are kept with the equivalence files under
``tools/``). The read past the end only ever fed masked marks, but the project's rule
keeps the reference free of unknowns, so the read now chooses among the
written entries alone. That changed the netlist and so the layout. With the
read mended, the RTL of ``n3`` gave a layout (``n5``) that missed power and
setup (``signoff run --only slack,power``), and the RTL of ``n4`` one
(``n6``) that met every goal; ``n6`` is the release's layout, with the named
gate.

The layout-to-layout spread of 1.6 mW across these trials comes mostly from
the repair buffers and the clock tree, not from the duplicate unit, and it
is wider than release 2.1's margin to the power goal. The largest single part is
still the operand rows' repair trees, 4.09 mW of the 8.44 mW of repair
buffers in the tracking window (``scripts/repair_power.py``).

Sign-off
--------

The whole sign-off on the ``n6`` layout in the working tree at commit dcf9944
(run ``r21-w2``, with ``--record``) met every goal and left the mutant bar
open on a survivor in the marks' zero constant (below); the release run is in
``runs/signoff_release.rst`` (Release 2.1). The ``n3`` layout's run
(``r21-w1``) is superseded with its RTL.

.. list-table:: Sign-off figures, release 2.0 (run ``r20-w4``) against release 2.1 (run ``r21-w2``)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
     - Goal
   * - Setup slack, slow corner, ``func`` and ``mbist``
     - +0.665 ns
     - +0.496 ns
     - at least +0.365 ns
   * - Hold slack, fast corner
     - +0.075 ns
     - +0.073 ns
     - at least +0.063 ns
   * - Power, full-load tracking window
     - 46.65 mW
     - 47.46 mW (clock 10.53 mW)
     - at most 47.72 mW
   * - Drop, worst rail
     - 1.16%
     - 1.18% (14.2 mV, ``VDD``; ``VSS`` 1.12%)
     - at most 1.6%
   * - Cells after synthesis (sign-off ``size``)
     - 37,592
     - 39,841
     - at most 62,000
   * - Utilization, cells and macros over the core
     - 52.4% (52.2% without the spares)
     - 54.6% (54.3% without the spares)
     - 52%, within 2.5 points

The mutant draw of ``r21-w2`` left a fifth survivor, 25 of 30 against the bar
of 26::

   note: survivor 27 (all): rtl/trk_dedup.sv:296: bit 31 of a constant inverted in 'scan_first ? '0 : scan_marks', in the logic of u_dedup.near_offsets (Yosys's $mux, pin B, bit 31 of 45)

A region whose scan reads no entry loads its marks with that constant, and no
bench region with an empty scan had its confirmed match at offset 31. ``dup``
now also grows 62 textured tracks that take planned offsets frame by frame,
so that every one of the 45 offsets is a region's confirmed match both with
an empty scan and after 17 or more matches. Copies of the RTL with bit 31 or
bit 7 of the constant inverted, or bit 31 forced in the gathering register,
fail ``dup`` (``BENCH FAIL record 743 (355dc0261f3fc021) missing at edge
205262`` for bit 31: slot 13 at offset 31) and pass ``dup``'s cases before
the change. With the new cases the draw leaves the four survivors of earlier
releases, 26 of 30 and 20 of 20 (run ``mut21``: ``signoff run --only
lock,design,bench,coverage,mutants``).

The project's own checks on the same layout (run ``checks-r21b``) pass 12 of
14: quarter load 8.349 mW of standard cells and 36.80% of full load, full
load 22.688 mW, idle 1.059 mW, ``ring_clk`` tree 34 buffers in 4 to 5
stages, ``clk`` tree 1,384 buffers in 10 to 17 stages (1,260 derived), scan
connections 165.1 mm, 98.8% of flops behind clock gates, macro enables at
quarter load 48.4% of full, 13 of 13 MBIST runs on the routed netlist, the
mutant trace 1,244,108 samples equal, and the spares where the plan put
them (largest distance 360.1 um, 95% of the control units' cells within
197.9 um). Two fail::

   MISS clk insertion_max at slow: 3.377 against 2.800 within 20%
   FAIL utilization 54.58% within 2.5 points of 52% (cells 0.9574 mm2 with spares of 0.0095 mm2, macros 1.0328 mm2; 54.32% without spares)

The latest ``clk`` register lies in one register gate's subtree of lane 3 (13
stages); every other unit's latest register lies at 3.01 to 3.26 ns, and
setup and hold meet their goals. The outline is frozen, so the match
history's cells raise the utilization: synthesis gives 702,894 um2 of cells
against release 2.0's 647,916 um2, and the scan flops, clock tree and repair
add the rest. The placed layout that CI checks is within the tolerance
(53.85%). Global routing ends 2 tracks over on 2 gcell edges (release 2.0:
4), and detailed routing is clean.

Extra DRC rules and density
---------------------------

The kit's extra DRC rules and density on the ``n6`` layout (run
``drc-extra21``, ``signoff run signoff/pebble_trk_drc_extra.toml --only drc
--out build/drc_extra21 -j 4``, final DEF SHA-256 ``efc6b0663a36ec15...``,
the same as the clean checkouts') ended PASS after 2,251 s: 862 rules and
every density rule, 0 markers in the front-end, back-end, density and six
extra parts. The wells part's 1,548 ``NW.b1`` markers, which the check does
not count, lie 258 each inside ``u_wbank1`` to ``u_wbank6``, as in every
release. Density by layer: Activ 35.49% against the 35% minimum (release
2.0: 35.19%), GatPoly 25.07%, Metal1 to Metal5 40.77%, 37.85%, 36.17%,
42.40% and 47.26%, TopMetal1 and TopMetal2 37.79% and 38.27%::

   PASS  drc          3 of 3 items passed, 2251 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)

Open items
----------

* Utilization 54.6% against the 52% that set the frozen outline, and the
  latest ``clk`` insertion 0.017 ns over the check's 20%; the own checks
  fail on both (above).
* The power goal is met by 0.26 mW, less than the spread of layouts of the
  same RTL (47.30 to 48.90 mW).
* Global-route overflow of 2 tracks on 2 gcell edges; detailed routing is
  clean. The row of the project's own in ``signoff/pending`` stays.
* Review cases R9-3, R9-4 and the scan shift part of R9-5, on the first fix
  that uses a spare (design review).
