Pebble-TRK integration notes
============================

``pebble_trk`` is a flat hard block of 2,699.52 by 1,375.92 um with its own
power grid up to TopMetal2. Signals use Metal1 to Metal5 only, so the chip can
route over the block on TopMetal1 and TopMetal2 only where its own straps
leave room.

Release 2.1 mends three faults of release 2.0 in the RTL and is laid out
anew on release 2.0's outline, frozen pins, grid, clock plan, modes and port
budgets. It is signed off on the layout that a clean checkout of commit
768812d builds with ``make signoff`` (run ``rel21d``, whose sign-off and own
checks pass, and release run ``release-2.1b``; README, Status). For the chip three behaviours change
(specification, Duplicate suppression, Framing and Schedule). A track whose
match lies within the distances of any earlier non-duplicate match of its
frame is retired without a record, however many slots lie between them, where
release 2.0 compared it with the 16 most recent matches alone and could send
one label under two slots in every later frame. A word sampled one edge
before the ready edge leaves the parser in Hunt, where release 2.0 could
accept a header one word later. At 15 and 16 lanes, which the block does not
use, a frame with no live slot keeps its ready edge at ``t_T + 35``. Every
other field, cycle and port behaviour is release 2.0's. Inside, the
duplicate unit holds a match history of 47 entries, the placement, clock
tree, scan order and timing views are new, and the layout holds 49 clusters
of spare cells. The chip integrates release 2.1, whose views ``make
handoff`` writes from the release layout that ``make signoff`` builds; the
views of releases 2.0 and 1.5 are written the same way from their commits
(README, Rebuilding the released layouts).

Release 2.0 is a new implementation of
the block with release 1.5's record field in the RTL. For the chip nothing
changes at the ports, the pins or the budgets: the outline, the frozen pin
placement (``flow/pins_frozen.tcl``), the supply taps, the modes, the clocks
and the port budgets are release 1.5's, and so are the record fields and every
cycle at the ports. Inside, the placement, the clock tree, the scan chains'
order and the timing views are new, and the layout holds 45 clusters of spare
cells (630 cells, 1.0% of the standard-cell area) for later fixes in metal
alone (specification, Spare cells). The spares never switch and add about
0.12 uW of leakage.

Release 1.5 adds the frame's displacement to bits [21:14] of every record
(interface description, Records). For the chip this is the one change: a
decoder that checked bits [23:14] for zero must now read bits [21:14] as a
signed number of tile rows, and bits [23:22] stay zero. The outline, pins,
ports, grid, clock tree, scan chains, MBIST and every other field and cycle of
release 1.4 are unchanged, since release 1.5 is release 1.4's routed layout
with 16 buffers added in fill sites and 28 nets rerouted (Release 1.5 record).
The record bits were flops driving their ports in release 1.4 as well, so the
ports' arcs keep their form. Release 1.5's hand-off views were written by
``make handoff`` from the ECO layout at its release commit.

Release 1.4 (run ``r14``, commit 46b1d16) keeps the outline, the pins, the
ports, the grid, the clocks and every port behaviour of release 1.3, and
changes the netlist and the placement inside the block to draw less power.
Its slack, clock-tree, drop and power figures are in the README's table of
targets and in the run records; its hand-off views were written and read
back as those of release 1.3 were (Hand-off record). The sections below give the figures of release 1.3, whose
timing views, clock insertion and drop differ from release 1.4's.

The figures below are those of the release 1.3 layout, built in
the working tree at commit 7c0a962 as run ``g2``, where the sign-off command
passed. Release 1.3 is the release 1.2 layout (run ``f1``) with decoupling
cells in part of the rows' gaps and wider fillers in the rest, placed before
detailed routing. Its pins, clock tree, scan chains and MBIST cycles are those
of release 1.2: the project's own checks and the hand-off views were run again
on run ``g2`` and gave the same figures, except where a section names run
``g2``.

Placement at the chip level
---------------------------

