Release 2.1: three RTL faults of release 2.0 mended
===================================================

Release 2.1 mends three faults that were found in the RTL of release 2.0
(commit a8044d1) and lays the block out again on the same outline, frozen
pins, grid, clock plan, modes and constraints. What is still open is listed at
the end.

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

In ``n1`` the duplicate unit drew 1.665 mW over the full-load tracking
window, 1.05 mW of it in the 180 mark flops, which the OR that gathers them
kept off every register gate and so clocked in every tracking cycle. Marks
that are only loaded (``n2`` on) are gated by synthesis, and the unit drew
0.825 mW in ``n3``. The named gate of ``n4`` saved another 0.164 mW in the
unit, but on its placement the repair buffers drew 0.53 mW more and the clock
tree 0.34 mW more, and hold on one scan hop fell to +0.051 ns, so power and
hold missed the release goals; it was reverted. The ``n3`` layout is the
release's: the revert rebuilds it component for component.

The layout-to-layout spread of 1.3 mW across these trials comes mostly from
the repair buffers and the clock tree, not from the duplicate unit, and it
leaves release 2.1 0.014 mW under the power goal. The largest single part is
still the operand rows' repair trees, 4.09 mW of the 8.44 mW of repair
buffers in the tracking window (``scripts/repair_power.py``).

Sign-off
--------

The whole sign-off on the ``n3`` layout, rebuilt from commit 8ba3b28 in the
working tree (run ``r21-w1``, with ``--record``), gave the figures below; the
same as run ``n3``.

.. list-table:: Sign-off figures, release 2.0 (run ``r20-w4``) against release 2.1 (run ``r21-w1``)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
     - Goal
   * - Setup slack, slow corner, ``func`` and ``mbist``
     - +0.665 ns
     - +0.464 ns
     - at least +0.365 ns
   * - Hold slack, fast corner
     - +0.075 ns
     - +0.077 ns
     - at least +0.063 ns
   * - Power, full-load tracking window
     - 46.65 mW
     - 47.71 mW
     - at most 47.72 mW
   * - Drop, worst rail
     - 1.16%
     - 1.13% (13.6 mV, ``VSS``; ``VDD`` 1.12%)
     - at most 1.6%
   * - Cells after synthesis (sign-off ``size``)
     - 37,592
     - 39,802
     - at most 62,000
   * - Utilization, cells and macros over the core
     - 52.4% (52.2% without the spares)
     - 54.7% (54.4% without the spares)
     - 52%, within 2.5 points
   * - Mutants, all modules and control
     - 26 of 30, 19 of 20
     - 26 of 30, 20 of 20
     - 26 of 30, 14 of 20

The sign-off's ``rtl`` check passes with a note that 15 of 27,049 compare
points, the bits of the scan's mark register, rest on 20,000 random cycles
instead of a proof.

The project's own checks on the same layout (run ``checks-r21``) pass 13 of
14: quarter load 8.410 mW of standard cells and 36.84% of full load, full
load 22.827 mW, idle 1.028 mW, ``clk`` tree 1,507 buffers in 9 to 18 stages
(2.22 to 3.26 ns at slow, 1,270 derived), ``ring_clk`` 31 buffers in 4 to 5
stages (30 of 30 targets), scan connections 168.0 mm, 98.8% of flops behind
clock gates, macro enables at quarter load 48.4% of full, 13 of 13 MBIST runs
on the routed netlist, the mutant trace 1,244,108 samples equal, and the
spares where the plan put them (largest distance 331.1 um, 95% of the
control units' cells within 167.0 um). ``check-spares`` fails on
utilization::

   FAIL utilization 54.69% within 2.5 points of 52% (cells 0.9614 mm2 with spares of 0.0095 mm2, macros 1.0328 mm2; 54.43% without spares)

The outline is frozen, so the match history's cells raise the utilization:
synthesis gives 702,365 um2 of cells against release 2.0's 647,916 um2, and
the scan flops, clock tree and repair add the rest. The placed layout that CI
checks is within the tolerance (53.75%). Global routing ends 1 track over on 1
gcell edge (release 2.0: 4 tracks), and detailed routing is clean.

Open items
----------

* Utilization 54.7% against the 52% that set the frozen outline; the own
  check fails on it (above).
* The power goal is met by 0.014 mW, within the spread of layouts of the same
  RTL.
* Global-route overflow of 1 track on 1 gcell edge; detailed routing is
  clean. The row of the project's own in ``signoff/pending`` stays.
* The ``rtl`` check's 15 compare points that rest on random cycles (above).
* Review cases R9-3, R9-4 and the scan shift part of R9-5, on the first fix
  that uses a spare (design review).
