Release 2.1: three RTL faults of release 2.0 mended
===================================================

Release 2.1 mends three faults that were found in the RTL of release 2.0
(commit a8044d1) and lays the block out again on the same outline, frozen
pins, grid, clock plan, modes and constraints. Release 2.1 is signed off on
layout ``p8``: a clean checkout of commit 768812d built it with ``make
signoff``, whose whole sign-off ended SIGNOFF PASS and whose own checks passed
14 of 14 (run ``rel21d``), and the release run ``release-2.1b`` ended SIGNOFF
PASS with 31 checks on it (``runs/signoff_release.rst``, Release 2.1). The
first release layout, ``n6``, missed the project's own targets for the
utilization and the latest ``clk`` insertion (Closing the targets). What is
still open is listed at the end.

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

Sign-off of layout n6
---------------------

The whole sign-off on the ``n6`` layout in the working tree at commit dcf9944
(run ``r21-w2``, with ``--record``) met every goal and left the mutant bar
open on a survivor in the marks' zero constant (below). Its release run
``release-2.1`` is in ``runs/signoff_release.rst`` (Release 2.1). The ``n3``
layout's run (``r21-w1``) is superseded with its RTL, and ``n6`` with layout
``p8`` (Closing the targets).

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

Closing the targets
-------------------

Layout ``n6`` missed two of the project's own targets: the utilization was
54.58% against the 52% that set the frozen outline, with 2.5 points allowed,
and the latest ``clk`` register came 3.377 ns after the clock edge at the slow
corner against the derived 2.8 ns, with 20% allowed (3.36 ns). The match
history's cells raised the area after synthesis from 647,916 to 702,894 um2.
The latest register, a lane's row sum, lay below three gates and eleven
buffers, where release 2.0's tree had its latest register at 3.09 ns. The RTL,
outline, pins, grid and clock plan stayed as they were, and cells were taken
out of repair and ties instead. Each trial below is a whole flow run to the ECO round; the
utilization and clock figures are the own checks', and the timing and power
figures come from ``signoff run --only slack,power``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against ``n6``
     - Utilization
     - Latest ``clk`` (ns), port-register spread (ns)
     - Setup, hold (ns), power (mW)
   * - ``p1``
     - tree builder's root buffer ``sg13g2_buf_8``
     - 54.70%
     - 3.245, 0.182
     - not run; 95% of the control units' cells 201.1 um from a spare
   * - ``p2``
     - macros' tied pins share tie cells, at the floorplan
     - 54.71%
     - 3.377, 0.185
     - not run
   * - ``p3``
     - ``p1``, with the tied pins shared after design repair
     - 54.47%
     - 3.177, 0.156
     - +0.206, +0.043, 47.54
   * - ``p4``
     - ``p3``, data transition bound 1.0 ns
     - 54.27%
     - 3.229, 0.389
     - not run
   * - ``p5``
     - ``p4``, ECO round repairing to 0.3 ns setup and 0.1 ns hold
     - 54.45%
     - as ``p4``
     - not run; 870 hold buffers in the round
   * - ``p6``
     - ``p3``, ECO round to 0.25 and 0.08 ns, hold cells only at ends that
       miss, no second hold pass at global route
     - 54.39%
     - 3.181, 0.148
     - +0.354, +0.0615, 47.52
   * - ``p7``
     - ``p4`` with the changes of ``p6`` and the port-register step
     - 54.17%
     - 3.175, 0.271 (0.368 without the step)
     - +0.456, +0.095, 47.63
   * - ``p8``
     - ``p7`` without the root buffer option
     - 53.87%
     - 3.195, 0.281
     - +0.428, +0.077, 47.09