The west edge faces the image pipeline. ``in_valid`` and ``in_data`` enter
between 471.66 and 498.54 um from the bottom of that edge and are captured by
registers just inside it, so the pipeline's launching registers must sit
within the 3.3 ns input budget of the pins. The east edge faces the channel to
the decoder. Records leave from registers at the east edge and the decoder has
3.65 ns of the 7.30 ns cycle for its wiring and capture. Clocks, resets, the
ring and the test pins are on the north edge, between 1,604.64 and 1,899.36 um
from the west side of the die.

Pins
----

Every signal pin is a rectangle of 0.20 by 0.72 um with its long side normal
to the edge, on Metal3 on the west and east edges and on Metal2 on the north
edge. No signal pin is on the south edge. Positions are pin centres in um from
the die's lower-left corner. The tables were generated by
``scripts/pin_table.py`` from the routed DEF of the release 1.2 layout (run
``f1``, commit 1d4e576, ``build/flow/def/6_final.def``), and a bus is given
by its lowest and highest pin and the spacing between neighbouring pins. A bus
whose bits are placed in the text order of their names (``in_data[0]``,
``in_data[10]`` to ``in_data[19]``, ``in_data[1]``, ``in_data[20]`` and so on)
is marked "by name". The bits of ``out_data`` are placed by the pin placer in
no fixed order, and ``scan_in[6]`` to ``scan_in[0]`` run west to east with
``scan_in[7]`` between ``scan_in[2]`` and ``scan_in[1]`` and ``clk`` between
``scan_in[1]`` and ``scan_in[0]``. The DEF and the abstract give the position
of each bit.

The pins of release 1.2 are not those of release 1.1 (run ``rel11``, commit
74daff2). The pin placer places the pins again after global placement, within
the regions that the floorplan gives each edge, and the new placement moved 93
of the 127 signal pins. The west pins (``in_valid``, ``in_data``) and the ten
supply taps are where they were. On the north edge every pin but
``scan_in[1]`` moved, by up to 37 um, and the order of the single pins
changed, while the group still spans 1,604.64 to 1,899.36 um. On the east edge
every pin moved, by up to 38 um, and ``out_data`` now reaches 501.90 um (492.66
um at release 1.1). A chip that placed the block of release 1.1 must route to
the new positions. From release 1.2 on the pins are frozen: the flow places
every signal pin, fixed, from a table taken from this layout
(``flow/pins_frozen.tcl``), and the later pin placement leaves them, so a
change of the netlist no longer moves them.

.. list-table:: West edge, pin centres in um along y
   :header-rows: 1

   * - Port
     - Direction
     - Layer
     - Bits
     - Centre or lowest
     - Highest
     - Spacing
     - Bit order
   * - ``in_data``
     - input
     - Metal3
     - 31:0
     - 471.66
     - 497.70
     - 0.84
     - by name
   * - ``in_valid``
     - input
     - Metal3
     -
     - 498.54
     -
     -
     -

.. list-table:: North edge, pin centres in um along x
   :header-rows: 1

   * - Port
     - Direction
     - Layer
     - Bits
     - Centre or lowest
     - Highest
     - Spacing
     - Bit order
   * - ``mbist_done``
     - output
     - Metal2
     -
     - 1604.64
     -
     -
     -
   * - ``mbist_en``
     - input
     - Metal2
     -
     - 1605.60
     -
     -
     -
   * - ``mbist_fail``
     - output
     - Metal2
     -
     - 1606.56
     -
     -
     -
   * - ``scan_en``
     - input
     - Metal2
     -
     - 1607.52
     -
     -
     -
   * - ``scan_in``
     - input
     - Metal2
     - 7:0
     - 1608.48
     - 1616.16
     - 0.96 to 1.92
     - mixed
   * - ``clk``
     - input
     - Metal2
     -
     - 1615.20
     -
     -
     -
   * - ``scan_out``
     - output
     - Metal2
     - 7:0
     - 1781.28
     - 1803.36
     - 0.96 to 5.76
     - ascending
   * - ``rst_n``
     - input
     - Metal2
     -
     - 1826.40
     -
     -
     -
   * - ``test_mode``
     - input
     - Metal2
     -
     - 1842.72
     -
     -
     -
   * - ``ring_in``
     - input
     - Metal2
     -
     - 1860.96
     -
     -
     -
   * - ``ring_shift``
     - input
     - Metal2
     -
     - 1887.84
     -
     -
     -
   * - ``ring_clk``
     - input
     - Metal2
     -
     - 1896.48
     -
     -
     -
   * - ``ring_rst_n``
     - input
     - Metal2
     -
     - 1897.44
     -
     -
     -
   * - ``ring_update``
     - input
     - Metal2
     -
     - 1898.40
     -
     -
     -
   * - ``ring_out``
     - output
     - Metal2
     -
     - 1899.36
     -
     -
     -

