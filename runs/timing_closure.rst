Timing margin
=============

At freeze the sign-off gave +0.039 ns of setup slack at the slow corner in
``func`` and ``mbist`` and +0.065 ns of hold slack at the fast corner. The
worst paths were read again after the clock tree and the row of lanes, on the
sign-off timing of run r7 (``signoff run --only slack,clocks,electrical``, the
layout of commit 80d6e97).

Setup at the slow corner (``func``; ``mbist`` is the same):

.. list-table::
   :header-rows: 1

   * - Freeze path
     - Slack (ns)
     - r7 path
     - Slack (ns)
   * - ``u_predict.phase[5]`` to ``u_window.sel_rows[57]``
     - +0.039
     - ``u_window.sel_rows[153]`` to ``u_corr.g_lane[7].u_lane.row_sum[2]``
     - +0.426
   * - ``u_predict.phase[3]`` to ``u_window.sel_rows[146]``
     - +0.084
     - ``u_predict.cur_row[2]`` to the enable of ``u_window.clockgate$_459``
     - +0.442
   * - ``u_wbank7.dout[19]`` to ``u_window.tw_data[51]``
     - +0.269
     - ``u_window.sel_rows[153]`` to ``u_corr.g_lane[6].u_lane.row_sum[4]``
     - +0.474

Hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - Freeze path
     - Slack (ns)
     - r7 path
     - Slack (ns)
   * - ``u_wbank0.bist_data_q`` to the macro's BIST data
     - +0.066
     - ``u_wbank6.bist_addr_q[3]`` to the macro's BIST address
     - +0.073
   * - ``in_data[10]`` to ``u_clkctl.in_cap_data[10]``
     - +0.073
     - ``u_tmpl1.bist_data_q`` to the macro's BIST data
     - +0.080
   * - ``u_ingest.g_chan[1].chan_data[63]`` to ``u_wbank2`` write data
     - +0.078
     - ``u_ring.dirty`` to ``u_ring.chain[9]`` (``ring_clk``)
     - +0.136

The setup paths at freeze ran from the predictor's phase counter, in the
south, to the window's selected rows and to the template write data, through
clock arrivals that differed by up to 0.8 ns across the 25 to 35 stages of
the old tree. With the tree's insertion at 2.7 ns and both ends of those paths
on the same few branches, they now have over 2 ns of slack. The worst setup
path is now the operand row into a lane's row sum, from the window's selected
rows below the lanes into the lane row, with 0.43 ns in hand.

Two causes were fixed on the way (runs r1 and r6 of the routing record). In r1
a template write-data path missed by 0.030 ns: a weak cell drove 121 fF at
1.6 ns of slew, and the path lost 0.5 ns between the flow's nominal
extraction and the sign-off's slow corner. Data nets are now held to 0.75 ns
of transition in the flow's constraints. In r6 the sign-off found 202 SRAM
read-data pins driving up to 163 fF against their 64 fF limit; the views state
the limit as ``"6.4e-14"`` in a picofarad library, which the flow read as
zero and could not repair, and the flow now reads copies of the views with
the limit in picofarads.

The worst hold paths are into the SRAMs' BIST pins, which need up to 0.35 ns
of hold against a clock that the tree brings 0.2 ns early at the fast corner.
They are closed by hold buffers with about 0.07 ns in hand, close to the
flow's hold margin of 0.1 ns. No exception was added.

Slack is positive in every mode at all three corners:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - ``func``, ``mbist``
     - +0.426 / +2.455 / +2.850
     - +0.201 / +0.134 / +0.073
   * - ``shift``
     - +14.79 / +16.77 / +17.89
     - +0.233 / +0.169 / +0.095

Unchecked: the hold margin at the SRAM BIST pins was not widened; a larger
flow margin there would cost hold buffers on every BIST pin for 0.03 ns.

Release layout
--------------

The two-column grid stacks (routing record) changed the placement, and the
clean-checkout sign-off of commit 326eddb gives:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - ``func``, ``mbist``
     - +0.789 / +2.333 / +2.748
     - +0.125 / +0.079 / +0.040
   * - ``shift``
     - +15.76 / +17.35 / +18.26
     - +0.252 / +0.159 / +0.078

The worst setup path is again the predictor's phase into the window's
selected rows (``u_predict.phase[4]`` to ``u_window.sel_rows[159]``,
+0.789 ns). The worst hold paths are the ingest write data into the banks'
``A_DIN`` at the fast corner (``u_ingest.g_chan[2].chan_data[42]`` to
``u_wbank4``, +0.040 ns), against the macros' early clock. They are held by
hold buffers to the flow's margin of 0.1 ns, of which sign-off sees 0.04 ns
with its own extraction. The hold margin is thinner than at freeze (+0.065 ns)
and was not widened: a larger flow margin costs hold buffers on every bank
data pin, and it is listed as a weakness in the README.

