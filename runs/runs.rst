Runs
====

Each run that decided something, in order. Slack is at the slow corner for
setup and the fast corner for hold, from the flow's own timing unless the
stage is ``signoff``. Overflow is the global router's count of overflowing
tracks. Area is the standard-cell area including the clock tree and repair
buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - syn-l12, syn-l8
     - 12 and 8 lanes
     - synthesis
     - +0.04 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 0.69 mm2, 0.62 mm2 (netlist)
     - synth_lanes.rst
   * - r0
     - 12 lanes
     - placement
     - -0.611
     - -39.46
     - -0.601 (ideal clocks)
     - 4,176
     - n/a
     - 1,890,884
     - place_congestion.rst
   * - r3
     - 12 lanes
     - placement
     - -0.498
     - -31.0
     - n/a
     - 355
     - n/a
     - 1,889,825
     - place_congestion.rst
   * - e1
     - 8 lanes
     - placement
     - -0.588
     - -22.0
     - n/a
     - 181
     - n/a
     - 1,819,208
     - place_congestion.rst
   * - run1
     - 8 lanes
     - global route
     - +0.676
     - 0
     - +0.101
     - 256
     - n/a
     - 1,871,466
     - place_congestion.rst
   * - run2
     - 8 lanes
     - GDS, then sign-off timing
     - +0.425 (flow), +0.169 (sign-off)
     - 0
     - +0.027 (flow), +0.030 (sign-off)
     - 161
     - 0
     - 1,867,020
     - route_first.rst
   * - e2 (run of commit d649ca2)
     - 8 lanes, wrapper unit gates, per-lane template
     - placement
     - -0.729
     - -57.6
     - -0.65 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - timing_freeze.rst
   * - f2 (run of commit a02c8f9)
     - 8 lanes, candidate register, one-hot pass select
     - placement
     - -0.342
     - -11.6
     - -0.69 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - timing_freeze.rst
   * - freeze
     - RTL freeze, 38,053 cells
     - GDS
     - +0.418 (flow, global route)
     - 0
     - +0.100
     - 413
     - 0
     - 1,923,654
     - timing_freeze.rst, power.rst, signoff_freeze.rst
   * - t1 (freeze netlist)
     - lanes in a row, gates placed, buffer-only tree
     - global route
     - +0.358
     - 0
     - +0.101
     - 206
     - n/a
     - 1,889,525
     - clock_tree.rst, routing_overflow.rst

   * - t3 (freeze netlist)
     - t1, cells swollen to 85% of routing capacity
     - global route
     - +0.734
     - 0
     - +0.090
     - 220
     - n/a
     - 1,904,489
     - routing_overflow.rst

   * - run1
     - eight-entry pass tables (38,032 cells), t1
     - GDS, then sign-off timing
     - +0.697 (flow), -0.030 (sign-off)
     - 0
     - +0.097 (flow), +0.070 (sign-off)
     - 198
     - 0
     - n/a
     - routing_overflow.rst, timing_closure.rst

   * - r5
     - run1, one-column grid stacks, data nets at 0.75 ns
     - GDS
     - +0.391
     - 0
     - +0.100
     - 47
     - 0
     - n/a
     - routing_overflow.rst, clock_tree.rst

   * - r6
     - r5, Metal2 and Metal4 reserves 0.20 and 0.05
     - GDS, then sign-off timing
     - +0.319 (flow), slack pass (sign-off)
     - 0
     - +0.102
     - 2
     - 0
     - 1,949,397
     - routing_overflow.rst, timing_closure.rst

   * - r7
     - r6, SRAM read nets repaired
     - GDS, then sign-off timing
     - +0.440 (flow), +0.426 (sign-off)
     - 0
     - +0.101 (flow), +0.073 (sign-off)
     - 5
     - 0
     - 1,951,862
     - routing_overflow.rst, timing_closure.rst, clock_tree.rst

   * - c2, c3 (7 threads)
     - r7 with two and three cut columns in the grid stacks
     - GDS, then sign-off drop
     - +0.811, +0.739
     - 0
     - n/a
     - 5, 20
     - 0
     - n/a
     - routing_overflow.rst


   * - release (commit 326eddb)
     - c2 at 8 threads, clean checkout, make signoff
     - sign-off, own checks
     - +0.811 (flow), +0.789 (sign-off)
     - 0
     - +0.040 (sign-off, fast)
     - 5
     - 0
     - 914,463 (cells, sign-off)
     - signoff_release.rst, clock_tree.rst, power.rst

   * - e1
     - release, unit-gate enable flops beside the root gate
     - GDS, then own power check
     - n/a
     - n/a
     - n/a
     - 5
     - n/a
     - n/a
     - power.rst, design_review.rst (R4-1)

   * - m1, m2, m3
     - release, bank wrappers in regions at their channels (three placements)
     - global route
     - n/a
     - n/a
     - n/a
     - 14,000, 3,900, 3,800
     - n/a
     - n/a
     - routing_overflow.rst

   * - s1
     - release, scan order fixed, metal fill
     - GDS, then sign-off timing, drop and own checks
     - +0.916 (flow), +0.814 (sign-off)
     - 0
     - +0.101 (flow), +0.029 (sign-off)
     - 0 (1 after repair)
     - n/a
     - n/a
     - scan_order.rst, routing_overflow.rst, power.rst

   * - s2
     - s1, hold repair at the banks' pins with 0.07 ns more margin
     - GDS, then sign-off timing
     - +0.916 (flow)
     - 0
     - +0.101 (flow), +0.062 (sign-off)
     - 0
     - n/a
     - n/a
     - timing_closure.rst

   * - s3
     - s2, the same at every macro's ``A_CLK``
     - GDS, then sign-off timing
     - +0.916 (flow)
     - 0
     - +0.101 (flow), +0.056 (sign-off)
     - 0
     - n/a
     - n/a
     - timing_closure.rst

   * - s4
     - s3, and at every macro's ``A_BIST_CLK``
     - GDS, then sign-off timing, sign-off with --record, extra DRC
     - +0.916 (flow), +0.858 (sign-off)
     - 0
     - +0.101 (flow), +0.071 (sign-off)
     - 0
     - n/a
     - n/a
     - timing_closure.rst, signoff_release.rst

   * - rel11 (commit 74daff2)
     - s4 at 8 threads, clean checkout, make signoff (same final DEF as s4)
     - sign-off, own checks, hand-off views, wells check
     - +0.858 (sign-off)
     - 0
     - +0.071 (sign-off, fast)
     - 0
     - 0
     - 882,499 (cells, sign-off)
     - signoff_release.rst, clock_tree.rst, power.rst, scan_order.rst


   * - i1
     - ingest data isolation (38,256 cells), gates placed before the scan stitch
     - GDS, whole sign-off, own checks
     - +0.792 (flow), +0.852 (sign-off)
     - 0
     - +0.100 (flow), +0.051 (sign-off)
     - 0
     - 0
     - n/a
     - power.rst, scan_order.rst, clock_tree.rst

   * - i2
     - i1, enable flops moved to their gates after the tree
     - GDS, sign-off timing, own checks
     - +0.762 (flow), +0.495 (sign-off)
     - 0
     - +0.100 (flow), +0.050 (sign-off)
     - 0
     - n/a
     - n/a
     - timing_closure.rst, design_review.rst (R5-1)

   * - i3
     - i1, named gates and enable cells locked before the tree
     - GDS, sign-off timing, own checks
     - +0.905 (flow), +0.748 (sign-off)
     - 0
     - +0.101 (flow), +0.063 (sign-off)
     - 0
     - n/a
     - n/a
     - clock_tree.rst, timing_closure.rst

   * - i4
     - i3, gate centroids weighted by the sinks below (dropped)
     - GDS, sign-off timing, own checks
     - +0.996 (flow), +0.869 (sign-off)
     - 0
     - +0.101 (flow), +0.061 (sign-off)
     - 0
     - n/a
     - n/a
     - clock_tree.rst (``ring_clk`` 61 buffers)

   * - f1 (commit 1d4e576)
     - i3 with the project's metal fill
     - sign-off with --record, own checks, hand-off views, extra DRC
     - +0.748 (sign-off)
     - 0
     - +0.063 (sign-off, fast)
     - 0
     - 0
     - 889,700 (cells, sign-off)
     - power.rst, integration.rst, handoff.rst

   * - rel12 (commit 25db8c6)
     - f1 with the pins frozen, clean checkout, make signoff (the same final DEF as f1 but for the pins' fixed status)
     - sign-off, own checks (11 of 11)
     - +0.748 (sign-off)
     - 0
     - +0.063 (sign-off, fast)
     - 0
     - 0
     - 889,704 (cells, sign-off)
     - signoff_release.rst

   * - release-1.2
     - rel12 layout, ``--release``
     - sign-off with the release bars
     - +0.748 (sign-off)
     - 0
     - +0.063 (sign-off, fast)
     - 0
     - 0
     - 889,704 (cells, sign-off)
     - signoff_release.rst

   * - g1
     - rel12 layout with 1.9 nF of decoupling cells before detailed routing and fillers widest first (dropped)
     - GDS, sign-off timing and power, own checks
     - +0.748 (sign-off)
     - 0
     - +0.063 (sign-off, fast)
     - 0
     - 0
     - n/a
     - activ_density.rst (Activ 35.72%; quarter load 38.02%, 1.98 points from its bar of 40%)

   * - g2 (commit 7c0a962)
     - as g1 with 1.5 nF
     - sign-off with --record, own checks (11 of 11), hand-off views, extra DRC
     - +0.748 (sign-off)
     - 0
     - +0.063 (sign-off, fast)
     - 0
     - 0
     - 889,700 (cells, sign-off)
     - activ_density.rst, power.rst, handoff.rst
   * - rel13b (commit 1b77a0b)
     - g2 from a clean checkout, make signoff (the same final DEF as g2)
     - sign-off, own checks (11 of 11)
     - +0.748 (sign-off)
     - 0
     - +0.063 (sign-off, fast)
     - 0
     - 0
     - 889,700 (cells, sign-off)
     - signoff_release.rst
   * - head14 (commit 1783b1f)
     - g2 from a clean checkout of the later main, make signoff (the same final DEF as g2)
     - sign-off, own checks (11 of 11)
     - +0.748 (sign-off)
     - 0
     - +0.063 (sign-off, fast)
     - 0
     - 0
     - 889,700 (cells, sign-off)
     - signoff_release.rst

   * - release-1.3
     - rel13b layout, ``--release``
     - sign-off with the release bars
     - +0.748 (sign-off)
     - 0
     - +0.063 (sign-off, fast)
     - 0
     - 0
     - 889,700 (cells, sign-off)
     - signoff_release.rst

   * - g2-eco (commit 3515044)
     - ECO round on g2, timed on read-back parasitics scaled per corner
     - ECO stage: nothing to mend, DEF equal to g2's but for six filler names
     - +0.728 (ECO's view)
     - 0
     - +0.056 (ECO's view, fast)
     - n/a
     - n/a
     - n/a
     - timing_closure.rst (ECO's timing view)
   * - eco-a (commit 3515044)
     - ECO trial on g2, hold uncertainty 0.15 ns
     - ECO stage: 4,876 hold buffers, routed clean
     - +0.730 (ECO's view)
     - 0
     - +0.098 (ECO's view, trial constraint)
     - n/a
     - 0
     - n/a
     - timing_closure.rst (ECO trials)
   * - eco-b (commit 3515044)
     - ECO trial on g2, hold uncertainty 0.12 ns
     - ECO stage: 2,584 hold buffers, routed clean; whole sign-off (29 passed, ``record`` failed on the release's cell area); own checks 11 of 11 (quarter load 38.13%)
     - +0.840 (sign-off)
     - 0
     - +0.155 (sign-off, fast)
     - n/a
     - 0
     - 914,100 (cells, sign-off)
     - timing_closure.rst (ECO trials)
   * - eco-bad (commit 3515044)
     - ECO trial on g2 with an unmeetable 0.05 ns port bound
     - ECO stage fails (``FLW 958``), as it must
     - -5.230 (ECO's view, trial constraint)
     - n/a
     - +0.056 (ECO's view)
     - n/a
     - n/a
     - n/a
     - timing_closure.rst (ECO trials), verification.rst
   * - e2
     - release 1.3 RTL
     - routed; placement keeps none of its own repairs
     - +0.481 (flow, global route)
     - 0
     - +0.100 (flow, global route)
     - 1
     - 0
     - n/a
     - power.rst (Release 1.4)
   * - e4
     - release 1.3 RTL
     - routed; e2, weighted gate centroids, ring rebuilt without balance, ingest region
     - +0.707 (flow, global route)
     - 0
     - +0.101 (flow, global route)
     - 303
     - 0
     - n/a
     - power.rst (Release 1.4)
   * - e5
     - release 1.3 RTL
     - routed (4 threads); e2, weighted gate centroids, ring rebuilt without balance
     - +0.718 (flow, global route)
     - 0
     - +0.101 (flow, global route)
     - 1
     - 0
     - n/a
     - power.rst (Release 1.4)
   * - e6
     - release 1.3 RTL
     - routed; e4, synthesis priced by power
     - +0.553 (flow, global route)
     - 0
     - +0.073 (flow, global route)
     - 278
     - 0
     - n/a
     - power.rst (Release 1.4)
   * - e7
     - release 1.3 RTL
     - routed; e2, synthesis priced by power, ring rebuilt alone
     - +0.798 (flow, global route)
     - 0
     - +0.101 (flow, global route)
     - 0
     - 0
     - n/a
     - power.rst (Release 1.4)
   * - e8
     - release 1.3 RTL
     - routed (4 threads); e7 with power priced three times as high
     - +0.340 (flow, global route)
     - 0
     - +0.102 (flow, global route)
     - 1
     - 0
     - n/a
     - power.rst (Release 1.4)
   * - e9
     - bank pair gates
     - routed; e7
     - +0.676 (flow, global route)
     - 0
     - +0.104 (flow, global route)
     - 1
     - 0
     - n/a
     - power.rst (Release 1.4)
   * - e10
     - bank pair gates
     - routed (4 threads); e9 with power priced three times as high
     - +0.687 (flow, global route)
     - 0
     - +0.102 (flow, global route)
     - 1
     - 0
     - n/a
     - power.rst (Release 1.4)
   * - e11
     - bank pair gates
     - routed; e9, capture registers at the pins
     - +0.808 (flow, global route)
     - 0
     - +0.100 (flow, global route)
     - 358
     - 0
     - n/a
     - power.rst (Release 1.4)
   * - e12
     - bank pair gates
     - routed; e11, ingest region
     - +0.476 (flow, global route)
     - 0
     - +0.100 (flow, global route)
     - 39
     - 0
     - n/a
     - power.rst (Release 1.4)
   * - e13
     - bank pair gates
     - routed; e11, weighted gate centroids
     - +0.946 (flow, global route)
     - 0
     - +0.100 (flow, global route)
     - 407
     - 0
     - n/a
     - power.rst (Release 1.4)
   * - e14
     - pair gates, isolation
     - routed; e11, delay registers on the spine
     - +1.050 (flow, global route)
     - 0
     - +0.101 (flow, global route)
     - 403
     - 0
     - n/a
     - power.rst (Release 1.4)
   * - e16
     - pair gates, isolation
     - routed (4 threads); e14 without the capture registers
     - +0.772 (flow, global route)
     - 0
     - +0.103 (flow, global route)
     - 0
     - 0
     - n/a
     - power.rst (Release 1.4)
   * - e17
     - pair gates, isolation kept as cells
     - routed; e16 at 8 threads, isolation cells beside the delay registers
     - +0.846 (flow, global route)
     - 0
     - +0.101 (flow, global route)
     - 6
     - 0
     - n/a
     - power.rst (Release 1.4)
   * - r14d
     - pair gates, isolation
     - routed; e16 with the SRAM read limit at 0.057 pF in the flow's views
     - +0.889 (sign-off)
     - 0
     - +0.060 (sign-off, fast)
     - 0
     - 0
     - n/a
     - timing_closure.rst (Release 1.4)
   * - r14e
     - pair gates, isolation
     - routed; e16 with nets held 11% under their capacitance limits after global routing
     - +0.501 (sign-off)
     - 0
     - +0.061 (sign-off, fast)
     - 0
     - 0
     - n/a
     - timing_closure.rst (Release 1.4)
   * - e18, e18b
     - pair gates, isolation
     - routed; hold rounds after global routing, the 11% margin before and after them
     - +0.516, +0.507 (sign-off)
     - 0
     - +0.084, +0.092 (sign-off, fast)
     - 2 in one round, 0 at the end
     - 0
     - n/a
     - timing_closure.rst (Release 1.4)
   * - r14 (commit 46b1d16)
     - pair gates, isolation
     - routed at 8 threads, the release 1.4 layout (e18 with a 20% margin, built the same in the working tree as e18c)
     - +0.513 (sign-off)
     - 0
     - +0.092 (sign-off, fast)
     - 2 in one round, 0 at the end
     - 0
     - n/a
     - power.rst, timing_closure.rst (Release 1.4)
   * - rel14 (commit daad787)
     - r14 from a clean checkout, make signoff (the figures of r14 in every recorded item)
     - sign-off, own checks (11 of 11)
     - +0.513 (sign-off)
     - 0
     - +0.092 (sign-off, fast)
     - 0 at the end
     - 0
     - 871,160 (cells, sign-off)
     - signoff_release.rst
   * - release-1.4a
     - rel14 layout, ``--release``, with the extra DRC run beside it
     - sign-off with the release bars: fails on mutants (25 of 30, a proof out of time)
     - +0.513 (sign-off)
     - 0
     - +0.092 (sign-off, fast)
     - 0 at the end
     - 0
     - 871,160 (cells, sign-off)
     - signoff_release.rst
   * - release-1.4b
     - rel14 layout, ``--release``, alone
     - sign-off with the release bars: fails on mutants as release-1.4a
     - +0.513 (sign-off)
     - 0
     - +0.092 (sign-off, fast)
     - 0 at the end
     - 0
     - 871,160 (cells, sign-off)
     - signoff_release.rst
   * - rel14b (commit d22ad8c)
     - r14 from a clean checkout of commit d22ad8c, make signoff (the same final DEF as rel14)
     - sign-off, own checks (11 of 11)
     - +0.513 (sign-off)
     - 0
     - +0.092 (sign-off, fast)
     - 0 at the end
     - 0
     - 871,160 (cells, sign-off)
     - signoff_release.rst
   * - release-1.4
     - rel14b layout, ``--release``, alone
     - sign-off with the release bars: SIGNOFF PASS (mutants 26 of 30)
     - +0.513 (sign-off)
     - 0
     - +0.092 (sign-off, fast)
     - 0 at the end
     - 0
     - 871,160 (cells, sign-off)
     - signoff_release.rst
   * - eco-w1 (working tree at 315cfee)
     - release 1.5: the ECO on the rebuilt release 1.4 layout (16 buffers, one tie cell removed)
     - sign-off: fails on ``frozen`` (the removed tie cell not yet listed) and ``record`` (no rows yet); 29 checks pass, mutants 26 of 30
     - +0.513 (sign-off)
     - 0
     - +0.092 (sign-off, fast)
     - 0 at the end
     - 0
     - 871,384 (cells, sign-off)
     - release15_eco.rst
   * - eco-w2 (working tree at 738697b)
     - the same layout, the patched bench with the hold check and the new cases, ``--record``
     - sign-off: 30 checks pass, fails on ``mutants`` (25 of 30: mutant 0's proof undecided); own checks 12 of 12
     - +0.513 (sign-off)
     - 0
     - +0.092 (sign-off, fast)
     - 0 at the end
     - 0
     - 871,384 (cells, sign-off)
     - release15_eco.rst
   * - rel15 (commit cbb46b9)
     - both layouts from a clean checkout, make signoff
     - sign-off of both: 30 checks pass, ``mutants`` 25 of 30 (mutant 0 unproved); own checks 12 of 12 on each
     - +0.513 (sign-off)
     - 0
     - +0.092 (sign-off, fast)
     - 0 at the end
     - 0
     - 871,384 (cells, sign-off, release 1.5)
     - signoff_release.rst, release15_eco.rst
   * - release-1.5
     - rel15 ECO layout, ``--release``, alone
     - sign-off with the release bars: fails on ``mutants`` alone (25 of 30, mutant 0 unproved, open as ``tool:``)
     - +0.513 (sign-off)
     - 0
     - +0.092 (sign-off, fast)
     - 0 at the end
     - 0
     - 871,384 (cells, sign-off)
     - signoff_release.rst
   * - m22-14, m22-14b, m22-15, m22-15b
     - release 1.4 and patched RTL, ``--only mutants -j 6``, two at a time
     - mutant checks; mutant 0's proof models kept for timing; proved in both runs of release 1.4's RTL, stopped in both of the patched RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants.rst
   * - eco-w3 (commit 3db28bd)
     - ECO layout, the bench with a displacement of 64
     - sign-off: 31 checks pass, ``mutants`` open (``tool:``); timed repeats of mutant 0's proof beside it
     - +0.513 (sign-off)
     - 0
     - +0.092 (sign-off, fast)
     - 0 at the end
     - 0
     - 871,384 (cells, sign-off)
     - signoff_release.rst, mutants.rst
   * - release-1.4c (commit db150d0)
     - release 1.4 layout, ``--release -j 8``, alone
     - sign-off with the release bars: fails on ``mutants`` alone (mutant 0's proof stopped at its processor limit)
     - +0.513 (sign-off)
     - 0
     - +0.092 (sign-off, fast)
     - 0 at the end
     - 0
     - 871,160 (cells, sign-off)
     - signoff_release.rst
   * - release-1.5b (commit db150d0)
     - ECO layout, ``--release -j 8``, alone, after release-1.4c
     - SIGNOFF PASS, 32 checks with the release bars (mutant 0 proved in 9.5 s, 26 of 30); signs release 1.5 off
     - +0.513 (sign-off)
     - 0
     - +0.092 (sign-off, fast)
     - 0 at the end
     - 0
     - 871,384 (cells, sign-off)
     - signoff_release.rst
   * - r20-bench (commit 86183cb and later)
     - release 2.0 RTL and testbench
     - ``lock``, ``design``, ``bench`` 16 of 16, ``faults`` 3 of 3 (the record-field faults on ``rtl/``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release20.rst
   * - rel20a, rel20b, rel20n
     - release 2.0 netlist; spare plans 7 x 4 + 17 and 8 x 5 + 7, and no spares
     - final layout; ``clk`` tree 1,885, 1,220 and 1,232 buffers
     - n/a
     - n/a
     - n/a
     - rel20n: 4
     - 0
     - n/a
     - release20.rst, plan.rst (Spare cells)
   * - rel20
     - release 2.0 netlist, spares 7 x 5 + 12, density 0.38
     - final layout, own checks (``ring_clk`` stages and quarter share missed)
     - +0.500 (global route)
     - 0
     - +0.140 (global route)
     - 6
     - 0
     - 878,160 (cells, sign-off)
     - release20.rst
   * - r20-w1
     - rel20 layout
     - whole sign-off: SIGNOFF PASS, 31 checks (mutants 26 of 30)
     - +0.588 (sign-off)
     - 0
     - +0.078 (sign-off, fast)
     - 6
     - 0
     - 878,160 (cells, sign-off)
     - release20.rst
   * - t1, t2, t3, t4
     - rel20 with density 0.37, Metal3 reserve 0.30, both (t3 at 4 threads, t4 at 8)
     - global route (t1, t2), final layout (t3, t4), own checks (t4: 13 of 14, quarter load 8.610 mW over 8.57)
     - +0.754 (t3, t4, global route)
     - 0
     - +0.134 (global route)
     - 2, 3, 1, 1
     - 0
     - n/a
     - release20.rst
   * - r20-w2
     - t4 layout
     - whole sign-off: SIGNOFF FAIL on ``electrical`` (two SRAM outputs at 69.6 and 68.7 fF against 64), ``goals`` (power 48.56 mW, hold +0.055 ns) and ``record``
     - +0.692 (sign-off)
     - 0
     - +0.055 (sign-off, fast)
     - 1
     - 0
     - n/a
     - release20.rst
   * - t5
     - t4 with the tree of buffers up to ``sg13g2_buf_8``
     - final layout; every power target of ``check-power`` met; ``check-clock-tree`` 30 of 30
     - +0.557 (global route)
     - 0
     - +0.140 (global route)
     - 4
     - 0
     - n/a
     - release20.rst
   * - r20-w3 (commit e6965ca)
     - t5 layout
     - whole sign-off with ``--record``: SIGNOFF FAIL on ``electrical`` (one SRAM read net at 67.6 fF against 64), ``mutants`` open (``tool:``)
     - +0.665 (sign-off)
     - 0
     - +0.075 (sign-off, fast)
     - 4
     - 0
     - 878,204 (cells, sign-off)
     - release20.rst
   * - r20-w4 (commit d651a8c)
     - t5 layout after the ECO round (2 buffers, 14 cells resized, 32 nets rerouted)
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks (mutants 26 of 30); own checks 14 of 14 (checks-w4); hand-off views read back
     - +0.665 (sign-off)
     - 0
     - +0.075 (sign-off, fast)
     - 4
     - 0
     - 878,193 (cells, sign-off)
     - release20.rst, handoff.rst
   * - drc-extra20
     - t5 layout, before the ECO round
     - extra DRC rules and density: PASS, 862 rules, 0 markers outside the SRAMs; Activ 35.19%; 4,075 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release20.rst
   * - drc-extra20eco
     - release layout (t5 after the ECO round, final DEF ``13aacd12...``)
     - extra DRC rules and density: PASS, 862 rules, 0 markers outside the SRAMs; Activ 35.19%; 4,124 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release20.rst
   * - rel20c (commit 2ae288e)
     - clean checkout, ``make signoff``
     - final DEF equal to r20-w4's (``13aacd12...``); SIGNOFF PASS, 30 checks (mutants 26 of 30, record 23 of 23); own checks 14 of 14; exit 0 after 3,071 s
     - +0.665 (sign-off)
     - 0
     - +0.075 (sign-off, fast)
     - 4
     - 0
     - 878,193 (cells, sign-off)
     - release20.rst, signoff_release.rst
   * - rel20d (commit aec578e)
     - clean checkout, ``make signoff``
     - final DEF equal to r20-w4's (``13aacd12...``); SIGNOFF OPEN on ``mutants`` alone (25 of 30, mutant 0's proof stopped, ``tool:`` row); every other check passes; own checks 14 of 14; exit 0 after 2,535 s
     - +0.665 (sign-off)
     - 0
     - +0.075 (sign-off, fast)
     - 4
     - 0
     - 878,193 (cells, sign-off)
     - signoff_release.rst
   * - release-2.0 (working tree at 9dc61dd)
     - the rel20d layout
     - ``signoff run signoff/pebble_trk.toml --release -j 8``: SIGNOFF PASS, 31 checks (mutants 26 of 30, mutant 0 proved); 1,723 s
     - +0.665 (sign-off)
     - 0
     - +0.075 (sign-off, fast)
     - 4
     - 0
     - 878,193 (cells, sign-off)
     - signoff_release.rst
   * - n1 (working tree after commit 7ad50f8)
     - release 2.1's first RTL: match history of 62 entries, four marks gathered in place
     - whole sign-off: goals miss power (48.45 mW); own checks miss spare reach (216.2 um), utilization (55.54%) and the clock tree's insertion
     - +0.481 (sign-off)
     - 0
     - +0.067 (sign-off, fast)
     - 1
     - 0
     - 992,130 (cells, sign-off)
     - release21.rst
   * - n2 (working tree after commit fb967ae)
     - 47-entry history, marks loaded at the scan's end; 47 spare clusters
     - whole sign-off: goals 7 of 7 (47.30 mW); own checks miss spare reach (202.7 um), utilization (54.86%) and the ``ring_clk`` buffers (42)
     - +0.437 (sign-off)
     - 0
     - +0.065 (sign-off, fast)
     - 1
     - 0
     - 967,590 (cells, sign-off)
     - release21.rst
   * - n3 (working tree after commit b4fa72f)
     - two marks; 49 spare clusters
     - whole sign-off: goals 7 of 7 (47.71 mW); own checks 13 of 14, utilization 54.69% missed
     - +0.464 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 1
     - 0
     - 961,380 (cells, sign-off)
     - release21.rst
   * - n4 (working tree after commit e467455)
     - the mark register on a named clock gate
     - whole sign-off: goals miss power (48.57 mW) and hold (+0.051 ns); own checks miss utilization (54.84%) and the ``ring_clk`` stages (3); reverted
     - +0.664 (sign-off)
     - 0
     - +0.051 (sign-off, fast)
     - 1
     - 0
     - 966,780 (cells, sign-off)
     - release21.rst
   * - r21-w1 (commit 8ba3b28)
     - n3 layout rebuilt after the revert, component for component
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks (goals 7 of 7, 47.71 mW); own checks 13 of 14 (checks-r21, utilization missed); superseded with its RTL
     - +0.464 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 1
     - 0
     - 961,380 (cells, sign-off)
     - release21.rst
   * - rel21a (commit fa5fcc0)
     - clean checkout of the n3 layout, ``make ci``
     - CI stopped at the equivalence step: the history's read could pass the end of its 47 entries, so the reference held an unknown; the rest of CI passed; ``make signoff`` stopped by hand
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release21.rst
   * - n5 (working tree, read mended on n3's RTL)
     - history read among the written entries alone
     - ``signoff run --only slack,power``: power 48.90 mW and setup +0.315 ns, both outside the goals; not taken further
     - +0.315 (sign-off)
     - n/a
     - +0.087 (sign-off, fast)
     - 7
     - n/a
     - n/a
     - release21.rst
   * - n6 (working tree at commit dcf9944)
     - history read mended, the named gate on the mark register
     - whole sign-off with ``--record`` (r21-w2): goals 7 of 7 (47.46 mW), mutants open on a survivor in the marks' zero constant (25 of 30); own checks 12 of 14 (checks-r21b: utilization 54.58%, latest ``clk`` insertion 3.377 ns)
     - +0.496 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 2
     - 0
     - 957,380 (cells, sign-off)
     - release21.rst
   * - drc-extra21
     - release layout (n6 after the ECO round, final DEF ``efc6b066...``)
     - extra DRC rules and density: PASS, 862 rules, 0 markers outside the SRAMs; Activ 35.49%; 2,251 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release21.rst
   * - rel21b (commit dcf9944)
     - clean checkout, ``make ci`` then ``make signoff``
     - CI 7 of 7 steps in 296 s; final DEF equal to n6's (``efc6b066...``); SIGNOFF OPEN on ``mutants`` (25 of 30, the survivor that commit 96abd46's cases catch), 29 checks passing, ``record`` 23 of 23; own checks 12 of 14; make signoff exit status 2; 1,895 s for both
     - +0.496 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 2
     - 0
     - 957,380 (cells, sign-off)
     - signoff_release.rst
   * - rel21c (commit 94c8295)
     - clean checkout, ``make signoff``
     - final DEF equal to n6's (``efc6b066...``); SIGNOFF PASS, 30 checks (mutants 26 of 30, record 23 of 23); own checks 12 of 14 (utilization, latest ``clk`` insertion); exit status 2 after 1,558 s
     - +0.496 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 2
     - 0
     - 957,380 (cells, sign-off)
     - signoff_release.rst
   * - release-2.1 (working tree at 049d61a)
     - the rel21c layout
     - ``signoff run signoff/pebble_trk.toml --release -j 8``: SIGNOFF PASS, 31 checks (mutants 26 of 30, mutant 0 proved); 1,168 s
     - +0.496 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 2
     - 0
     - 957,380 (cells, sign-off)
     - signoff_release.rst
   * - p1 (working tree)
     - n6's flow with the tree builder's root buffer ``sg13g2_buf_8``
     - final layout, own clock and spare checks: latest ``clk`` 3.245 ns; utilization 54.70%; 95% of the control units' cells 201.1 um from a spare (fails)
     - +0.235 (ECO round)
     - 0
     - +0.071 (ECO round, fast)
     - 1
     - 0
     - 961,700 (cells)
     - release21.rst
   * - p2 (working tree)
     - macros' tied pins shared at the floorplan (found none to share)
     - final layout, own clock and spare checks: latest ``clk`` 3.377 ns (misses); utilization 54.71%
     - +0.353 (ECO round)
     - 0
     - +0.015 (ECO round, fast)
     - 2
     - 0
     - 962,100 (cells)
     - release21.rst
   * - p3 (working tree)
     - p1 with the tied pins shared after design repair
     - utilization 54.47%, latest ``clk`` 3.177 ns; ``signoff run --only slack,power``: setup +0.206 ns and hold +0.043 ns miss, 47.54 mW; ECO trials with margins on this layout
     - +0.206 (sign-off)
     - 0
     - +0.043 (sign-off, fast)
     - n/a
     - 0
     - 953,400 (cells)
     - release21.rst
   * - p4 (working tree)
     - p3 with data nets held to 1.0 ns of transition
     - utilization 54.27%; port-register spread 0.389 ns (misses)
     - +0.316 (ECO round)
     - 0
     - +0.012 (ECO round, fast)
     - 1
     - 0
     - 945,900 (cells)
     - release21.rst
   * - p5 (working tree)
     - p4 with the ECO round repairing to 0.3 and 0.1 ns
     - 870 hold buffers in the round; utilization 54.45%
     - +0.315 (ECO round)
     - 0
     - +0.128 (ECO round, fast)
     - 1
     - 0
     - 952,400 (cells)
     - release21.rst
   * - p6 (working tree)
     - p3, ECO round to 0.25 and 0.08 ns at missing ends only, no second hold pass at global route
     - utilization 54.39%, latest ``clk`` 3.181 ns; ``signoff run --only slack,power``: setup +0.354 ns and hold +0.0615 ns miss, 47.52 mW
     - +0.354 (sign-off)
     - 0
     - +0.0615 (sign-off, fast)
     - 3
     - 0
     - 950,400 (cells)
     - release21.rst
   * - p7 (working tree)
     - p4 with the changes of p6 and the port-register step
     - utilization 54.17%, port-register spread 0.271 ns (0.368 without the step); ``signoff run --only slack,power``: 47.63 mW; own checks 14 of 14
     - +0.456 (sign-off)
     - 0
     - +0.095 (sign-off, fast)
     - 1
     - 0
     - 942,400 (cells)
     - release21.rst
   * - p8 (working tree, the flow of commit f6e91cb)
     - p7 without the root buffer option
     - whole sign-off with ``--record`` (r21-w3): SIGNOFF PASS, 30 checks, goals 7 of 7 (47.09 mW), mutant 0 proved; own checks 14 of 14 (checks-p8: utilization 53.87%, latest ``clk`` 3.195 ns); final DEF ``5294c28a...``
     - +0.428 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 1
     - 0
     - 931,342 (cells, sign-off)
     - release21.rst
   * - rel21d (commit 768812d)
     - clean checkout, ``make signoff``
     - final DEF equal to p8's (``5294c28a...``); SIGNOFF PASS, 30 checks (mutants 26 of 30, record 23 of 23); own checks 14 of 14; exit status 0 after 1,567 s
     - +0.428 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 1
     - 0
     - 931,342 (cells, sign-off)
     - signoff_release.rst
   * - release-2.1b (working tree at 79c31c5)
     - the rel21d layout
     - ``signoff run signoff/pebble_trk.toml --release -j 8``: SIGNOFF PASS, 31 checks (mutants 26 of 30, mutant 0 proved); 989 s
     - +0.428 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 1
     - 0
     - 931,342 (cells, sign-off)
     - signoff_release.rst
   * - drc-extra21b
     - release layout (p8 after the ECO round, as rel21d built it, final DEF ``5294c28a...``)
     - extra DRC rules and density: PASS, 862 rules, 0 markers outside the SRAMs; Activ 35.35%; 2,308 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release21.rst