.. list-table:: East edge, pin centres in um along y
   :header-rows: 1

   * - Port
     - Direction
     - Layer
     - Bits
     - Centre or lowest
     - Highest
     - Spacing
     - Bit order
   * - ``out_data``
     - output
     - Metal3
     - 63:0
     - 313.74
     - 501.90
     - 0.84 to 17.64
     - mixed
   * - ``out_valid``
     - output
     - Metal3
     -
     - 397.74
     -
     -
     -

Timing budgets
--------------

Every port budget counts from the register nearest the mean clock arrival of
its clock, at each corner. Setup and hold are signed off at the slow (1.08 V,
125 C), typical and fast corners, with 0.22 ns of setup and 0.05 ns of hold
uncertainty and a derate of 0.95 early and 1.05 late on cells and wires. Each
port is driven by ``sg13g2_buf_4`` and loaded with 20 fF in every mode. The
figures below come from the mode SDCs and agree with the sign-off
configuration and the specification's limits. In the sign-off of run
``f1``, the worst setup slack of the three modes is 0.748 ns at the slow
corner (``func`` and ``mbist``) and the worst hold slack is 0.063 ns at the
fast corner (``func``, ``mbist`` and ``shift``).

.. list-table:: Clocks and held pins by mode
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
   * - ``func``
     - 7.30 ns
     - 50 ns
     - 0
     - 0
     - 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1
     - 0
   * - ``mbist``
     - 7.30 ns
     - 50 ns
     - 0
     - 0
     - 1

