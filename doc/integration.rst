Pebble-TRK integration notes
============================

``pebble_trk`` is a flat hard block with its own power grid up to TopMetal2.
Signals use Metal1 to Metal5 only, so the chip can route over the block on
TopMetal1 and TopMetal2 only where its own straps leave room. The hand-off
views are listed at the end of these notes.

Placement at the chip level
---------------------------

The west edge faces the image pipeline. ``in_valid`` and ``in_data`` enter
near the middle of that edge and are captured by registers just inside it, so
the pipeline's launching registers must sit within the 3.3 ns input budget of
the pins. The east edge faces the channel to the decoder. Records leave from
registers at the east edge and the decoder has 3.65 ns of the 7.30 ns cycle
for its wiring and capture. Clocks, resets, the ring and the test pins are on
the north edge.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous and need no phase relation. Both
resets are asserted asynchronously and released inside the block, so the chip
may drive them from any reset controller, held for at least 3 cycles of their
own clock with the clock running. ``rst_n`` must be pulsed after every MBIST
run and whenever ``mbist_en`` changes. ``ring_clk`` may be stopped at any time
outside a ring access: the core keeps its settings, and after a core reset
the ring resends them once its clock runs again.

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

At full load the block draws 59.8 mW over the tracking phase of a frame, that
is 49.8 mA on each rail at 1.2 V, and 31.0 mW averaged over the whole frame.
Tracking lasts about 23 us, which is long enough to count as static for the
chip grid. These are estimates at the typical corner.

The chip's static-drop limit is 2% per rail at 1.25 times full-load power,
and the drops of the chip grid and of the block add. The block's limit in the
specification is 1.6% at full load, measured from its taps, which is 2% at
1.25 times. At its limit the block would therefore take all of the chip's
limit, and the chip grid gets only the margin that the block leaves. The
sign-off command's ``ir`` check on the freeze layout, at the sign-off power
of 59.8 mW, gives the following worst points.

.. list-table:: Static drop of the block, freeze layout
   :header-rows: 1

   * - Rail
     - Worst at full load
     - At 1.25 times
     - Limit
     - Worst point (um)
   * - ``VDD``
     - 6.87 mV (0.57%)
     - 0.72%
     - 1.6% (2% at 1.25 times)
     - ``clkbuf_0_u_corr_g_lane_5__u_lane__0004_`` at (2126.86, 745.11)
   * - ``VSS``
     - 7.01 mV (0.58%)
     - 0.73%
     - 1.6% (2% at 1.25 times)
     - ``clkbuf_0_u_corr_g_lane_1__u_lane__0006_`` at (2677.40, 771.42)

With these figures the chip grid may drop up to 1.27% per rail, from the
supply to the block's taps, at 1.25 times the block's full-load current. Both
worst points are clock buffers of the correlation array, at mid-height in the
east half of the core, where the north and south taps are farthest away.

.. figure:: pebble_trk_ir_full_load.png

   Static drop of ``VDD`` and rise of ``VSS`` at full load over the tracking
   window, from the sign-off run above.

Test
----

Scan has eight chains on ``scan_in`` and ``scan_out``, chain 7 on
``ring_clk`` and the others on ``clk``. During shift both clocks run at 25 MHz
with ``test_mode`` and ``scan_en`` high. MBIST is started by holding
``mbist_en`` high through a core reset and ends with ``mbist_done`` high.
``mbist_fail`` is valid once ``mbist_done`` is high.

Hand-off views
--------------

``make handoff`` writes the views from the routed database into
``build/handoff``. Every Liberty view and every timing figure below is taken in
a session with one corner loaded, because a session that holds several
corners gives the fast view the slow clock-to-output.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
     - Left out
   * - Layout
     - ``pebble_trk.gds``
     - the merged layout of the final database
     - metal fill and the kit's density rules
   * - Abstract
     - ``pebble_trk.lef``
     - pins, antenna areas and obstructions on Metal1 to TopMetal2
     - nothing that the chip's placement and routing read
   * - Netlist
     - ``pebble_trk.v``
     - the routed netlist with its 31 antenna diodes, written from the database
     - fill cells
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
names.

The Liberty views are written from ``constraints/pebble_trk_view.sdc``, which
reads the functional mode's SDC with ``set_driving_cell`` and ``set_load``
turned off. The chip drives and loads each port with its own cells and wires,
so a view must hold only the block's own arcs and pin capacitance. The port
delays are kept, because they do not enter the arcs. A view written without
them, or with every budget 1 ns larger, was identical to the one written
with them. The test pins (``test_mode``, ``scan_en``, ``mbist_en``) have no
arcs and ``scan_out`` has no arcs, since the functional mode holds the test
pins. The chip times scan shift and MBIST with the netlist, the SPEF and the
mode's SDC.

The views give the clock insertion delay to the block's registers as the
clock tree path arcs of ``clk``. It is 2.29 to 3.20 ns at the slow corner,
1.43 to 1.96 ns at the typical corner and 0.94 to 1.29 ns at the fast corner,
for an ideal edge at the pin. The port budgets of 3.3 ns in and 3.65 ns out
count from the mean arrival at the registers, so the chip must clock the
registers that face the block at about that latency.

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
       the block's bound at the chip, the ring reset met it by 6.836 ns at the
       slow corner
   * - ``set_false_path -hold -from {rst_n ring_rst_n}``
     - ``func``, ``mbist``, ``shift``
     - carried; the reset pins have no removal arc
     - the same as the block
   * - ``set_max_delay 20.0 -from scan_en -to scan_out[*]``
     - layout only, in no mode
     - no arc from ``scan_en``, which the functional mode holds at 0
     - none; scan shift is timed from the netlist and the ``shift`` SDC

