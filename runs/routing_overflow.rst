Routing overflow
================

At freeze the global router left 413 overflowing tracks, and detailed routing
was started anyway. The record of that run blamed the upright stack of lanes.
The lanes now sit in a row under the template macros (runs ``run1`` and
later), which moved the array's broadcasts onto the horizontal layers, yet the
overflow stayed near 200. Every run below starts from the netlist of the
current RTL, or from the freeze netlist where it says so, and is judged at
global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - WNS at global route (ns)
   * - freeze
     - lanes stacked upright east of the window
     - 413
     - n/a
   * - t1 (freeze netlist)
     - lanes in a row under the template macros, gates placed and tree rebuilt
     - 206
     - +0.358
   * - t2 (freeze netlist)
     - t1 with the window held to a wide band below the lanes
     - over 60,000 when stopped
     - n/a
   * - t3 (freeze netlist)
     - t1 with the placer swelling cells to 85% of routing capacity
     - 220
     - +0.734
   * - run1
     - t1 on the current RTL
     - 198
     - +0.697
   * - r4
     - run1 with the rail-to-strap stacks held to two cut columns
     - 55
     - n/a
   * - r5
     - one cut column, and data nets held to 0.75 ns
     - 47
     - +0.391
   * - r6
     - r5 with the upright layers' reserves at 0.20 (Metal2) and 0.05 (Metal4)
     - 2
     - +0.319
   * - r7
     - r6 with the SRAM read nets repaired (timing record)
     - 5
     - +0.440
   * - c3 (7 threads)
     - r7 with three cut columns in the stacks
     - 20
     - +0.739
   * - c2 (7 threads)
     - r7 with two cut columns in the stacks
     - 5
     - +0.811
   * - release (commit 326eddb)
     - c2 at 8 threads, from a clean checkout
     - 5 (4 after repair)
     - +0.811

The cause showed in the congestion report of run1. Of its 254 upright
markers, 214 lay within 20 um of the x positions 35 and 85 um modulo 100 um,
that is under the TopMetal1 straps::

   x modulo 100 um   20-29  30-39  70-79  80-89   all others
   markers              44     67     29     74       40

Each strap reached the Metal1 rails through via stacks as wide as the strap,
4 um, at every rail of its net. The landing pads on Metal2 to Metal5 took most
of the upright tracks in every 7.2 um gcell column under a strap, so the
router saw a wall of blocked columns every 50 um while the real tracks
elsewhere were free. Holding each stack to one cut column frees all but about
one track (r4, r5), and the drop that the stacks add is negligible at a few
microamperes each. Swelling the window's cells (t3) and holding the window to
a wide band (t2) attacked the density and the shape of the window instead,
and made the clock tree and the wire length worse without reducing overflow.

What remained after r5 were 47 tracks in the middle of the window unit, where
the row gather of the window buffer (``slot_data`` and its selection cells)
crosses the core upright. Metal4 carries no cell pins, so its reserve only
covers via landings, and it was cut from 0.10 to 0.05, with Metal2 from 0.25
to 0.20 (r6). A global route alone on the tree of r5 gave 47, 18 and 12
tracks for the old reserves, Metal4 at 0.05, and both changes.

The one-column stacks cost more drop than estimated. The clean-checkout
sign-off of r7's settings failed its drop check at 1.80% (VDD) and 2.01%
(VSS) against 1.6%, with the worst points in the lane row::

   fail drop/VDD: 1.7955 % (at most 1.6), 21.5 mV at rebuffer26101 (1733.26, 986.088)
   fail drop/VSS: 2.0061 % (at most 1.6), 24.1 mV at rebuffer10154 (1775.22, 990.054)

The sign-off takes the kit's 20 ohm for each cut of Via1 to Via4, so a single
column of cuts is a stack of about 84 ohm, where the estimate had used 2 ohm
a cut. Two further layouts with two and three columns gave, in sign-off's
drop check alone:

