Clock tree
==========

At freeze the tree of ``clk`` had 4,841 cells, 4,006 of them inverters, 25 to
35 stages from the pin to a register and 3.22 ns of insertion at the slow
corner. It drew 19.9 of the 59.2 mW of the full-load tracking window. The
specification (Clocks and clock gating, Clock tree) now derives the tree from
the gate structure, the slew limit and the wire, and the project's clock-tree
check holds the routed layout to its totals.

Causes
------

The tree stage's log at freeze gave the first two causes::

   clock_tree_synthesis ... -distance_between_buffers 160 ...
   Clock net "clk": 6898 sinks, 4841 clock buffers, path depth 25 - 35

A buffer distance of 160 um, close to the builder's least, repeated every
branch of a 2.7 mm core, and the builder paired inverters below every one of
the 1,152 register gates that synthesis had inferred, because a register gate
(sg13g2_slgcp_1, the kit's only size) with its flops missed the slew aim. The
gates themselves stood where the placer had left them: the root gate and all
unit gates in the south, about 1.1 mm from the clock pin on the north edge,
and many register gates 100 um from their flops, so each gate level was bridged
by repeaters of its own.

Trials of the tree alone, on the placement of the freeze netlist (cells of
the tree, including ``ring_clk``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from freeze
     - Cells
     - Stages
     - Latency at slow (ns, builder's estimate)
   * - A
     - no buffer distance
     - 4,262
     - 10 to 19
     - 1.46 to 2.38
   * - B
     - A, buffers only
     - 1,882
     - 8 to 17
     - 1.62 to 2.52
   * - C
     - B, register gates as leaves of the tree
     - 939
     - 6 to 33
     - 3.35 to 4.49 (1.5 ns slew at gates far from their flops)
   * - E
     - B, gates placed at the centroid of their loads first
     - 1,877
     - 8 to 16
     - 1.62 to 2.46
   * - G
     - E, slew aim 0.2 ns at slow
     - 918
     - 7 to 15
     - 1.44 to 2.52
   * - H
     - G, skew bound 0.3 ns
     - 970
     - 9 to 13
     - 2.17 to 2.52

Fixes
-----

- Every clock gate is moved to the centroid of its clock pins before the tree
  is built, lowest level first, and the root and unit gates take their enable
  flops along (``flow/place_gates.tcl``).
- The tree uses buffers only and aims at 0.2 ns of clock slew at slow, which
  keeps a register gate's own flops unbuffered where they lie within about
  100 um of wire.
- No buffer distance is given. A distance of 330 um, derived from the
  estimate's wire, built 2,064 cells and 15 to 23 stages (run ``r2``).
- No skew bound is given. On the placement of run ``r3`` a bound of 0.3 ns
  made the builder put a buffer below 1,134 of the 1,152 register gates (2,056
  cells); the same placement without the bound gave 1,007 (tree trials K and
  L). Sign-off bounds the skew of the port registers instead, and the check
  holds both skews below their limits.

Results
-------

Figures of the project's clock-tree check (nominal arrivals, one extraction,
each corner in a session of its own); freeze from the freeze layout, the rest
from the routed layouts of the runs named.

.. list-table::
   :header-rows: 1

   * - Figure (``clk``)
     - Freeze
     - r5
     - r7
     - Target
   * - buffers (and inverters)
     - 4,841
     - 1,065
     - 998
     - 950
   * - stages
     - 25 to 35
     - 8 to 14
     - 8 to 14
     - 8 to 15
   * - insertion at slow (ns)
     - 2.37 to 3.22
     - 1.92 to 2.83
     - 1.85 to 2.74
     - 2.0 to 2.7
   * - insertion at typical (ns)
     - 1.52 to 2.06
     - 1.26 to 1.88
     - 1.23 to 1.81
     - 1.3 to 1.8
   * - insertion at fast (ns)
     - 1.04 to 1.41
     - 0.86 to 1.30
     - 0.86 to 1.25
     - 0.9 to 1.2
   * - skew over all flops, slow (ns)
     - 0.219
     - 0.350
     - 0.333
     - at most 0.5
   * - skew over port registers, slow (ns)
     - 0.097
     - 0.157
     - 0.185
     - at most 0.3

Run r5 missed its typical and fast insertion targets by 21% and 24% in the
first version of the targets, which scaled the slow figure by the freeze
tree's ratios and took 0.15 ns for a buffer stage. The derivation now takes
0.19 ns a buffer stage from the delay tables and the Liberty's own corner
ratios (0.66 and 0.45), and the targets were set from it before run r6. The
first ``ring_clk`` derivation gave 18 buffers and missed r5's 41; a second
gave 38 by adding a balancing buffer on every leaf of the ring's ungated
flops, and missed r6's 26 and r7's 27 the other way. The ring's tree is small
enough that its balancing buffers come and go between placements. The
specification now counts 18 leaves, 3 buffers above them, one at the pin and
a few for balance, about 28, and scales its fast insertion by 0.49, the
corner ratio at its light loads. Run r7 meets every one of the 30 targets
(``make checks CHECKS_STAGE=final``, ``check-clock-tree``); its ``ring_clk``
has 27 buffers, 5 to 6 stages and 0.93 to 0.99 ns at slow.

The clean-checkout layout of commit 326eddb (run ``release``), with the
two-column grid stacks, meets all 30 targets too: ``clk`` has 1,009 buffers,
9 to 17 stages, 1.73 to 2.72 ns of insertion at slow, 1.15 to 1.79 ns at
typical and 0.80 to 1.24 ns at fast, and a skew of 0.352 ns over all flops
and 0.230 ns over the port registers at slow; ``ring_clk`` has 29 buffers, 5
stages and 0.86 to 0.91 ns at slow.

The layout of release 1.1 (commit 74daff2, run ``rel11``; the same tree as
runs s1 to s4, whose changes after the tree stage leave it alone) meets 29 of
the 30 targets: ``clk`` has 1,059 buffers, 9 to 15 stages, 1.71 to 2.53 ns of
insertion at slow, 1.13 to 1.66 ns at typical and 0.78 to 1.15 ns at fast,
and a skew of 0.338 ns over all flops and 0.173 ns over the port registers at
slow. ``ring_clk`` misses its buffer count, with 35 buffers against 28 within
20%, at 5 to 6 stages and 0.86 to 0.91 ns at slow. Its 156 flops and 19
register gates stand where they stood on the release 1.0 layout (the same 89
clock pins on the tree, the same spread), and the builder formed the same
fanout groups, but it gave 11 of the 19 register gates a leaf buffer of their
own against 5 before, and one branch an extra stage. The ring's buffer count
has ranged from 26 to 41 over the runs of this record with its sinks in the
same place. The target was left as derived, and the miss is listed in the
README.

Clock-tree power by workload is in the power record: at full load the tree
draws 8.15 mW of 29.61 mW over whole frames, against 10.70 of 31.01 mW at
freeze.

The ring's buffer count
-----------------------

The trees of release 1.1 and of two earlier placements were read buffer by
buffer. The buffers that come and go are those that drive a single load: on
the release 1.1 tree, 11 of the 19 register gates had a ``sg13g2_buf_16`` of
their own above them (14 single-load buffers in all, against 7 on a tree of
27). A gate delays its flops by 0.20 to 0.27 ns at slow, and the builder
matches the ungated flops to that delay gate by gate, through a driver of its
own for each gate that it treats so. Which gates it treats so depends on the
rest of the same call, not on the ring's paths. On the release 1.1 placement,
making the ring's port paths false, the clocks asynchronous, ``-useful_skew 0``
or ``-no_tree_balance`` left 35 buffers, a skew bound of 0.1 or 0.5 ns gave
59, the ring built alone gave 38, and ``-no_timing`` gave 19 with 0.23 ns of
register skew and a ``clk`` tree of 2,026 buffers.

A trial put the ring's 70 ungated flops behind one buffer of their own before
the tree, so that the ungated side sits one stage below the gates. On the
release 1.1 placement and two earlier ones, at 3 threads, it gave 25 to 28
buffers. On the placement of run i2, in the flow at 8 threads, it gave 56,
with a chain of two to four single-load buffers above each gate and 1.13 to
1.17 ns of insertion, against 26 and 0.86 to 0.91 ns without it. It was
dropped.

Runs i1 and i2 (the ingest isolation, and the gate placement before the scan
stitch) meet all 30 targets, with 26 buffers on ``ring_clk`` and 936 on
``clk``. The ring's count remains a property of the builder's balancing
rather than of the plan, and can leave the 20% band again on another
placement.

Gates locked before the tree
----------------------------

Runs i1 and i2 let the builder move the named gates (the root gate by about
300 um) and were followed by fixes for the enable flops (review cases R4-2
and R5-1). Run i3 locks the 38 named gates and their enable cells where the
gate placement put them, so that the tree is built to that placement. The
root gate then stands at the plain centroid of the seven unit gates, which is
not where the builder would centre the branch, and the tree grew:

.. list-table:: Routed layouts, slow corner, own check
   :header-rows: 1

   * - Run
     - ``clk`` buffers
     - Stages
     - Insertion (ns)
     - ``ring_clk`` buffers
     - Clock tree at full load (mW)
     - Quarter load
   * - i1 (gates free)
     - 936
     - 8 to 14
     - 1.65 to 2.61
     - 26
     - 7.33
     - 37.1%
   * - i3 (gates locked)
     - 1,081
     - 8 to 18
     - 1.78 to 2.62
     - 26
     - 8.20
     - 37.9%
   * - i4 (locked, centroids weighted by sinks)
     - 922
     - 7 to 16
     - 1.66 to 2.50
     - 61
     - 7.66
     - 37.5%

Run i4 weighted each lower gate by the clock pins below it when a gate was
centred, as the builder centres a branch on its sinks. It gave the best
``clk`` tree and 0.87 mW less at full load than i3, but the builder then made
61 buffers on ``ring_clk``, whose sinks had not moved, and the own check
failed. The change was dropped, and i3 is the layout of release 1.2. Its
longest ``clk`` path of 18 stages sits at the edge of the 20% band around the
derived 15.

Unchecked
---------

The check reads nominal arrivals on one extraction, so its skews differ
slightly from the sign-off's derated figures. The macros' ``A_BIST_CLK`` pins
have no clock role in the macros' Liberty and get no arrival.

Release 1.4
-----------

Synthesis now chooses the register gates by the quarter-load run (Power, in
the specification): 632 gates for 5,228 bits instead of 1,150 for 5,192. The
561 narrow ones still drive five flops or fewer, and 58 wide ones drive 2,833
flops, with trees of their own below them. Below the banks' unit gate four
bank pair gates were added. The specification's derivation was redone for
this structure (Clock tree), and the targets changed with it: ``clk`` 1,120
buffers (950 before), 10 to 17 stages (8 to 15), 2.8 ns of insertion at slow
(2.7), and ``ring_clk`` 32 buffers (28), 4 to 5 stages (5), 0.9 ns at slow
(0.95).

The ring's buffer count had ranged from 26 to 61 with its sinks in place. In
trials of the tree step alone on the placements of runs g2 and e2, at 3
threads, the ring built in the same call as ``clk`` had 26 and 45 buffers.
Rebuilt afterwards in a call of its own (``-clk_nets ring_clk``), which
replaces the part above its register gates, it had 22 and 18, with the same
insertion and 70 ps of skew. The count then follows the ring's own sinks, so
the flow rebuilds that part after the tree of ``clk`` (``flow/post_cts.tcl``).
Rebuilt with the delay behind the gates left out of the balance, the part
had 17 and 18 buffers, but on the routed layout of run e4 0.31 ns of skew
over the ring's flops and 0.28 ns over its port registers (the sign-off
allows 0.3), so the balance was kept. On the routed layouts of
the runs that followed, the ring had 33 to 37 buffers in all, 15 to 19 of
them from the second call.

Gate centroids weighted by the clock pins below each gate, trial i4 of the
record above, were tried again on two placements (runs e5 and e13). Both
drew more than the same placement without them: e5 built 1,007 buffers against
960, and e13 built 1,247 against 1,271 but drew 0.18 mW more in the tree at
quarter load. They were dropped again.

Figures of the release 1.4 layout (run ``r14``, own check, nominal arrivals,
one extraction, each corner in a session of its own):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk``
     - Target
     - ``ring_clk``
     - Target
   * - buffers
     - 1,205
     - 1,120
     - 35
     - 32
   * - stages
     - 10 to 17
     - 10 to 17
     - 4 to 5
     - 4 to 5
   * - insertion at slow (ns)
     - 1.84 to 2.68
     - 2.0 to 2.8
     - 0.88 to 0.94
     - 0.9
   * - insertion at typical (ns)
     - 1.21 to 1.75
     - 1.3 to 1.85
     - 0.58 to 0.63
     - 0.59
   * - insertion at fast (ns)
     - 0.85 to 1.21
     - 0.9 to 1.26
     - 0.41 to 0.44
     - 0.41
   * - skew over all flops, slow (ns)
     - 0.350
     - at most 0.5
     - 0.064
     - at most 0.1
   * - skew over port registers, slow (ns)
     - 0.184
     - at most 0.3
     - 0.056
     - at most 0.1

All 30 targets are met within 20%. The tree draws 5.88 mW at full load over
whole frames, against 8.20 mW in release 1.3 (Power record).