Hold at the macros' pins
------------------------

With the scan order fixed (run s1), sign-off hold at the fast corner fell to
+0.029 ns, again on the ingest write data into the banks' ``A_DIN``
(``u_ingest.g_chan[2].chan_data[32]`` to ``u_wbank5``), where the flow's own
timing read its margin of 0.1 ns. The flow reads these macro paths about
0.07 ns better than the sign-off's extraction does. After global routing the
flow now raises the hold uncertainty at the macros' clock pins by that much,
repairs hold once more and sets the uncertainty back, so these paths alone
get the extra delay.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock pins with the raised uncertainty
     - Hold buffers added
     - Worst hold, fast corner (ns)
     - Worst setup, slow corner (ns)
   * - s1
     - none
     - 0
     - +0.029 (``A_DIN`` of ``u_wbank5``)
     - +0.814
   * - s2
     - ``A_CLK`` of the banks
     - 178
     - +0.062 (``A_BIST_ADDR`` of ``u_wbank6``)
     - n/a
   * - s3
     - ``A_CLK`` of every macro
     - 280
     - +0.056 (``A_BIST_ADDR`` of ``u_wbank6``)
     - n/a
   * - s4
     - ``A_CLK`` and ``A_BIST_CLK`` of every macro
     - 313
     - +0.071 (``A_BIST_DIN`` of ``u_tmpl1``)
     - +0.858

The BIST pins are timed against ``A_BIST_CLK``, which the same gate drives,
so they needed their own entry. On s4 the sign-off still reads the macro
paths 0.03 ns worse than the flow's margin; the worst hold outside the macros
is +0.082 ns (``shift``) and +0.150 ns (``func``, ring).

Release 1.2 layout
------------------