.. list-table:: Port delays in ns, maximum with a minimum of 0 throughout
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` and ``mbist``
     - ``shift``
   * - ``in_valid``, ``in_data``
     - ``clk``
     - input 3.3
     - input 3.3
   * - ``out_valid``, ``out_data``
     - ``clk``
     - output 3.65
     - output 3.65
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - output 3.65
     - output 3.65
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - ``ring_clk``
     - input 20.0
     - input 20.0
   * - ``ring_out``
     - ``ring_clk``
     - output 20.0
     - output 20.0
   * - ``scan_in[6:0]``
     - ``clk``
     - input 3.3
     - input 10.0
   * - ``scan_out[6:0]``
     - ``clk``
     - output 3.65
     - output 10.0
   * - ``scan_in[7]``
     - ``ring_clk``
     - input 3.3
     - input 10.0
   * - ``scan_out[7]``
     - ``ring_clk``
     - output 3.65
     - output 10.0
   * - ``scan_en``
     - ``clk`` and ``ring_clk``
     - held at 0
     - input 10.0, held at 1
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most 7.30 from the pin, no hold
     - at most 40.0 from the pin, no hold

``test_mode`` and ``mbist_en`` are held in every mode and have no budget. The
delay on ``scan_en`` in ``shift`` has no effect, because the mode also holds
the pin at 1.

Hold on ``in_data`` has little margin beyond the minimum input delay of 0 ns.
Read back with the chip's registers clocked at the block's mean register
arrival and with no driver, ``in_data`` meets hold by 0.027, 0.051 and 0.038
ns at the slow, typical and fast corners (``in_data[21]``, whose pin presents
0.245 pF). The sign-off's +0.227 ns at the slow corner includes the delay of
the assumed ``sg13g2_buf_4`` driver into that pin, and with the 5% early
derate on the chip's launch clock and a stronger driver the port would miss
hold by up to 0.1 ns. The chip must therefore launch ``in_data`` from
registers clocked no earlier than the block's mean register arrival (Clocks
and resets), and time hold on these ports with its own driver and wire, or
keep at least 0.1 ns of delay in the path. Every other port has 0.10 ns of
hold or more at the fast corner under the same read-back (hand-off record,
Read-back at the chip's clock arrival).

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous and need no phase relation. Both
resets are asserted asynchronously and released through a two-flop
synchronizer on their own clock, so the chip may drive them from any reset
controller. With ``test_mode`` high the synchronizers are bypassed and the
resets come straight from the pins.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - First action after release
   * - ``rst_n``
     - 3 ``clk`` cycles, with ``clk`` running
     - the core acts from the third ``clk`` edge after ``rst_n`` rises and
       accepts a header after 256 further idle cycles. The settings transfer
       that follows without any ring action completes at the eighteenth
       ``clk`` edge at the earliest.
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles, with ``ring_clk`` running
     - ``ring_shift`` and ``ring_update`` act from the third ``ring_clk`` edge
       after ``ring_rst_n`` rises, and a transfer of the default settings
       follows

``mbist_en`` may change only while ``rst_n`` is low, and ``rst_n`` must be
pulsed after every MBIST run. ``ring_clk`` may be stopped at any time when no
settings transfer is pending, that is outside a ring access and the transfer
that follows it (specification, Settings handshake). The core then keeps its
settings, and after a core reset the ring resends them once its clock runs
again.

The clock-tree check of run ``f1`` (``build/checks/final/clock``) gives
the insertion delays below, for an ideal edge at the clock pin. The macros'
clock pins are clocked early by design, to give ``A_DIN`` its hold.

.. list-table:: Clock insertion delay in ns, release 1.2 layout (run ``f1``)
   :header-rows: 1

   * - Sinks
     - Slow
     - Typical
     - Fast
   * - ``clk``, registers
     - 2.337 to 2.619
     - 1.533 to 1.711
     - 1.044 to 1.173
   * - ``clk``, macro clock pins
     - 1.778 to 1.909
     - 1.174 to 1.279
     - 0.815 to 0.910
   * - ``ring_clk``, registers
     - 0.854 to 0.896
     - 0.584 to 0.614
     - 0.427 to 0.450

The skew between the port registers of ``clk`` is 0.169, 0.087 and 0.061 ns
at the slow, typical and fast corners. The port budgets count from the mean
arrival at the registers, so the chip must clock the registers that face the
block at about the register latency in the table. The ``clk`` tree has 1,081
buffers in 8 to 18 stages and the ``ring_clk`` tree 26 buffers in 5 stages,
and the check met all 30 of its targets in this run.

Power
-----

Each rail is fed from five TopMetal2 taps, drawn as block pins of 10 by 4 um,
three on the north edge and two on the south edge. The chip grid must connect
to all five.

.. list-table:: Supply taps, centres in um
   :header-rows: 1

   * - Rail
     - North edge
     - South edge
   * - ``VDD``
     - (449.92, 1364.26), (1349.76, 1364.26), (2249.60, 1364.26)
     - (674.88, 61.66), (2024.64, 61.66)
   * - ``VSS``
     - (449.92, 1314.16), (1349.76, 1314.16), (2249.60, 1314.16)
     - (674.88, 11.56), (2024.64, 11.56)

At full load the block draws 51.42 mW over the tracking phase of a frame, that
is 42.8 mA on each rail at 1.2 V, by the sign-off command's ``power`` check in
run ``g2``. The project's power check on the same layout gives 26.216 mW
averaged over the whole frame at full load, 10.154 mW at a quarter of the
load and 1.131 mW when idle. The last two are 38.0% and 4.5% of the
full-load standard-cell power. The block holds 1.5 nF of decoupling cells
(44,276 cells), which leak 0.033 mW of these figures. Tracking lasts about 23 us, which is
long enough to count as static for the chip grid. These are estimates at the
typical corner.

The chip's static-drop limit is 2% per rail at 1.25 times full-load power,
and the drops of the chip grid and of the block add. The block's limit in the
specification is 1.6% at full load, measured from its taps, which is 2% at
1.25 times. At its limit the block would therefore take all of the chip's
limit, and the chip grid gets only the margin that the block leaves. The
sign-off command's ``ir`` check in run ``g2``, at the sign-off power of
51.42 mW, gives the following worst points.

.. list-table:: Static drop of the block, release 1.3 layout (run ``g2``)
   :header-rows: 1

   * - Rail
     - Worst at full load
     - At 1.25 times
     - Limit
     - Worst point (um)
   * - ``VDD``
     - 12.00 mV (1.00%)
     - 1.25%
     - 1.6% (2% at 1.25 times)
     - ``rebuffer17238`` at (1913, 986)
   * - ``VSS``
     - 13.66 mV (1.14%)
     - 1.42%
     - 1.6% (2% at 1.25 times)
     - ``clkbuf_leaf_24__2451_`` at (1775, 990)

With these figures the chip grid may drop only up to 0.58% per rail, from the
supply to the block's taps, at 1.25 times the block's full-load current. Both
worst points lie in the upper half of the core, between the north taps at
1,349.76 and 2,249.60 um, on two standard-cell rows along the south edge of
the lanes' placement regions (986.6 and 990.4 um from the die's bottom). Over
1,400 to 2,100 um these rows draw 0.79 and 0.77 mW in the tracking window,
five to twenty times the rows around them, almost all of it in timing-repair
buffers (``rebuffer*``) and clock buffers of the array. The regions admit
only the lanes' own cells, so the buffers that repair the lanes' broadcast
nets are legalized onto the first free rows outside them.

.. figure:: pebble_trk_ir_full_load.png

   Static drop of ``VDD`` and rise of ``VSS`` at full load over the tracking
   window, from the sign-off of the release 1.3 layout (run ``g2``).

Scan
----

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` flops and chain 7
the ``ring_clk`` flops, so no chain crosses a clock, and chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``. The lengths below are those that the
scan shift check counted on the routed netlist of run ``g2``, the same as
in releases 1.0 to 1.2.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 6
     - ``clk``
     - 982
   * - 7
     - ``ring_clk``
     - 156