Design repair gives each tied pin of a block its own tie cell, so the SRAMs'
bit-mask pins held 1,536 tie cells (11,150 um2, 0.31% of the core). Sharing
them at the floorplan (``p2``) found nothing to share, since synthesis drives
those pins through buffers there and design repair splits them again later.
After design repair the pins of each macro edge share a tie cell in runs of
up to 8 within 50 um, which takes out 1,344 cells (9,754 um2, 0.27 points),
keeps each tie net within the fanout limit of 8 and its farthest pin within
49 um (``p3``). With the data transition bound at 1.0 ns instead of 0.75 ns
the repair buffers took about 8,000 um2 less (``p4`` against ``p3``).
Dropping the second hold pass between flops at global route took out another
0.1 points (``p6``, ``p7``).

The tree builder's root-buffer option moved every ``clk`` arrival about 0.16
ns earlier (``p1``, ``p3``), but it put ``sg13g2_buf_8`` at all 158 roots of
the subtrees and drew 0.41 mW more in the clock tree (``p7`` against ``n6``),
which left 0.09 mW to the power goal. Sizing only the two trunk buffers above
the root gate gave the same 0.16 ns on ``n6``'s placement at the tree stage.
On ``p8``'s placement the builder had already put ``sg13g2_buf_8`` on both, so
that step was dropped again; the latest register of ``p8`` is 3.195 ns as the
builder built it.

Without margins, the ECO round had left ``p3`` at +0.206 ns setup and +0.043
ns hold at sign-off. It now repairs setup to 0.25 ns and hold to 0.08 ns on
the extracted layout. On six rounds sign-off read setup slack 0.116 to 0.186
ns above the round's and hold slack within 0.012 ns of it, and the goals are
0.365 and 0.063 ns. The tool's hold repair also pads ends that meet the margin
narrowly, which put 461 and 870 buffers into rounds on ``p3`` and ``p5`` and
took setup slack back, so only ends that miss the margin get hold cells. A
margin of 0.3 ns stalled the setup repair at 0.155 ns on ``p3``, because the
paths left needed more than a few resized cells.

The registers on port paths are held to a 300 ps spread of their ``clk``
arrival. On ``p4`` it grew from 0.16 ns at the tree stage to 0.389 ns after
routing: the capture registers of ``in_data[31:16]`` and ``in_valid`` in
``u_clkctl`` came 0.39 ns after the MBIST status registers. The ECO round now
sizes up buffers above the latest port registers until the spread is within
0.25 ns by its own timing, and takes a step back if it delays the clock's
latest register or hastens the earliest port register. On ``p7`` it took the spread from 0.368 to 0.271 ns by the own
check. On ``p8`` it took five sizing steps on three buffers, from 0.285 to 0.219
ns by its own timing; after the sized buffers' nets were routed the round read
0.268 ns and the own check 0.281 ns. A probe of the round's timing with the
three buffers at their old sizes reads 0.344 ns.

Sign-off
--------