The ingest's isolation, the gate placement before the scan stitch and the
gates locked before the tree moved the worst paths. Sign-off figures of each
run (``signoff run --only slack,clocks``, or the whole run for f1):

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup, slow corner (ns)
     - Worst hold, fast corner (ns)
   * - i1
     - +0.852 (``u_window.sel_rows`` to a lane's ``row_sum``)
     - +0.051 (``u_ring.settings_pending`` to ``u_ingest.settings_active``)
   * - i2
     - +0.495 (``u_predict.cur_row`` to ``u_window.bank_addr``)
     - +0.050 (the same pair of registers)
   * - i3, f1
     - +0.748 (``A_DOUT`` of ``u_wbank1`` to its read register)
     - +0.063 (``u_window.bank_wen`` to the scan input of a ``tag_shift`` flop)

In run i2, which moved the enable flops to their gates after the tree, the
window's bank address logic read 0.27 ns worse at sign-off than in the flow's
estimate, through a chain of ``inv_1`` repair buffers with 0.5 ns slews
across 380 um. The cause was not traced further, since i3 dropped that move. On the release layout the four worst
setup paths in ``func`` and ``mbist`` are two bank reads (+0.748 and +0.883 ns)
and a window row into a lane's sum (+0.879 ns); the worst hold paths at fast
are scan inputs from neighbouring flops (+0.063 to +0.071 ns), which the
functional constraints time too. ``shift`` keeps more than 16 ns of setup.

ECO stage on the release 1.3 layout
-----------------------------------

``make flow-eco`` (``flow/eco.tcl``) had not been run since the metal fill
came in. Run on the release 1.3 layout (g2), it showed four faults, each
fixed at its cause:

.. list-table::
   :header-rows: 1

   * - Fault
     - Fix
   * - ``remove_fillers`` took all 44,276 decoupling cells, since the kit
       marks them as fillers, and the refill used fill cells alone: Activ
       would have fallen to 33.2%
     - the decoupling cells are locked through the round and counted, and the
       round stops if any is lost (``FLW 951``)
   * - the setup repair ran on a layout that met timing and, as the layout
       tool sizes every cell together before detailed routing, resized 5,243
       cells and removed 1,845 buffers
     - each repair runs only when its check misses, and on the cells of the
       failing paths alone (``tools/``)
   * - the router found no access to 1,678 pins, shut in by the metal fill
     - the fill is taken out before routing and put back after it
   * - the ECO's GDS stopped on the SRAMs' bit-cell kit cells, which the kit
       ships without shapes, and on an unset variable of the stream script
     - both are set in the ECO's stream recipe

After the fixes the round ended with the GDS, no routing violation and all
44,276 decoupling cells in place. It still added 56 hold buffers and resized
six cells, reading hold at the west inputs (``in_data`` into
``u_clkctl.in_cap_data``) and at the east outputs 0.29 ns short, where
sign-off reads +0.167 ns or more. This record first put that down to the slow
and fast corners being loaded in one session; that was wrong.

The ECO's timing view (run g2-eco)
----------------------------------

The round's extraction never reached its timing: the layout tool times the
extracted wires only once they are written to a SPEF and read back (its log
line is kept in ``tools/``), so the round timed the routed layout without
wires. Sessions on the release 1.3 layout (run g2), each reading the flow's
constraints after the parasitics, show the cause and rule out the corners:

.. list-table::
   :header-rows: 1

   * - Session
     - Worst setup (ns)
     - Worst hold (ns)
   * - slow and fast loaded, extraction not read back (the old round)
     - +1.524
     - -0.287
   * - slow alone, extraction not read back
     - +1.524
     - -0.287 (slow)
   * - fast alone, extraction not read back
     - +2.975 (fast)
     - -0.121
   * - slow alone, the platform's rules read back from a SPEF
     - +0.853
     - +0.252 (slow)
   * - fast alone, the same
     - +2.757 (fast)
     - +0.076
   * - slow and fast loaded, the same SPEF for both
     - +0.853
     - +0.077
   * - slow and fast loaded, the kit's nominal rules, capacitance scaled by
       1.12 (slow) and 0.88 (fast) as sign-off does (the round now)
     - +0.728
     - +0.056
   * - sign-off ``slack`` (``func``, ``mbist``; hold over all three modes)
     - +0.748
     - +0.063

With the extraction read back, two corners in one session read what the two
single-corner sessions read (within 1 ps), since neither clock of this block
is generated or divided. The round therefore keeps both corners, so that a
hold repair still sees the slow corner's setup. It now extracts as sign-off
does, once with the kit's nominal rules, writes one SPEF a corner with the
capacitance scaled, and reads each into its corner (``flow/eco.mk`` holds the
rules and factors). It reports each corner's worst paths after the round and
fails the stage if either check misses (``FLW 958``).

On the release 1.3 layout the round now reads setup +0.728 ns and hold
+0.056 ns, 20 ps and 7 ps on the safe side of sign-off, repairs nothing
(``FLW 950``: 0 cells new, resized or moved, 0 nets rerouted), keeps the
44,276 decoupling cells and writes a DEF equal to the release layout's except
for the names of six filler cells (same masters and places, named
``FILLER_ANT_n`` in the release layout and by row in the ECO's). A round with nothing to mend therefore
leaves the signed-off layout as it is.

ECO trials (runs eco-a, eco-b, eco-bad)
---------------------------------------

To see the round mend misses, trial rounds on the release 1.3 layout read a
trial constraint after the flow's through ``ECO_TRIAL_SDC``
(``tests/cases/eco_trial``); the trial constraints are not the block's. Each
started from a copy of run g2's build and ran at 8 threads; rerun from commit
3515044, eco-a and eco-b gave the same DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Trial constraint
     - Round's hold before
     - Repair
     - Routing
     - Round's slack after (setup, hold)
   * - eco-a
     - ``hold_wide.sdc``: hold uncertainty 0.15 ns (0.05 in the block's)
     - -0.044 ns, 4,049 endpoints
     - 4,876 hold buffers, 773 cells resized (+2.5% area)
     - 9,836 nets rerouted; the router's 1,539 first-pass violations to 0,
       25 antenna violations repaired to 0
     - +0.730, +0.098 ns (against the trial constraint)
   * - eco-b
     - ``hold_small.sdc``: hold uncertainty 0.12 ns
     - -0.014 ns, 1,358 endpoints
     - 2,584 hold buffers, 541 cells resized (+1.3% area)
     - 5,390 nets rerouted; 828 first-pass violations to 0, 8 antenna
       violations repaired to 0
     - +0.726, +0.100 ns
   * - eco-bad
     - ``setup_unmet.sdc``: 0.05 ns from ``in_valid`` to its registers
     - setup -5.23 ns, 8 endpoints
     - none possible (the repair reports it cannot meet them)
     - no change
     - -5.230, +0.056 ns: the stage fails (``FLW 958``)

A hold miss of 14 ps brings repair of 1,358 endpoints because the repair
aims at the flow's hold margin of 0.1 ns (``HOLD_SLACK_MARGIN``) above the
trial constraint, and the fast corner's hold slack lies in a narrow band: over
4,000 endpoints lie within 0.1 ns of the worst. Both repairing rounds kept
all 44,276 decoupling cells and ended with no routing or antenna violation;
each took under a minute.

The whole sign-off on eco-b's layout (``signoff run signoff/pebble_trk.toml``
with the ``flow`` entry pointing at a folder that links eco-b's DEF, GDS and
synthesized netlist, in its own output folder) passed 29 checks, DRC and LVS
included, and failed only ``record``, whose cell area (914,100 um2 against the
release's 889,700) belongs to the release layout. Against the release 1.3
layout:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3 (g2)
     - eco-b
   * - Setup, slow corner (``func``, ``mbist``)
     - +0.748 ns
     - +0.840 ns
   * - Hold, fast / typical / slow
     - +0.063 / +0.166 / +0.297 ns
     - +0.155 / +0.273 / +0.424 ns
   * - Power, full-load tracking window, typical
     - 51.42 mW
     - 51.67 mW
   * - Drop, VSS / VDD
     - 1.14% / 1.00%
     - 1.14% / 1.00%
   * - Cell area
     - 889,700 um2
     - 914,100 um2

The project's own checks on eco-b's layout (``make checks
CHECKS_STAGE=final``, its own ``CHECKS_DIR``) pass 11 of 11, with the clock
tree's 30 targets met and MBIST on its netlist 13 of 13. Quarter load rises
to 38.13% of full-load standard-cell power (9.623 of 25.240 mW; idle 4.6%),
against 38.00% on the release: the hold buffers toggle with the data, so
quarter load keeps only 1.87 points of the 2 asked below its bar of 40%.

The round therefore mends hold misses on the routed database, and its layout
signs off. The release stays the layout before the ECO: eco-b's wider hold
margin was bought with a trial constraint, and it costs the quarter-load
margin that the specification asks for.

Release 1.4
-----------

The power recovery (Power record, Release 1.4) changed the netlist and the
placement, and the sign-off's slack and electrical checks were run on its
trial layouts before the release. Two things failed that the flow had not
seen.

Hold at the fast corner came to +0.056 ns on the layout of run e16, against
the release goal of no less than release 1.3's +0.063 ns, on the banks' data
pins (``u_ingest.g_chan[1].chan_data[36]`` to ``u_wbank2.u_macro``, 0.0564
ns) and between flops (``u_window.bank_addr[0]`` to
``u_window.tag_shift[6]``, 0.0617 ns). The flow's view at global route read
these paths 0.04 to 0.1 ns better. After global routing the macros' data pins
are now repaired with a hold uncertainty of 0.15 ns instead of 0.12 ns, and
every path once more with 0.04 ns more margin than ``HOLD_SLACK_MARGIN``
(``flow/post_grt.tcl``): 280 and 409 hold buffers on the release layout.

The SRAMs' read data pins allow 64 fF. Sign-off scales the extracted
capacitance by 1.12 at the slow corner, because the kit's extraction rules
are nominal only, and two read nets of ``u_wbank3`` came to 72.4 fF (their read
registers stood 200 um from the pins, on the spine). Writing the limit into
the flow's copy of the views as 0.057 pF changed the placement (run r14d:
hold +0.060 ns, quarter load 37.1%), so the margin is taken after global
routing instead: the routed nets are held 20% under their limits there. With
11%, nets of 58 and 61 fF at nominal, which the estimate at global route had
put under 57 fF, still failed. On the release layout the last repair added 57
buffers.

.. list-table:: Sign-off, slow corner for setup and capacitance, fast for hold
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Read nets over 64 fF
   * - e16 (the same DEF as r14)
     - +0.774
     - +0.056
     - 2 (``u_wbank3`` ``A_DOUT[51]`` and ``[52]``, 72.4 fF)
   * - r14d (limit 0.057 pF in the flow's views)
     - +0.889
     - +0.060
     - 0
   * - r14e (margin 11% after global routing, no new hold rounds)
     - +0.501
     - +0.061
     - 0
   * - e18 (hold rounds, margin 11% before them)
     - +0.516
     - +0.084
     - 1 (``u_tmpl1`` ``A_DOUT[20]``, 65.3 fF, loaded by a hold buffer)
   * - e18b (margin 11% after the hold rounds)
     - +0.507
     - +0.092
     - 2 (67.7 and 65.2 fF)
   * - e18c, the release flow (margin 20%)
     - +0.513
     - +0.092
     - 0

Setup fell from +0.77 to about +0.51 ns with the repairs after global
routing, which remains over the goal of 0.365 ns (5% of the period). One
intermediate round, the macros' hold repair, left 2 tracks of global-route
overflow, which the next round's reroute cleared; the routes that detailed
routing takes have none.