To shift, the chip sets ``test_mode`` and ``scan_en`` high and ``mbist_en``
low, and runs both clocks at 25 MHz. ``test_mode`` also bypasses the reset
synchronizers, so ``rst_n`` and ``ring_rst_n`` must be held high during
shift. The tail of each chain reaches ``scan_out`` through an AND with
``scan_en``, so the scan outputs are low in function.

Memory BIST
-----------

The chip starts MBIST by setting ``mbist_en`` high while ``rst_n`` is low and
releasing ``rst_n`` with ``clk`` running at 7.30 ns, ``test_mode`` and
``scan_en`` low. A March C- runs on all 12 macros at once. ``mbist_done``
rises at the 2,582nd ``clk`` edge after ``rst_n`` rises, and ``mbist_fail`` is
valid from then on, high when any macro failed. Both hold until the next core
reset. While ``mbist_en`` is high the west stream is ignored and
``out_valid`` stays low. The macros' contents are undefined afterwards, so a
core reset with ``mbist_en`` low must follow before any frame is sent.

The march was simulated with zero delay on the routed netlist of run
``g2`` in 13 runs, one with sound macros and one with a stuck bit in each
of the 12 macros (MBIST on the final netlist). Every run ended with
``mbist_done`` at the 2,582nd edge and the expected ``mbist_fail``.

