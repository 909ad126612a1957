Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
from the requirements and the plan alone. A second reading of the plan later
added five cases (R2-1 to R2-5). The clock-tree plan and the row of lanes,
added after RTL freeze, were reviewed the same way from the requirements and
the changed sections, and gave seven cases (R3-1 to R3-7). A proposed move of
the unit-gate enable flops was reviewed the same way before it was taken, and
gave three cases (R4-1 to R4-3). The ingest's data isolation and the
placement of the named gates before the scan stitch and the tree were reviewed
the same way, and gave three cases (R5-1 to R5-3). The decoupling cells for the
Activ density, with the power check's change for them, were reviewed the same
way and gave eight cases (R6-1 to R6-8). The power recovery of release 1.4
(the bank pair gates, the isolation of the ingest control's reads, the tree
plan for synthesis's register gates, the ring's rebuilt tree and the input
stage's regions) was reviewed the same way and gave seven cases (R7-1 to
R7-7). The displacement field of release 1.5 (bits [21:14] of every record,
added by a functional ECO on the routed release 1.4 layout) was reviewed the
same way and gave three cases (R8-1 to R8-3). The spare cells of release 2.0
were reviewed the same way, from the requirements, the specification's
section and the layout of run rel20, by concrete fixes made from the nearest
spares, and gave eight cases (R9-1 to R9-8); the figures marked as estimates
come from OpenROAD sessions on rel20's final DEF with the spares reconnected
in memory and parasitics estimated from placement. The flow changes that
closed release 2.1's utilization and latest ``clk`` insertion (the macros'
shared tie cells, the ECO round's margins and port-register step, and a
script that sized the clock trunk) were reviewed the same way, from the
scripts and the trial layout p8, and gave eight cases (R10-1 to R10-8).
Each row gives the failing
case, its severity, the fix, and the test or run that covers it. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At 52% utilization with 0.75 mm2 of cells, a 2:1 core is 1,309 um high,
       and eight banks with four 90 um channels need 1,310 um before any gap.
       Banks cannot abut back to back, since the Metal2 obstruction lies
       0.025 um from the upper edge.
     - serious
     - Core height set by the bank column (channels of at least 80 um, small
       joints), width by the utilization, aspect 1.85 to 2.15, restacking as
       two columns if the cell area pushes it outside.
     - floorplan check in CI, global-route overflow
   * - DR-2
     - One fetch path needs 48 reads plus refresh for a window starting at
       column 5, 6 or 7 mod 8, against 32 cycles.
     - serious
     - One fetch sequencer, read register and aligner per bank, each writing
       only its own two buffer rows (at most six search and two refresh reads
       a region).
     - ``full_load`` (``cycles_per_region`` at every column alignment), RTL
       prefetch-deadline assertions
   * - DR-3
     - A track predicted at row 56 has window rows 52 to 67, and row 64 wraps
       to row 0 of bank 0. Columns wrap the same way.
     - serious
     - Offsets whose block leaves the band are masked, the fetch issues no
       out-of-band address, masked offsets and idle lanes take no part in the
       minimum, a track with no valid offset retires, and a candidate crossing
       an edge is dropped.
     - ``edges``
   * - DR-4
     - A slot lost in frame 2 reappears in frame 3 from the stale entry of the
       other table, and after power-up or MBIST the tables hold random data.
     - serious
     - A 64-bit live vector in flops, cleared by the core reset, decides which
       slots are read. A core reset follows MBIST.
     - ``lost``, ``resets``, ``mbist``
   * - DR-5
     - At quarter load, with a displacement below the set distance, each
       track is dropped against its own entry from the previous frame.
     - serious
     - The duplicate set is cleared at each accepted frame. Candidates are
       checked against every confirmed match of the frame and against
       earlier candidates.
     - ``dup``
   * - DR-6
     - After a reset or a dropped word, a parser hunting for a tag finds a
       false header in random scores about once in 256 words.
     - serious
     - Framing by count. A header is accepted only after 256 idle cycles
       following a reset or a framing error, a 256-cycle gap truncates a
       frame, a count above 16 is malformed, and faults are counted.
     - ``framing``
   * - DR-7
     - With the root gate closed, a ring update is never seen. A core reset
       alone leaves defaults. A ring reset in mid-transfer clears data that
       the core is capturing.
     - serious
     - Request synchronizer and acknowledge in the always-on island, a
       pending request opens the root gate, the transfer register is cleared
       by neither reset, and the ring resends after either reset.
     - ``resets``, ``ring``, crossing check
   * - DR-8
     - ``A_BIST_EN`` switches the macro's clock, and ``A_DOUT`` is timed from
       ``A_CLK`` only. An asynchronous ``mbist_en`` can switch it during a
       write.
     - serious
     - Both clock pins from the macro's gate, ``mbist_en`` synchronized and
       changed only in reset, ``A_BIST_EN`` registered in the collar with
       both enables low around a change.
     - ``mbist``, ``mbist_fault``, timing in mode ``mbist``
   * - DR-9
     - Window row 15 is read about 30 cycles before its use, so the record
       follows 36 to 40 cycles after the last read.
     - serious
     - The rows of the region's last operand cycle are read, or read again,
       three cycles before it, with priority in their bank.
     - goal ``bench_latency_cycles``, RTL latency assertion
   * - DR-10
     - The 16 candidates wait at least 2,048 cycles, and no macro has room.
     - serious
     - A 16-entry store in the input stage, in the budget.
     - first synthesis cell count by unit
   * - DR-11
     - ``A_DIN`` needs 1.05 ns of hold at the slow corner and 0.41 ns at the
       fast one.
     - minor
     - Macro clocks early, hold buffers budgeted.
     - hold at both corners in every mode
   * - DR-12
     - Ties to the lowest offset move a track in a flat region by four rows
       and two columns each frame.
     - minor
     - Ties go to the offset nearest the prediction.
     - ``edges`` (flat window)
   * - DR-13
     - ``scan_en`` opens every macro gate while scan flops drive ``A_MEN``.
     - minor
     - ``A_MEN`` held low while ``scan_en`` is high.
     - scan shift simulation
   * - DR-14
     - Metal5 and Metal1 both run across, so Metal5 straps cannot feed the
       rails.
     - minor
     - TopMetal1 reaches the rails through via stacks; Metal5 crosses the
       macros' Metal4 pins.
     - grid and drop checks
   * - DR-15
     - Always-on capture registers and records behind three gates must both
       lie near the mean clock arrival.
     - minor
     - Port registers balanced by the clock plan.
     - sign-off clock check
   * - DR-16
     - A 64-bit write bus toggling into all four channels is the largest
       ingest cost.
     - minor
     - Write data registered for the target channel only.
     - quarter-to-full power ratio
   * - DR-17
     - The first accepting cycle after each reset, and the fate of a
       candidate with no free slot, were open.
     - minor
     - Both stated in the specification; a dropped candidate is counted.
     - ``resets``, ``dup`` (full table)
   * - R2-1
     - The displacement of a dropped frame is lost, so every track is then
       predicted one displacement short and the labels are read twice.
     - serious
     - Displacements of dropped frames are summed into the next accepted
       frame. A refused header, discarded words or a sum out of range retire
       every track at the next accepted frame.
     - ``framing``
   * - R2-2
     - The drop is judged on whole-frame activity, but tracking draws over
       twice the average current for about 15 us.
     - serious
     - The drop is judged on the tracking phase of the full-load run alone,
       and the power ratios on whole frames.
     - sign-off drop check with the tracking window
   * - R2-3
     - The fate of a missed or duplicate track was open, and a missed track
       could read an entry two frames old.
     - serious
     - A miss writes its predicted position and keeps its template until its
       confidence runs out. A duplicate is retired without record or refresh.
     - ``lost``, ``dup``
   * - R2-4
     - A track near the last rows has no valid offset in its last pass, so
       its result waits for an idle pass and the record comes 18 or more
       cycles after the last real read.
     - serious
     - The result is final after the last pass with a valid offset, and the
       late-read rule applies to that pass.
     - ``lost``, RTL latency assertion
   * - R2-5
     - A core reset while ``ring_clk`` is stopped is never seen by the ring,
       so the core keeps default settings.
     - serious
     - A settings-wanted flag in the always-on island, set by the core reset
       and cleared by a completed transfer, makes the ring send again.
     - ``resets``
   * - R3-1
     - The specification said that every gate enable comes from a flop beside
       its gate. The root and unit enables reach their gates through an
       inverter, so the gate placement moved no flop (the root gate stood
       591 um from its enable flop), and the other gates' enables come from
       logic.
     - serious
     - The gate placement follows an enable through inverters and buffers to
       its flop and moves the chain beside the gate, for the gates named in
       the RTL (38 flops). The specification now says that the root and unit
       enables come from a flop beside the gate and the others from logic.
     - ``FLW-0930`` line of the tree stage, clock-tree check
   * - R3-2
     - The lane regions reached the template macros' keep-out, so the gate of
       ``u_tmpl1`` was pushed 176 um from its clock pins by legalization, and
       ``A_CLK`` reached 0.225 ns of slew at typical against 0.15 ns.
       ``A_DOUT[14]`` of the same macro drove 66 fF against 64.
     - serious
     - The regions stop 13 um short of the keep-out, leaving a strip of rows
       along the macros' pin edge for their gates, read registers and collars.
     - sign-off clocks and electrical checks
   * - R3-3
     - The repeater spacing of 450 um was wrong for the stated wire (about
       345 um), and the layout's 880 um trunk has no repeater.
     - minor
     - The spacing is 330 um on the estimate's wire. The trunk is routed on
       Metal4 and Metal5 with a non-default rule, where one sg13g2_buf_16
       keeps it under the aim; a fixed buffer distance of 330 um doubled the
       tree and is not given.
     - sign-off clocks check (clock-pin slew), run ``r2`` in the clock record
   * - R3-4
     - The gate table did not add up to the netlist's 1,202 gates, left out
       the 19 gates on ``ring_clk`` and 13 ring gates on ``clk``, gave 4 to 8
       flops for a register gate (3 to 5), and the island list missed the
       status transfer register, pending settings and hold-off counter.
     - minor
     - Table, island list and derived rows corrected.
     - clock-tree check (gate counts by level)
   * - R3-5
     - The derivation's rows were said to be held within 20%, but three rows
       missed by far and the targets file held placeholders.
     - minor
     - The check holds the totals, stages and insertion of each clock, and
       the rows only explain the total. The targets are filled in.
     - clock-tree check
   * - R3-6
     - The tree section did not give the macros' early clock, its amount or
       its corner.
     - minor
     - The 0.7 ns request, built as a shorter branch at slow, and the 0.2 ns
       that remains at fast are stated, with the macro branch's 8 stages.
     - sign-off hold at fast (``A_DIN``, ``A_BIST_ADDR``)
   * - R3-7
     - The register gate's slope and load were misquoted (6.15 ns per pF,
       0.2 ns at 29 fF, so five pins and about 100 um of wire).
     - minor
     - Numbers corrected, with the wire length at which a leaf buffer is
       added.
     - clock-tree check (buffer count)
   * - R4-1
     - Moving the seven unit-gate enable flops beside the root gate would not
       shrink the free clock's tree: only one of its 37 buffers served those
       flops alone, the rest of the always-on island (input capture, ring,
       synchronizers) still spans the core, and flops beside the root gate
       are balanced to the gated flops by the same delay chain.
     - serious
     - The change was dropped. Run e1 measured it: 32 buffers instead of 37,
       the same 0.60 to 0.63 mW in every workload.
     - power record (Quarter load by phase), run e1
   * - R4-2
     - The enable flops of R3-1 are not beside their gates in the routed
       layout: ``root_en`` stands 305 um from the root gate on the release
       layout, because the gate moved about 245 um after the gate placement,
       more than legalization moves a cell. The ``FLW-0930`` line that covers
       R3-1 is printed before that move.
     - minor
     - Fixed. The tree builder moves the gate: in a trial of the tree step
       alone on the placement of run i1, the root gate went from (1,610,
       499) to (1,359, 612) um while its enable flop stayed, and timing
       repair after the tree later moved the inverter between them. The 38
       named gates and their enable cells are now locked where the gate
       placement put them, before the tree (``FLW 932``, and R5-1). In run
       i3 ``root_en`` stands 18 um from the root gate.
     - runs i1, i3
   * - R4-3
     - Message ``FLW 930`` was used both for the gate placement's summary and
       for an error of the supply pins.
     - minor
     - The supply pins' error is ``FLW 921``.
     - flow logs
   * - R5-1
     - Run i2 moved the enable flops to their gates after the tree, after the
       scan stitch, which brought back long scan connections (``unit_en[0]``
       495 um, ``root_en`` 343 um) and left ``root_en`` 377 um from the
       clock leaf that was built for its old place.
     - minor
     - The gates and enable cells are locked before the tree instead, so
       that the tree is built to the gate placement and the chains see the
       flops where they stay (run i3: longest core-chain connection 276 um).
       The ``clk`` tree then has 1,081 buffers and up to 18 stages, within
       20% of the derived 950 and 15.
     - ``check-scan-hops``, ``check-clock-tree``, run i3
   * - R5-2
     - The specification said only the root and unit gates take their
       enable flop along, while the flow moves and locks 38 named gates with
       76 enable cells, and the Scan section did not say that the gates are
       placed before the stitch. R4-2 cited the supply pins' message number.
     - minor
     - Clocks and clock gating and Scan corrected; R4-2 cites ``FLW 932``.
     - flow logs (``FLW 930``, ``FLW 932``)
   * - R5-3
     - The isolation change moved synthesis's clock gating: two register
       gates of ``u_ingest`` fewer (1,200 gates), and the 8 ``early_count``
       flops now run on the ingest unit gate. The gate table and the gated
       flop count were stale.
     - minor
     - Gate table corrected (1,111 register gates below the unit gates).
       The gated flop count stays 6,939 of 7,030, since the ``early_count``
       flops remain behind the ingest unit gate.
     - ``check-gating``, ``check-clock-tree`` (gate counts by level)
   * - R6-1
     - The ECO stage's ``remove_fillers`` took all 44,276 decoupling cells,
       which the kit marks as fillers, and the refill used fill cells alone,
       so an ECO round would have left Activ at 33.2%, below the kit's 35%,
       with no message.
     - major
     - Fixed. The ECO locks the decoupling cells through the round, counts
       them and stops on a loss (``FLW 951``). The round on run g2 kept all
       of them (``FLW 952``); three other faults of the ECO stage found on
       that run were fixed with it (timing record, ECO stage).
     - ``make flow-eco`` on run g2
   * - R6-2
     - The power check moved whatever the table marks ``passive`` out of the
       report's clock group, so a clock buffer given that group would balance
       the sums and leave the clock tree; no bad case exercised the tables.
     - minor
     - Fixed. A passive row with switching power or over 1 nW of internal
       power stops the check; ``check-power-bad`` has such a table.
     - ``check-power-bad``
   * - R6-3
     - The records said the drop was unchanged, but ``VDD`` rose from 11.6 to
       12.0 mV (0.97% to 1.00%); 11.97 mV was run g1's figure.
     - minor
     - Records and README corrected. With the decoupling cells taken out of
       run g2's DEF the own check gives 11.607 mV again; their 28 uA of
       leakage would add about 8 uV, so the rise is taken to be the drop
       solver's (inferred).
     - sign-off ``ir`` of run g2
   * - R6-4
     - The specification placed the decoupling cells where the drop of
       ``VDD`` is highest, but the flow follows its own estimate at global
       route (slow corner, default activity), and the worst band of the
       full-load map got 15% of its gaps against 58% elsewhere.
     - minor
     - Floorplan now states the rule the flow follows and that the crowded
       rows get few cells.
     - ``flow/pre_drt.tcl``, run g2
   * - R6-5
     - The amount of decoupling capacitance was derived only in the flow
       script and the run record, not in the specification's Power section.
     - minor
     - Power derives it (33.2% with fillers alone, 1.3 points and 22 uW a
       nF, a bound of 1.54 nF); the script names the section.
     - ``check-power`` (38.0%, 2.00 points of margin)
   * - R6-6
     - Counts and areas were wrong: 44,280 and 44,285 decoupling cells
       against 44,276 in the final layout, filler called half of the rows
       (65%), and 59,700 um2 outside the rows (78,600).
     - minor
     - Corrected. Four of the 44,280 placed cells were gone after the
       detailed-routing stage, whose antenna repair places diodes; which
       cells took their place was not traced.
     - ``scripts/activ_estimate.py`` on run g2
   * - R6-7
     - The README still described release 1.2 after the flow changed.
     - minor
     - README rewritten for release 1.3.
     - README
   * - R6-8
     - The hand-off netlist left out the decoupling cells with the fill
       cells, so 88,552 transistors of the GDS were in no delivered netlist.
     - minor
     - Only fill cells are left out now; the views were written again and
       read back.
     - ``make handoff`` on run g2
   * - R7-1
     - Synthesis flattens the isolation of the control's reads: the netlist
       has no isolation cells, the AND with the state is merged into the
       control's gates 1,010 to 1,190 um east, and 15 bits of the captured
       word still drive about 1.1 mm of wire on every data word, while the
       specification said they stay still. The region's message only
       counted its cells, so the empty match went unseen.
     - serious
     - The specification now says that the control's logic stays still and
       the wires do not. A trial that kept the isolation as cells beside the
       delay registers (run e17) drew more (8.345 mW at quarter load, 36.8%)
       and left 6 tracks of global-route overflow, so it was not kept. The
       region holds the delay registers alone, and the flow stops if it
       finds fewer than 32 cells.
     - runs e14, e17, r14 (``FLW 943``, ``FLW 944``)
   * - R7-2
     - The new 37% target fails on the only layout of this RTL (run e14:
       37.37%).
     - serious
     - The capture registers at the pins were dropped (R7-4); the release
       layout meets 37% (36.59%, run r14).
     - ``check-power`` on run r14
   * - R7-3
     - The pair assertions checked the request, not the gate's enable, and
       only at the access: gate enables rotated by one pair failed 11 bench
       runs with neither assertion firing, and gates that never close passed
       every run.
     - minor
     - The assertions now read the pair gate's enable flop at each access
       and each read register load, and check that a pair with no request
       in the cycle before is gated. Rotated enables and gates that never
       close each fail the bench on them.
     - every bench run
   * - R7-4
     - The capture region also took ``in_cap_valid``, the delay gate's enable
       flop, 724 um from its gate.
     - minor
     - The capture region was dropped: it drew the free clock 1,350 um west
       and left 374 tracks of global-route overflow in the channel where
       ``in_*`` enter.
     - runs e11, r14
   * - R7-5
     - The clock-tree derivation did not add up: the longest path listed 14
       stages and gave 2.84 ns, not 15 and 2.7; the widest register gate
       lies under the array gate; the bank macros' branch has 10 stages with
       its pair gate; the section still counted 38 named gates; the island's
       33 pins are 21 flops and 12 gates.
     - minor
     - Corrected in Clock tree; the targets are 10 to 17 stages and 2.8 ns
       at slow (1.85 and 1.26 ns at typical and fast).
     - ``check-clock-tree`` on run r14
   * - R7-6
     - The second ring call rebuilds only the part above the ring's three
       register gates; the 18 buffers below them come from the first call.
     - minor
     - The specification says so, and the buffer split and stages were
       derived for it. Building the ring first and ``clk`` with
       ``-clk_nets clk`` was not taken: that leaves the nets behind the gates
       unbuilt (trial e1: 230 buffers and up to 199 stages on ``clk``).
     - ``check-clock-tree`` on run r14
   * - R7-7
     - During ingest the banks' unit gate still drives the branch down the
       column to all four pair gates; only the trees below three pairs stop.
     - minor
     - Reworded in Clocks and clock gating; the saving is measured (the bank
       column's tree at quarter load 0.40 mW in e7, 0.15 mW in e9).
     - Power record (Release 1.4)
   * - R8-1
     - The first row of the case table under Displacement field gives a
       frame accepted after dropped frames its own displacement plus the
       pending sum. A frame dropped as early, by a refused header, or by an
       over-count whose candidate words are discarded in Hunt sets the lost
       state instead, and the next accepted frame sends no record, as the
       second row says. In ``framing`` the frame with a header of 1 that
       follows the early frame of 150 words retires every track, while the
       first row gives its records a field of 1.
     - minor
     - The first row now covers only frames dropped as truncated or
       malformed with no word discarded since, a row for the frames that set
       the lost state was added, and the interface description names the
       same two kinds.
     - ``framing`` (early, refused-header and over-count frames)
   * - R8-2
     - The bench compares ``out_data`` only in cycles with ``out_valid``
       high, and every record of ``resets`` carries a displacement of 0, so
       the held field and its zero after a core reset, stated in the
       interface description (Records) and under Displacement field, are
       checked by no run. A record register that loads bits [21:14] on every
       edge, so that the field changes to the next frame's displacement when
       that frame starts while ``out_valid`` is low, would pass all 12 bench
       runs, and so would one without a reset on these bits.
     - minor
     - The release 1.5 bench checks ``out_data`` in every cycle, against the
       last record while ``out_valid`` is low and against zero from each core
       reset to the first record. In ``resets`` the frames of the ring-reset
       loop and of the last loop move by 1, so that 48 of its records carry
       a displacement of 1, and the record held at the core resets of the
       last loop's second and third rounds carries it.
     - every bench run; faults ``record_field_unheld`` and
       ``record_field_zero`` fail the bench
   * - R8-3
     - The generated cases give the field only the values -8 to 8 (0 to 6,
       8, -1, -4 and -8), so displacement bits 4 to 6 (record bits [20:18])
       are 1 only in negative values, together with bit 7. Each bit takes
       both values, but a field of 5 bits sign-extended from bit 4, or bits
       [21:18] in any order, would pass every bench run. A record can carry
       any value from -64 to 64.
     - minor
     - ``edges`` adds frames moved by +48, -24, +24 and -40, the last
       through a truncated frame's pending sum of -30, so that bits 4 and 5
       differ from bit 7 in both directions. A later case in ``edges`` sets
       bits 6 and 7 apart: a track held at table row -4 after a miss is found
       at row 56 in a frame moved by +64 (field 0x40), the only displacement
       with bit 6 set and bit 7 clear that the specification allows
       (Displacement field).
     - ``edges``; fault ``record_field_narrow`` fails the bench
   * - R9-1
     - A new state bit in the record unit takes a spare flop on the record
       register's clock net, as the plan's use procedure states. In rel20
       that register's gate (``u_out.clockgate$_1``) drives 64 flops through
       eight leaves (``clknet_leaf_0`` to ``7`` of ``u_out._001_``), and every
       leaf already has 8 flops. Across the block, 415 of the 1,285 leaf nets
       have 8 loads. With ``spare_c36_flop`` on ``clknet_leaf_6_u_out__001_``
       (19 um from its driver), ``report_check_types -max_fanout`` reports
       ``clkbuf_leaf_6_u_out__001_/X`` at 9 against 8. That breaks the
       sign-off's fanout limit, which covers clocks. One level up, on
       ``clknet_2_1__f_u_out__001_`` (4 loads), the flop is clocked 0.179 ns
       ahead of the record bits at the slow corner (extracted: 2.554 ns
       against 2.733 ns). The reset nets of record bits 14 and 21
       (``net65834`` and ``net65881``) also hold 8 loads.
     - major
     - Done in the specification's use procedure (Spare cells). The use procedure picks the clock, reset and scan-enable connections
       by fanout. It takes a leaf of the same gate with fewer than 8 loads.
       Failing that, it takes the branch net above the leaves, with the
       arrival difference timed. Another option is a spare ``buf_4`` from the
       cluster, driven from the branch net as a new leaf buffer. Near
       ``spare_c36_flop``, ``net62947`` (reset, 6 loads, 7.6 um away) and
       ``scan_en_tree_0_650_net`` (7 loads, 37.5 um away) have room. The ECO
       script checks fanout before routing.
     - ``report_check_types -max_fanout`` in the ECO round, sign-off
       ``electrical`` on the ECO layout
   * - R9-2
     - The predictor's clock gates drive their flops directly, with no leaf
       buffer. ``u_predict.clockgate$_1`` (``sg13g2_slgcp_1``) drives
       displacement bits 0 to 3. The nearest spare flop, ``spare_c12_flop``,
       is 166 um from that gate. Putting it on ``u_predict._0001_`` moves the
       four bits' clock arrival at the slow corner from 3.400 to 3.531 ns.
       Hold slack into those bits at the fast corner falls from 0.124 to
       0.059 ns (estimate; 0.147 ns extracted before the change). The
       block's hold goal is 0.063 ns, and r20_w1's worst hold slack is
       0.078 ns. Setup slack of the paths launched from those bits falls
       from 2.151 to 1.956 ns.
     - minor
     - Done in the specification's use procedure (Spare cells). A used flop far from its gate gets its clock through a spare buffer
       beside the flop, or the gate's net is split with a spare buffer.
       Either way, the change is timed at both corners against the block's
       goals before routing.
     - trial ECO timed at slow and fast, sign-off ``goals``
   * - R9-3
     - This is release 1.5's eight-bit fix built from spares. Within 150 um
       of detour, the 704 um route in rel20 (displacement register centroid
       at (2,005, 370) um, record bits 14 to 21 at (2,663, 416) um) passes
       four clusters (c12, c37, c13 and c36). They hold 4 ``buf_4``, 4
       ``buf_2`` and 4 inverter pairs, which is 12 buffer stages for the fix's
       16. Of the three clusters within 310 um of the source, c33 and c05 lie
       off the route (detours of 342 and 392 um). The fix therefore uses
       every buffer of six clusters (c12, c33, c05, c13, c36 and c35), five
       of its eight stages at each end are ``buf_2`` or an inverter pair, and
       no buffer is left near either end. With that mix, the estimate gives
       713 to 1,316 um of wire a bit (683 to 740 um direct), spans of up to
       948 um behind a single spare, and setup slack of 4.88 to 5.36 ns
       (slow) with hold slack of 0.52 to 0.75 ns (fast). In a 1.1 to 1.2 mm
       model (eight predictor flops near (1,816, 135) um to the same record
       bits), the estimate gives spans of up to 1,040 um, setup slack of
       4.69 to 5.08 ns and hold slack of 0.61 to 0.73 ns. With halfway
       clusters (c37, c12 and c06), it gives 4.87 to 5.18 ns and 0.52 to
       0.65 ns. The worst slew at a spare's input is 0.658 ns (a ``buf_2``
       over 1,030 um), against the flow's limit of 0.75 ns. Both of
       ``u_predict``'s extra clusters lie farther from the displacement
       register than grid cluster c12 (c33 at 171 um and c34 at 325 um,
       against 142 um). The farthest-cell rule puts them at the unit's
       outlying cells, not beside the registers that the plan's table names.
     - minor
     - Open. The plan states the capacity. An eight-bit fix of this length uses
       six clusters, and a ``buf_2`` or an inverter pair can drive about
       1 mm within the slew limit. The extra clusters of ``u_predict`` and
       ``u_out`` are placed beside the registers that the table names (the
       displacement and record registers), or the mix gets a second
       ``buf_4``.
     - ``check-spares`` distances from the named registers, a trial ECO of
       release 1.5's fix
   * - R9-4
     - A fix joins a spare's input to a long new net (up to 948 um from c05
       to c35 in R9-3). The flow's only ECO round repairs antennas with
       ``repair_antennas``, which adds diodes, and it places the fill cells
       again. Either step changes the base layers. The plan says that only
       the metal and via masks change, but it names no ECO configuration
       that holds that.
     - minor
     - Open. The spare ECO's sign-off configuration keeps ``base_layers`` and
       ``placement`` in ``[frozen]`` and lists the used spares under
       ``except`` for ``netlist`` and ``clock_tree`` (a new sink), with a
       reason. Antennas are repaired by a layer change in the router, never
       by a diode, and the round fails otherwise.
     - sign-off ``frozen`` and ``antenna`` on the ECO layout
   * - R9-5
     - The project's own checks do not allow for a used spare.
       ``check-spares`` runs at every checks stage, the ECO stage included.
       On any layout that uses a spare, it fails "every spare input on its
       cluster's tie-low net" and "spare outputs open". The floorplan check
       leaves flops named ``spare_*`` out of the chain and scan-enable counts
       by name. A used spare flop on a live clock is therefore off every
       chain with no check counting it. The gated-flop check, by contrast,
       tests for the tied clock. "The fix lists it as an unscanned flop"
       names no list and no check, and the requirements ask for full scan.
     - minor
     - Done for the floorplan check. A fix lists its used spares in the
       flow's settings (``SPARE_USED``); the check holds the unused ones to
       the plan and the used ones as logic (a spare of the layout, an input
       off the tie net, an output on a net; a used flop clocked and stitched,
       and counted by the chain trace and the scan-enable count). The use
       procedure now stitches a used flop into its nearest chain in the same
       metal change instead of listing it as unscanned. The bad case
       ``spares_used`` lists one spare used as a fix would, two left tied
       and one unknown: the three faults fail and the used buffer's output
       passes. Open for the first fix that uses a spare: the scan shift simulation takes its
       chain lengths from the scan stitch's report, which a fix that
       stitches a spare flop must update; no fix uses a spare yet, so this
       was not tried.
     - ``check-spares`` and ``flow-check`` with a bad case holding used
       spares (``flow-check-spares-bad``)

   * - R9-6
     - On the routed layout, ``check-spares`` runs with ``--spares-only``
       and passes an empty set of chains. It then prints "pass no spare
       flop on a scan chain []" without tracing any chain. That is a pass
       where nothing was checked.
     - minor
     - Done. On the routed layout the line now says that the chains are not
       traced there and holds each spare flop's own pins: ``SCD`` and
       ``SCE`` on its cluster's tie-low net and its outputs open (45 of 45
       on release 2.0's layout after the ECO round). On the placed layout
       it names the number of chained flops traced. The bad case
       ``spares_bad``, checked as a routed layout, fails the line on its
       spare flop whose ``SCD`` is on ``scan_in[0]``.
     - ``check-spares`` output on the final layout; ``flow-check-spares-bad``

   * - R9-7
     - ``check-clock-tree`` fails on rel20: ``ring_clk`` ``stages_min`` is 5
       against 4 (tolerance 20%), so the check reports CLOCK TREE FAIL. It
       fails the same way on rel20n, built without spares, while release 1.5
       passed with 4. The plan compares only the buffer counts of ``clk``
       (1,181 against 1,232) and reads as though rel20 met the check.
     - minor
     - Done in run t4: the ring tree meets its stages. The plan states the miss and that the spares do not cause it. The
       ring tree or its target is fixed, or the miss is listed as pending
       with its figure.
     - ``check-clock-tree`` on rel20
   * - R9-8
     - The flow's repair stages warn nine times a build, in the resize,
       clock-tree and global-route stages, each time that 45 constant
       outputs of the spare ties hold too many pins and were left so. A
       logic tie net that the repair left overloaded would only raise the
       count to 46, with no new message. The plan also says that the spares
       are fixed, but the placement script sets FIRM, which the DEF writes
       as FIXED. The floorplan check therefore cannot tell the two apart,
       and a later script that resets locked cells to PLACED would free the
       spares.
     - minor
     - Done. The floorplan check holds every tie net of the logic to the
       fanout limit of 8 on the placed and the routed layout, from the DEF
       rather than from the warning's count (2,519 logic tie cells, none
       over, on release 2.0's layouts); the bad case ``spares_bad`` holds a
       tie-high net with 10 loads and fails the line. FIRM is kept: the
       database has no status named FIXED (setting it is refused), a DEF's
       FIXED is read back as FIRM, and LOCKED is also written as FIXED, so
       FIRM is the fixed status that survives every DEF hand-over between
       stages. The specification says so (Spare cells).
     - ``flow-check`` and ``check-spares`` on release 2.0;
       ``flow-check-spares-bad``
   * - R10-1
     - The ECO round's hold repair passed the layout tool's own option for
       padding only the ends that miss, in the flow script, where the team
       keeps the tools' own options in ``tools/``; OpenROAD's repair has no
       such option.
     - major
     - Done before the layout: the option is ``ECO_HOLD_ARGS`` in
       ``tools/tools.mk``, described in ``tools/README.rst``.
     - run p8, ``rel21d``
   * - R10-2
     - The port-register step measured the spread only before setup and hold
       repair, design repair and the routing of the changed nets, and a miss
       never showed. On p8 it reported 0.219 ns, while the round's own timing
       of the routed result reads 0.268 ns against its 0.25 ns aim and the
       own check 0.281 ns.
     - minor
     - Done as a warning: the round measures the spread again after its final
       extraction and warns (``FLW 967``) where it, setup or hold ends short
       of its margins; the own clock-tree check and the sign-off judge the
       layout.
     - run p8 (``FLW 967`` on the spread), ``check-clock-tree``
   * - R10-3
     - The step sized a buffer whenever no early port register lay below it,
       but a larger buffer also loads its parent net and can delay the other
       branches there, the clock's latest register among them, and sizes only
       went up.
     - minor
     - Done: a step that delays the clock's latest register or hastens the
       earliest port register is taken back, and that buffer is not tried
       again. On p8 no step was taken back and the latest register stayed at
       3.195 ns.
     - run p8, ``check-clock-tree``
   * - R10-4
     - The trunk-sizing script sized nothing on p8, whose builder had already
       put ``sg13g2_buf_8`` on both trunk buffers, while the commit message
       credited it with the earlier arrivals and the specification named one
       ``sg13g2_buf_16`` at the pin.
     - minor
     - Done: the script was dropped, which left p8's final DEF as it was, and
       the specification says that two ``sg13g2_buf_8`` drive the trunk, as
       built.
     - run ``rel21d`` (same final DEF)
   * - R10-5
     - The round's verdict failed only below zero slack, although its margins
       stand for the sign-off's goals of 0.365 ns setup and 0.063 ns hold.
     - minor
     - Done as a warning (``FLW 967``, with R10-2); the sign-off's ``goals``
       check fails a layout below the goals.
     - runs r21-w3, ``rel21d``
   * - R10-6
     - The flow constraints' comment said that the ECO round catches the slow
       corner's larger wire resistance; the round, like the sign-off, scales
       only the extracted capacitance.
     - nit
     - Done: the comment says that the round's setup margin covers that loss.
     - none (comment)
   * - R10-7
     - The round's margins and aims stood in ``flow/config.mk``, whose
       content stamps every stage, so changing one margin would rebuild the
       whole layout.
     - nit
     - Done: they stand in ``flow/eco.mk``, which stamps the ECO round alone.
     - run p8 (same final DEF after the move)
   * - R10-8
     - The shared tie cells' group size had no bound in the script, and
       several comments summarized their files or gave figures without the
       run that made them.
     - nit
     - Done: a group size over the fanout limit of 8 stops the flow (``FLW
       960``), and the comments were cut to the hazards they explain.
     - ``check-spares`` (logic tie nets within 8)