The whole sign-off on the ``p8`` layout in the working tree (run ``r21-w3``,
with ``--record``, final DEF SHA-256 ``5294c28a80bf0a4d...``) ended SIGNOFF
PASS with 30 checks, goals 7 of 7, and mutant 0 proved. The scripts changed
once more after that run (the port-register step's guard, the trunk script
dropped and the round's settings moved to ``flow/eco.mk``), and the build of
those scripts gave the same final DEF. The clean checkout of commit 768812d
(run ``rel21d``) rebuilt that DEF byte for byte with ``make signoff``.

.. list-table:: Sign-off figures of release 2.0 (run ``r20-w4``) and of release 2.1's layouts ``n6`` (run ``r21-w2``) and ``p8`` (run ``r21-w3``)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - ``n6``
     - ``p8``
     - Goal
   * - Setup slack, slow corner, ``func`` and ``mbist``
     - +0.665 ns
     - +0.496 ns
     - +0.428 ns
     - at least +0.365 ns
   * - Hold slack, fast corner
     - +0.075 ns
     - +0.073 ns
     - +0.077 ns
     - at least +0.063 ns
   * - Power, full-load tracking window
     - 46.65 mW
     - 47.46 mW (clock 10.53 mW)
     - 47.09 mW (clock 11.06 mW)
     - at most 47.72 mW
   * - Drop, worst rail
     - 1.16%
     - 1.18% (14.2 mV, ``VDD``)
     - 1.18% (14.2 mV, ``VSS``; ``VDD`` 0.89%)
     - at most 1.6%
   * - Standard-cell area, placed
     - 878,193 um2
     - 957,383 um2
     - 931,342 um2
     -
   * - Utilization, cells and macros over the core
     - 52.4% (52.2% without the spares)
     - 54.6% (54.3%)
     - 53.9% (53.6%)
     - 52%, within 2.5 points

The project's own checks on the same layout (run ``checks-p8``) pass 14 of
14: quarter load 8.187 mW of standard cells and 36.46% of full load, full
load 22.457 mW, idle 0.899 mW, ``ring_clk`` tree 34 buffers in 4 to 5
stages, ``clk`` tree 1,414 buffers in 10 to 20 stages (1,260 derived) with
its latest register at 3.195 ns at slow and the port registers within 0.281
ns, scan connections 168.9 mm, 98.8% of flops behind clock gates, macro
enables at quarter load 48.4% of full, 13 of 13 MBIST runs on the routed
netlist, the mutant trace 1,277,656 samples equal, and the spares where the
plan put them (largest distance 328.0 um, 95% of the control units' cells
within 171.8 um). From the check's report::

   insertion_max         3.195  2.049    1.373  2.800 1.850 1.260        met met met
   skew_port_registers   0.281  0.169    0.117  <=0.300 <=0.300 <=0.300  met met met
   targets met 30, missed 0, tolerance 20%
   pass utilization 53.87% within 2.5 points of 52% (cells 0.9313 mm2 with spares of 0.0095 mm2, macros 1.0328 mm2; 53.61% without spares)

The placed layout that CI checks holds 53.46%. Global routing ends 1 track
over on 1 gcell edge (``n6``: 2), and detailed routing is clean.

Extra DRC rules and density
---------------------------

The kit's extra DRC rules and density on the ``p8`` layout, as ``rel21d``
built it (run ``drc-extra21b``, ``signoff run
signoff/pebble_trk_drc_extra.toml --only drc --out build/drc_extra21b -j 4 -D
flow=build/flow_rel21d``, final DEF SHA-256 ``5294c28a80bf0a4d...``), ended
PASS after 2,308 s: 862 rules and every density rule, 0 markers in the
front-end, back-end, density and six extra parts. The wells part's 1,548
``NW.b1`` markers, which the check does not count, lie 258 each inside
``u_wbank1`` to ``u_wbank6``, as in every release. The merged Activ of the streamed layout,
drawn and filler shapes over the chip area, is 35.35% against the 35%
minimum (``n6``: 35.49% by the same measure), and GatPoly 25.21% (25.07%);
the metals' densities were not measured this time::

   PASS  drc          3 of 3 items passed, 2308 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)

The run on ``n6`` (``drc-extra21``, final DEF ``efc6b0663a36ec15...``) had
passed the same way after 2,251 s.

Open items
----------

* Several figures of ``p8`` lie near their limits: setup +0.428 ns against
  +0.365, hold +0.077 ns against +0.063, power 47.09 mW against 47.72, and in
  the own clock-tree check 20 stages against 20.4 allowed, a register skew of
  0.504 ns against 0.6 and a ``ring_clk`` insertion of 1.046 ns against 1.08.
  Each moved between trials of the same netlist by more than its margin.
* The ECO round ends at a port-register spread of 0.268 ns by its own
  timing, over its aim of 0.25 ns, and warns; the own check reads 0.281 ns
  against 0.36 allowed.
* Global-route overflow of 1 track on 1 gcell edge; detailed routing is
  clean. The row of the project's own in ``signoff/pending`` stays.
* Review cases R9-3, R9-4 and the scan shift part of R9-5, on the first fix
  that uses a spare (design review).