Hand-off views
--------------

``make handoff`` writes the views from the routed database into
``build/handoff``. The views of the release 1.3 layout (run ``g2``, commit
7c0a962) were written and read back as the hand-off record describes. The
views written with other constraints, to which this section compares the
delivered view, were written from the freeze layout. Every Liberty view and
every timing figure below is taken in a session with one corner loaded,
because a session that holds several corners gives the fast view the slow
clock-to-output.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
     - Left out
   * - Layout
     - ``pebble_trk.gds``
     - the merged layout of the final database, with the project's own metal
       fill on Metal1 to TopMetal2 (464,189 shapes) and the decoupling cells
     - nothing; the kit's density and extra rules, which the sign-off's DRC
       leaves out at this size, were run once on run ``g2`` and found no
       marker outside the SRAM macros
   * - Abstract
     - ``pebble_trk.lef``
     - pins, antenna areas and obstructions on Metal1 to TopMetal2
     - nothing that the chip's placement and routing read
   * - Netlist
     - ``pebble_trk.v``
     - the routed netlist with its antenna diodes (28 in release 1.3) and
       decoupling cells (44,276), written from the database
     - fill cells, which hold no device, and the supply pins
   * - Parasitics
     - ``pebble_trk_CORNER.spef``
     - one extraction with the kit's nominal rules, with its capacitance
       scaled by 1.12 for the slow corner and 0.88 for the fast corner
     - nothing; resistance is not scaled, as in sign-off
   * - Constraints
     - ``pebble_trk_MODE.sdc``
     - each mode as sign-off reads it, with clocks propagated and port budgets
       counted from the register nearest the mean clock arrival at the slow
       corner
     - nothing; the mode's driving cell and port loads stay, so that the block
       can be timed alone
   * - Timing
     - ``pebble_trk_CORNER.lib``
     - the functional mode at the slow, typical and fast corners, each from
       its own SPEF
     - the chip's drivers and loads, the test modes, the paths inside the
       block, and the exceptions in the table below

The SPEF is the same extraction that sign-off scales for its corners, so the
chip should read the file of each corner with ``read_spef -corner`` rather
than scale one file itself. The netlist is written from the database because
the flow's own netlist leaves out the antenna diodes, whose pins the SPEF
names, and the decoupling cells, whose transistors the GDS holds.

The Liberty views are written from ``constraints/pebble_trk_view.sdc``, which
reads the functional mode's SDC with ``set_driving_cell`` and ``set_load``
turned off. The chip drives and loads each port with its own cells and wires,
so a view must hold only the block's own arcs and pin capacitance. The
hand-off step checks this on the constraints that each Liberty session wrote
(``build/handoff/check/view_CORNER.sdc``), not on the Liberty itself, because
the layout tool's arcs do not move with the driver, so the Liberty would look
the same either way. The port
delays are kept, because they do not enter the arcs. A view written without
them, or with every budget 1 ns larger, was identical to the one written
with them. The test pins (``test_mode``, ``scan_en``, ``mbist_en``) have no
arcs and ``scan_out`` has no arcs, since the functional mode holds the test
pins. The chip times scan shift and MBIST with the netlist, the SPEF and the
mode's SDC.

The views give the clock insertion delay to the block's registers as the
clock tree path arcs of ``clk``, for an ideal edge at the pin. At the
smallest input slew the arcs of release 1.2 lie within 0.05 ns of the
clock-tree check under Clocks and resets at the slow corner, and up to 0.11 ns
below it at the typical and fast corners (run ``f1``). The netlist of release
1.3, read with each corner's SPEF and the functional SDC, met setup at every
corner with hold slack of +0.280, +0.154 and +0.063 ns at slow, typical and
fast (run ``g2``). The fast view holds the fast corner's own delays: 1.18 ns
from ``clk`` to ``out_valid`` at the smallest slew and load, against 2.90 ns
in the slow view.

Exceptions that the timing view leaves out
------------------------------------------