.. list-table::
   :header-rows: 1

   * - Stack columns
     - Drop (worst rail)
     - Overflow at global route
   * - strap width (freeze)
     - 0.58%
     - 413 (with the other causes)
   * - 3 (c3)
     - 1.15%
     - 20
   * - 2 (c2)
     - 1.36%
     - 5
   * - 1 (r7)
     - 2.01%
     - 5

Two columns keep the drop within its limit with 0.24 points to spare and
leave the overflow where it was with one, so the flow uses two.

Run r7, the layout that the timing record uses, ends global
routing with 5 tracks over the adjusted capacity on 5 gcell edges, and 2
after the repair that follows. Four of the five lie at the mouth of the
channel between ``u_wbank2`` and ``u_wbank3``, where the bank's pins, its
read and collar registers and the spine meet beside the macro's keep-out; the
fifth is in the window unit. The router reports free tracks on every one of
them, so they use part of the reserve only, and detailed routing ended with
no violation. The target of no overflow at global routing is missed by these
five tracks, and the item stays open.

The placement picture with the router's congestion markers is
``doc/pebble_trk_congestion.png`` (run r7).

The remaining five tracks
-------------------------

Global routing alone on the release layout's clock-tree database takes about
three seconds, so the remaining overflow was examined there. All runs below
start from the same database and settings unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
   * - none (100 congestion rounds)
     - 6
   * - 300 congestion rounds
     - 6
   * - Metal2 reserve 0.15 instead of 0.20
     - 3
   * - no rail-to-strap stacks between the banks and x = 1,000 um
     - 2
   * - the same, to x = 1,100 um
     - 3

More rounds change nothing, so the overflow is not a matter of the router's
convergence. The edges that overflow lie at the north-east corner of
``u_wbank3`` (x 792 to 886 um, y 799 to 814 um), with one edge in the window
unit. The nets on them are ``u_wbank3``'s read data, whose registers the
placer put beside the macro's east side (y 696 to 820 um) rather than at the
mouth of the channel that its pins face, so that 64 read nets leave the
channel and turn south around the macro's corner across the upright routes of
the spine; with them run the banks' clock trunk and repair buffers of the
channel's nets. The same holds for ``u_wbank1``, ``u_wbank4`` and
``u_wbank6``, whose corners did not overflow. The two-column stacks in the
spine take four upright tracks at each strap.

Three placements of the wrappers were tried through global routing (runs m1 to m3):

.. list-table::
   :header-rows: 1

   * - Run
     - Wrapper placement
     - Overflow (tracks)
     - Cause
   * - m1
     - in the half of the channel that the pins face, 250 um from the mouth
       inward, the rest of the channel open
     - 14,000
     - the placer put input and ingest cells at the channels' west ends, whose
       nets crossed the banks on Metal5 alone
   * - m2
     - the same, with the rest of the channel blocked
     - 3,900
     - the wrappers' own wiring took the channels' horizontal tracks, which
       the crossing nets need (about 300 a pair)
   * - m3
     - on the spine, level with the half of the channel that the pins face,
       300 um wide
     - 3,800
     - the wrappers packed into the height of the channel crowd the same
       horizontal tracks at the mouth

The release layout spreads each wrapper over the spine beside both its channel
and its macro, which spreads that horizontal demand, and every confinement
tried made it worse. Removing the stacks from the spine leaves two tracks and
costs the rails there their feed from the west, which was not analysed for
drop. Neither change was taken.

The cause was found elsewhere: a third of all wiring was scan connections,
because the scan stitch ordered each chain by position along the rows across
all rows at once, so that neighbours on a chain lay 330 um apart on the
median (Scan order run record). With the order fixed (run s1), the global
router's demand fell from 978,300 to 628,975 track units and its wire length
from 8,298 to 5,593 mm, and global routing ends with no overflow: its final
congestion report gives 2,682,120 resources, a demand of 628,975 (23.45%) and
0 overflow (the report's total line is in the layout-log excerpt under
``tools/``).

The incremental routes of the repairs that follow left one gcell edge one
track over its adjusted capacity, with free tracks on it (a warning of the
global router's), beside
the south-east corner of ``u_tmpl0``, and the last of them rerouted it and
stored no congestion marker (run s4, the same on s1). Detailed routing ends
with no violation.