The view leaves out every exception that has ``-to`` or ``-through``. A view
written with all of the exceptions removed differs from the delivered view
only in the removal arcs of ``rst_n`` and ``ring_rst_n``, which shows that
none of the exceptions below changes an arc. No port of the block reaches a
register of the other clock, so each clock crossing lies inside the block,
where a timing view holds no arc.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - The view without it
     - Effect at the chip
   * - ``set_max_delay`` one core period ``-ignore_clock_latency``
       ``-from clk -to ring_clk``
     - ``func``, ``mbist``, ``shift`` (40 ns)
     - unchanged; the settings and status crossings run from register to
       register inside the block
     - none; the crossings are closed by the block's sign-off, and the chip
       sees no arc that it could time against the wrong clock
   * - ``set_false_path -hold -from clk -to ring_clk``
     - ``func``, ``mbist``, ``shift``
     - unchanged, as above
     - none, as above
   * - ``set_max_delay`` one core period ``-ignore_clock_latency``
       ``-from ring_clk -to clk``
     - ``func``, ``mbist``, ``shift`` (40 ns)
     - unchanged, as above
     - none, as above
   * - ``set_false_path -hold -from ring_clk -to clk``
     - ``func``, ``mbist``, ``shift``
     - unchanged, as above
     - none, as above
   * - ``set_max_delay`` one core period ``-ignore_clock_latency``
       ``-from {rst_n ring_rst_n}``
     - ``func``, ``mbist``, ``shift``
     - unchanged; a Liberty arc cannot hold a bound, so each reset pin keeps
       the recovery arc of its synchronizer's first stage against its own
       clock
     - the chip bounds each reset pin in its own SDC, as the block does; with
       the block's bound at the chip, the ring reset met it by 6.774 ns at the
       slow corner in the views of runs ``f1`` and ``g2``
   * - ``set_false_path -hold -from {rst_n ring_rst_n}``
     - ``func``, ``mbist``, ``shift``
     - carried; the reset pins have no removal arc
     - the same as the block
   * - ``set_max_delay 20.0 -from scan_en -to scan_out[*]``
     - layout only, in no mode
     - no arc from ``scan_en``, which the functional mode holds at 0
     - none; scan shift is timed from the netlist and the ``shift`` SDC

Known limits
------------

* The specification's drop limit for the block, 1.6% at full load, is the
  whole of the chip's 2% at 1.25 times full load. A block at its limit would
  leave the chip grid nothing, so the chip grid's share must come from the
  block's measured margin. On the release 1.3 layout (run ``g2``) that
  margin is 0.58% per rail at 1.25 times full load, set by ``VSS`` (Power).
* The edge at which the tracker is ready for the next header depends on the
  outcome of the candidates and on the template reads. The image pipeline
  must therefore keep ``in_valid`` low from edge ``t_T + 1`` to ``t_T + X``,
  where ``t_T`` is the edge that samples the last trailer word and
  ``X = 40 + n * P + 12 * m`` for ``n`` live slots, ``m`` candidates and
  ``P = 48`` cycles at 8 lanes. A word sampled earlier may be refused as early.
* Every power figure is an estimate at the typical corner. The slow and fast
  corners and the ``shift`` and ``mbist`` modes have no power figure.
* ``scan_out`` is low in function and has no arc in the Liberty views.
  Scan shift and MBIST must be timed with the netlist, the SPEF and the mode's
  SDC.
* The macros' ``A_BIST_CLK`` pins are driven by the ``clk`` tree but have no
  clock role in the macro Liberty, so the chip's timing sees them as plain
  loads. The macros are timed from ``A_CLK``, which the same gate drives.
* No mode times a capture cycle with ``test_mode`` high and ``scan_en`` low.
* The hand-off views are rebuilt by ``make handoff`` from the layout in
  ``build/flow``; none is committed, so the chip must build them from the
  commit of the release that it integrates (README, Rebuilding the released
  layouts).
