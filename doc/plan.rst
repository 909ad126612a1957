Pebble-TRK specification
========================

Pebble-TRK follows candidate label regions from one frame band to the next in
the camera head of a conveyor tunnel reader. The image pipeline scores 8x8-pixel
tiles for code likelihood and streams the scores of one band, 64 tile rows by
256 tile columns, into the tracker from the west. The tracker moves each live
track by the belt displacement, searches 45 offsets around the prediction with
a sum of absolute differences (SAD) against the track's 8x8 template, confirms
the best match against a threshold, drops matches that duplicate a track
already confirmed in the band, and sends one 64-bit record for each confirmed
track to the decoder on the east edge. New candidate regions listed at the end
of each frame become new tracks.

The block is one flat level, ``pebble_trk``, on IHP SG13G2 with a core clock
``clk`` of 137 MHz (7.30 ns) and a configuration ring on its own clock
``ring_clk`` (20 MHz). It holds 12 SRAM macros. Ports, stream words, records
and ring registers are given in the interface description (Pebble-TRK
interface, all sections).

Sizes
-----

The number of correlation lanes ``LANES`` is the only size parameter. It is set
in ``trk_pkg`` and may take any value from 8 to 16. A region is correlated in
``PASSES = ceil(45 / LANES)`` passes of 8 cycles, so the region interval is
``P = 8 * PASSES`` cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - PASSES
     - P (cycles)
     - Full-load tracking time (64 regions)
   * - 8
     - 6
     - 48
     - 3,072 cycles
   * - 12
     - 4
     - 32
     - 2,048 cycles
   * - 15, 16
     - 3
     - 24
     - 1,536 cycles

``LANES`` is 8. The first synthesis counted 41,358 cells at the planned 12
lanes and 37,233 at 8. Every setting from 8 to 16 lies above the planned
31,000 cells, and 8 comes nearest, so a region takes 48 cycles and a full-load
band 3,072 cycles of tracking.

Frames
------

A frame on the west stream is a header word, 4,096 data words, a count word and
0 to 16 candidate words, in that order. ``in_valid`` qualifies each word and
there is no backpressure. Data word ``w`` carries the scores of tile row
``w / 64`` and tile columns ``4 * (w mod 64)`` to ``4 * (w mod 64) + 3``, lowest
column in the lowest byte. The header carries the along-belt displacement of
the band since the previous frame in tile rows, as a signed 8-bit number. The
count word gives the number of candidate words that follow, and each candidate
word gives the tile row and column of the top-left tile of a new region's 8x8
template. The header tag is ``0xA5`` and the count tag is ``0x5A``.

Framing
~~~~~~~

The parser is a counter of words after the header, so a data word may hold any
value, including a tag. Words are counted only in cycles in which ``in_valid``
is high. The rules below decide which frames are accepted. Every refused frame
is dropped whole and leaves the tracks unchanged.

.. list-table::
   :header-rows: 1

   * - State
     - Event
     - Outcome
   * - Hunt
     - ``in_valid`` low for 256 consecutive cycles
     - Armed
   * - Hunt
     - a valid word
     - the word is discarded and the idle count restarts
   * - Armed
     - a word with the header tag
     - header accepted, data follows
   * - Armed
     - a word with any other tag
     - malformed, the header counts as refused, Hunt
   * - In a frame
     - ``in_valid`` low for 256 consecutive cycles
     - truncated, Armed
   * - Count word
     - other tag, or a count above 16
     - malformed, Hunt
   * - Last word of the trailer
     - accepted
     - the frame is tracked, Busy
   * - Busy
     - a valid word
     - early, the word is discarded, and Hunt follows Busy
   * - Busy
     - tracking ends
     - Armed, or Hunt after an early word

After a core reset the parser starts in Hunt, so a header is accepted only
after ``in_valid`` has been low for 256 cycles. The third ``clk`` edge after
``rst_n`` rises is the first idle sample, so a header sampled 256 edges after
it is accepted and one sampled at 255 is refused. Idle cycles are counted on the
stream, Busy included, so when 256 idle cycles have passed by the end of
tracking the parser is armed at once. An early frame is counted once, at its
first word. Truncation leaves the parser
armed, because the 256 idle cycles that ended the frame already satisfy the
rule. Malformed, truncated and early frames are counted in the status register
(interface, Ring registers).

Displacement of dropped frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The belt keeps moving while a frame is dropped, so the displacement of a
dropped frame is kept and added to that of the next accepted frame. The header
of a frame that is later dropped as truncated or malformed adds its
displacement to a pending sum. When a frame is accepted, the effective
displacement is its own plus the pending sum, and the sum is cleared. A frame
whose displacement is unknown, because a header was refused or words were
discarded in Hunt or Busy, makes the tracks unusable. The same holds when the
effective displacement lies outside -128 to 127. In either case every live
track is retired at the start of the next accepted frame, before any region is
issued, and the regions are found again from that frame's candidates. A core
reset clears the pending sum and the lost state. Words discarded in Hunt set
the lost state even right after a reset, where it changes nothing because no
track is live. The pending sum is held in 16 bits, and its overflow also sets
the lost state.

Settings are made active at the accepted header and stay active if that frame
is later dropped. The frame counter advances when the tracking of a frame
ends.

Settings
~~~~~~~~

The SAD threshold and the two suppression distances come from the ring
(interface, Ring registers). The core takes a completed settings transfer into
a pending copy and makes it active at the next accepted header, so one frame is
always tracked with one set of settings.

Tracks
------

A track occupies one of 64 slots. Its state is its position (tile row and
column of the template's top-left tile), its age, its confidence and its 8x8
template. A 64-bit live vector in flip-flops, cleared by the core reset, tells
which slots hold a track. The position, age and confidence of each slot are
held in the track table, and its template in the template memory.

Region search
~~~~~~~~~~~~~

When a frame is accepted, each live slot is searched in ascending slot order,
one region each. Slot ``t`` with position ``(row, col)`` is predicted at
``pred_row = row + d`` and ``pred_col = col``, where ``d`` is the effective
displacement. Offset ``o`` (0 to 44) has ``dy = o / 5 - 4`` and
``dx = o mod 5 - 2``, so the along-belt offset is outermost. Offset ``o`` is
valid when its block lies inside the band:

* ``0 <= pred_row + dy <= 56``
* ``0 <= pred_col + dx <= 248``

The SAD of a valid offset is the sum over the 64 tiles of the absolute
difference between template tile ``(k, i)`` and band tile
``(pred_row + dy + k, pred_col + dx + i)``. The best match is the valid offset
with the smallest SAD. Ties go to the offset nearest the prediction, measured
as ``|dy| + |dx|``, and remaining ties to the lower offset number. The match is
confirmed when its SAD is at most the SAD threshold.

A slot with no valid offset is retired without a record. Its search still
takes one region interval.

Life cycle
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Outcome of the search
     - Record
     - Next table entry
     - Template
     - Live
   * - Confirmed, not a duplicate
     - yes
     - matched position, age + 1, confidence + 1
     - refreshed from the band at the matched position
     - stays live
   * - Confirmed, duplicate
     - no
     - none
     - unchanged
     - retired
   * - Not confirmed, confidence above 1
     - no
     - predicted position, age + 1, confidence - 1
     - unchanged
     - stays live
   * - Not confirmed, confidence 1
     - no
     - none
     - unchanged
     - retired
   * - No valid offset
     - no
     - none
     - unchanged
     - retired

Age saturates at 255 and confidence at 15. A new track starts at age 0 and
confidence 4, so an unconfirmed track survives three misses. The predicted
position of a missed track lies within 4 rows and 2 columns of a valid block,
so its row is always in -4 to 60 and fits the signed row field of the table.

Duplicate suppression
~~~~~~~~~~~~~~~~~~~~~

A confirmed match at ``(r, c)`` is a duplicate when a confirmed, non-duplicate
match ``(r', c')`` of an earlier region of the same frame has
``|r - r'| <= dist_row`` and ``|c - c'| <= dist_col``, however many regions
lie between the two. Because slots are searched in ascending order, the lower
slot of two tracks that follow one label keeps the label.

Two stores make the check, and both are cleared when the frame is accepted, so
a track is never compared with its own earlier position. The duplicate set
holds the positions of the 16 most recent non-duplicate matches of the frame.
A confirmed match is compared with all 16 entries, and a match that is not a
duplicate enters the set in the same cycle, the oldest entry leaving when the
set is full. A match leaves the set only after 16 newer ones, and a frame has
at most 63 matches before its last decision, so only the first 47 can be
needed outside the set. The match history holds those 47 in the order made,
in ``ceil(47 / (P - 1))`` banks (one at 8 lanes, two at 9 to 14, three at 15
and 16) that are read at one address a cycle. When the predictor has a
region's prediction ready, during the region before it, the history is
scanned from its first entry, and each of the region's 45 offsets is marked
when its position ``(pred_row + dy, pred_col + dx)`` lies within the
distances of a scanned match. At most two matches are made between the
prediction and the region's decision, so the set still holds the newest 14 of
those made before the prediction, and the scan leaves them out. It therefore
reads at most 47 entries in at most ``P - 1`` cycles and ends before the next
prediction. The scan gathers the marks in a register on a clock gate of its
own, open only in the scan's cycles, and at its end loads them into one of two
registers, by the parity of the region's sequence number. The load comes no
earlier than the edge at which the region two before takes its decision, so
each region's marks hold until its own. At the decision the mark of the best
offset is read beside the set's compare.

Every confirmed match, duplicate or not, is also compared with the candidate
store with the same distances, and covers each candidate that it is near.

Candidates
~~~~~~~~~~

After the last region, the candidates of the frame are taken in the order of
the trailer. A candidate is dropped when:

* its template crosses the band's edge (row above 56 or column above 248);
* a confirmed match of this frame covers it;
* it lies within the distances of a candidate accepted earlier in this frame;
* no slot is free.

Each of these is counted in the status register as a dropped candidate. An
accepted candidate takes the lowest free slot, with age 0 and confidence 4 and
its template taken from the band, and is tracked from the next frame on. A
candidate produces no record.

Track table and templates
~~~~~~~~~~~~~~~~~~~~~~~~~

The table ping-pongs between two 64x64 macros. In each frame one is read and
the other written, and the roles swap when the frame ends. Only live slots are
read, so an entry that was not written in the previous frame is never used.
Slot ``t`` keeps its template in macro ``t / 32`` at addresses
``(t mod 32) * 8`` to ``(t mod 32) * 8 + 7``, one template row a word.

The core reset clears the live vector, the table parity, the framing state,
the pending displacement, the status counts and the settings, and leaves the
macros' contents as they were. MBIST leaves the macros undefined, so a core
reset follows it.

Records
-------

A record leaves on ``out_*`` for every confirmed, non-duplicate match, in slot
order, as a single-cycle pulse of ``out_valid``. There is no backpressure. The
fields are given in the interface description (Records).

Displacement field
~~~~~~~~~~~~~~~~~~

From release 1.5 on, bits [21:14] of a record carry the effective displacement
``d`` of the record's frame, the value by which the predictor moved every live
track of that frame (Region search), as an 8-bit two's complement number. The
predictor loads ``d`` into its displacement register when the frame is
accepted and holds it until the next frame is accepted. The record register
takes the field with the rest of the record, so the field is held while
``out_valid`` is low and is zero from the assertion of a core reset until the
first record after it.

A record always carries the displacement of its own frame. Every record of a
frame is registered during the frame's regions (Schedule), before its
candidates are taken, and the parser refuses every word until tracking ends
(Framing), so the next header cannot reach the predictor while a record of the
frame is still to come.

A record's field always lies in -64 to 64. A live track's table row lies in -4
to 60 (Life cycle), and a record needs a valid offset, so the predicted row
``row + d`` lies in -4 to 60 as well. Bit 7 of the field is therefore set only
in negative values, and bit 6 differs from bit 7 only at ``d = 64``, which
needs a track held at table row -4 after a miss and a block found at row 56.

.. list-table::
   :header-rows: 1

   * - Case
     - Displacement field
   * - Frame accepted after frames dropped as truncated or malformed, with
       no word discarded since
     - its own displacement plus the pending sum, for example 6 for a header
       of 2 after a truncated frame whose header gave 4
   * - Frame accepted after a refused header, an early frame or words
       discarded in Hunt
     - no record: the lost state retires every live track before the first
       region
   * - Frame accepted in the lost state, or with an effective displacement
       outside -128 to 127
     - no record: every live track is retired before the first region
   * - Frame after such a frame
     - its own effective displacement; the lost frame cleared the pending sum
       and the lost state when it was accepted
   * - First frame after a core reset
     - no record: no track is live
   * - Core reset during a frame
     - records in flight are lost (Resets), and the field reads zero until the
       next record

Schedule
--------

Let ``t_T`` be the rising edge of ``clk`` at which the last word of a trailer
is sampled on ``in_*``. The ``i``-th region of the frame (``i`` from 0, in slot
order over the live slots) has its first operand cycle at edge
``t_T + 24 + i * P``. Its passes run in order, 8 cycles each. Let ``g`` be the
last pass that holds a valid offset of the region. The result is final after
that pass, so later passes are idle, and the record is registered at edge
``t_T + 24 + i * P + 8 * (g + 1) + 6``. ``out_valid`` is high in the cycle that
follows that edge.

The steps of the last operand cycle of a region are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - E0
     - last window-row read issued to a bank
   * - E1
     - bank data in the read register at the macro's pins
   * - E2
     - aligned row in the window buffer
   * - E3
     - lane operands registered (the last operand cycle)
   * - E4
     - absolute differences reduced to carry-save form
   * - E5
     - row sum added, SAD final
   * - E6, E7
     - minimum over lanes, merged with earlier passes
   * - E8
     - threshold, position and confidence
   * - E9
     - duplicate check and set update
   * - E10
     - record registered at the east edge

The latency from E0 to E10 is 10 cycles against the bound of 12. The bound
holds from the actual last window-row read: the rows that the last operand
cycle of pass ``g`` uses are read, or read again, three cycles before it, with
priority over any prefetch or refresh read in the same bank. An assertion in
the RTL measures each region from its last search read to its record. Refresh
reads, which fetch the new template after the decision, are not window-row
reads.

The tracker is ready for the next header at edge ``t_R``. A header sampled at
``t_R`` or later is accepted, and a word sampled from ``t_T + 1`` to
``t_R - 1`` is refused as early. A word in Busy that follows 256 idle cycles
counts as a new early frame, since 256 idle cycles end a frame. ``t_R`` depends
on the outcome of the candidates and on the template reads, and never lies
after ``t_T + X + 1`` with ``X = 40 + n * P + 12 * m`` for ``n`` live slots and
``m`` candidates. The image pipeline therefore keeps ``in_valid`` low at edges
``t_T + 1`` to ``t_T + X``.

``t_R`` is found edge by edge from the rules below, where a state is the one
held after an edge:

#. The candidate phase starts at edge ``t_C = t_T + 24 + n * P + 7``. The
   first candidate is loaded at ``t_C + 1`` and checked after ``t_C + 2``.
#. A check is decided at the next edge. A rejected candidate is followed at
   that edge by the load of the next one. An accepted candidate issues a
   template job at that edge and holds for one cycle before the next load. A
   candidate that will be accepted stays in its check while three jobs,
   waiting or issued at the edge of the check, are not yet taken by the
   engine. A job that the engine takes at the edge of the decision still
   counts.
#. After the last candidate one more load and check end the list.
#. Each record issues a template job one edge before its record edge, for the
   template refresh. A job joins the queue at the edge after it is issued.
#. One template engine takes the jobs in order. When the engine is idle after
   an edge and a job waits, it takes the job at the next edge and is busy for
   8 edges when the template's column is a multiple of 8, and for 9 otherwise.
#. ``t_R`` is the edge that follows the first edge after which the list has
   ended, no job waits and the engine is idle.

For example, a frame with no live track and no candidate gives
``t_R = t_T + 35``, and each rejected candidate adds two cycles. With ``n``
live slots and no candidate, ``t_R`` is ``t_T + 24 + n * P + 11``, or 10 edges
after the record of the last region if that is later (11 when the record's
column is not a multiple of 8).

Window fetch
~~~~~~~~~~~~

The window of a region is 16 rows of 12 tiles, from row ``pred_row - 4`` and
column ``pred_col - 2``. Window rows ``j`` and ``j + 8`` come from the same
bank, so each bank supplies exactly two rows. Each bank has its own fetch
sequencer, read register and aligner, and writes only its own two rows of the
window buffer, a word at a time with byte enables. A window row spans two or
three bank words, so a region costs each bank at most six search reads, and the
refreshed template at most two refresh reads. The fetch never issues an address
outside the band, and tiles outside the band are left unwritten, because only
masked offsets read them.

In cycle ``k`` of pass ``p`` every lane takes template row ``k`` and lane ``l``
takes offset ``p * LANES + l``, reading window row ``4 + dy + k`` at window
column ``2 + dx``. The lanes of one cycle use at most four consecutive window
rows, which are selected from the buffer and registered beside the array. A
row of the next region is fetched into its slot of the buffer once the current
region has used that slot for the last time, and must be complete three cycles
before the next region first uses it. The bank read order is: the late reads of
the current region's last operand cycle, then prefetch reads of the next
region in order of need, then refresh reads.

Bank writes and reads never meet: writes happen only during ingest and reads
only while the frame is tracked.

Settings handshake
------------------

The ring runs on ``ring_clk``, asynchronous to ``clk``. An update of the ring
loads its settings register, and a transfer then carries the settings to the
core by a four-phase request and acknowledge, each synchronized by two flops on
the receiving side:

#. The ring loads the transfer register from the settings register and raises
   the request. The transfer register changes only while no request is
   pending, and is cleared by neither reset.
#. The core sees the request, copies the transfer register into its pending
   settings, copies its status counts into the status transfer register, and
   raises the acknowledge.
#. The ring sees the acknowledge, copies the status transfer register into its
   status register, and drops the request.
#. The core sees the request low and drops the acknowledge. The ring sees the
   acknowledge low, and the transfer is complete.

A transfer starts when the settings register was loaded since the last
transfer, when the ring leaves its reset, or when the ring sees the core's
settings-wanted flag. That flag sits in the core's always-on logic, is set by
the core reset and is cleared when the core takes a transfer, so a core reset
is followed by a transfer even if ``ring_clk`` was stopped during the reset and
its edges never saw it. The request synchronizer and the acknowledge also sit
in the always-on logic, and a pending request opens the root clock gate.

If ``ring_clk`` stops, the core keeps what it last received.

A transfer is captured by the core within 2 ``ring_clk`` edges and 6 ``clk``
cycles of its trigger and completes within 12 further ``ring_clk`` edges. The
ring sees the settings-wanted flag within 4 of its edges. The accepted-frames
count moves when the tracking of a frame ends, and the other counts when the
fault is found.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` resets the ring. Each is asserted
asynchronously and released through a two-flop synchronizer on its own clock.
With ``test_mode`` high both synchronizers are bypassed and the resets come
from the pins.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - First transfer after release
   * - ``rst_n`` alone
     - 3 ``clk`` cycles
     - live vector, table parity, framing state, pending displacement, status
       counts, core settings (to defaults), records in flight, MBIST state
     - the core acts from the third ``clk`` edge after ``rst_n`` rises. A header
       is accepted after 256 further idle cycles. A settings transfer follows
       without any ring action.
   * - ``ring_rst_n`` alone
     - 3 ``ring_clk`` cycles
     - ring chain (to zero), settings register (to defaults), status register,
       request
     - ``ring_shift`` and ``ring_update`` act from the third ``ring_clk`` edge
       after ``ring_rst_n`` rises. A transfer of the default settings follows.
   * - both
     - both of the above
     - all of the above
     - as for each alone

A ring reset during a transfer leaves the transfer register as it is, so the
core copies consistent data. The ring's acknowledge synchronizer resets to the
asserted level, so the ring starts no new transfer until it has seen the core's
acknowledge low. A core reset during a transfer lowers the acknowledge, and the
core then takes the still-pending request again. The core acknowledges no
request in its first 16 cycles after a reset, so that, while ``ring_clk`` runs
at a period of at most 100 ns, the ring never copies a status transfer register
that is being loaded. The first transfer after a core reset
therefore completes at the eighteenth ``clk`` edge after the release at the
earliest. Every record in flight is lost
at a core reset, and ``out_valid`` is low while ``rst_n`` is low.

Memory BIST
-----------

``mbist_en`` is static in function and changes only while ``rst_n`` is low.
With ``mbist_en`` high after the reset, one controller runs a March C- test
(up write 0, up read 0 write 1, up read 1 write 0, down read 0 write 1, down
read 1 write 0, down read 0) on all 12 macros at once, with solid backgrounds,
at the core clock. The 64x64 macros take part for addresses 0 to 63, and their compare is skipped for the higher addresses. A small
collar beside each macro registers ``A_BIST_EN``, drives the macro's BIST data
from pattern lines and compares its read data after the read register, so only
address, controls and one fail bit per macro travel. ``A_BIST_EN`` changes only
with both memory enables low for a cycle on either side. ``mbist_done`` rises
when the march ends, at the 2,582nd ``clk`` edge after ``rst_n`` rises, and
``mbist_fail`` then tells whether any macro failed. Both are low after a core
reset with ``mbist_en`` low.
Both hold until the next core reset. While ``mbist_en`` is high the west stream
is ignored and ``out_valid`` stays low. The settings handshake works as in
function. The macros' contents are undefined
afterwards, so a core reset with ``mbist_en`` low must follow.

Clocks and clock gating
-----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 7.30 ns, ``ring_clk`` 50 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
   * - ``shift``
     - both 40 ns
     - ``test_mode`` 1, ``scan_en`` 1, ``mbist_en`` 0
   * - ``mbist``
     - ``clk`` 7.30 ns, ``ring_clk`` 50 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1

Gating follows the hierarchy in three levels. The root gate ``u_cg_root``
stops all of the core but a small always-on island, which holds
the input capture and delay registers, the reset synchronizers, the settings
request synchronizer and acknowledge, the settings-wanted flag, the
``mbist_en`` synchronizer, the root enable, the status transfer register, the
pending settings and the acknowledge hold-off counter. The root gate opens when a word
arrives, a transfer is pending, MBIST is selected or work remains, and the
input delay registers hold the first words until the gated logic runs. Each
unit has its own gate below the root, and register gates below the unit gates
stop the wide register groups. The macro wrappers sit below two unit gates of
their own, one for the banks (open for ingest, fetch and MBIST) and one for the
template and table macros (open for tracking and MBIST), so that the clock
tree toward the north and south macros is still during ingest. Below the
banks' unit gate each facing pair of banks has a gate of its own, which opens
for the edge after a cycle with a write request or an access of that pair,
while the tracker runs and for MBIST. Ingest writes one bank at a time, so
during ingest the branch down the bank column still runs to the four pair
gates, but only the tree below the pair being written runs beyond them. A
write request comes one cycle before its access, and an access one cycle
before the load of its read register, so every edge that a wrapper needs is
passed. RTL assertions check each access and each read register load against
the pair gate's enable, and that a pair with no request stays gated. Each macro has
its own gate below these, whose output drives both ``A_CLK`` and
``A_BIST_CLK``, and ``A_MEN`` is asserted only in a cycle that
reads or writes, and never while ``scan_en`` is high. The 43 gates named in
the RTL other than the macro gates (root, unit, bank pair, delay, ingest
channel and candidate, the duplicate unit's scan gate, and each wrapper's read
and collar gates) take their
enable from a flop beside the gate, and the register gates from synthesis and
the macro gates from logic. Every gate is sg13g2_slgcp_1, with its scan enable on ``scan_en``.

Clock tree
~~~~~~~~~~

The tree of ``clk`` is built below the gates, which are placed first. Each
gate is moved to the centroid of the clock pins that it drives, the lowest
level first, so that a unit gate sees where its register gates ended up and
the root gate sees its unit gates. The 43 named gates take their enable flop
along, with any inverter or buffer between them, and these gates and cells are
then locked, so that the tree is built to this placement and timing repair
keeps each flop beside its gate. The root gate then sits near the
middle of the core, and the trunk runs from the north clock pin, about 800 um
away, down to it. Synthesis chooses the register gates by the quarter-load run
(Power), which groups the enables into fewer and wider gates. The gate counts,
from the netlist after synthesis, are:

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Clock pins driven by each
   * - root ``u_cg_root``
     - 1
     - 7 unit gates
   * - unit gates
     - 7
     - 4 (banks: the pair gates) to 905 (tracking), 1,327 in all
   * - bank pair gates
     - 4
     - 12 (two wrappers' macro, read and collar gates and flops)
   * - macro, read and collar gates of the 12 macro wrappers
     - 36
     - 2 to 64, 968 in all
   * - ingest channel and candidate gates
     - 5
     - 16
   * - the duplicate unit's scan gate
     - 1
     - 45
   * - register gates from synthesis, below the unit gates
     - 666
     - 2 to 512; 557 of them drive 5 flops or fewer, and 109 drive 3,633,
       among them the 47 entries of the match history (14 each) and its two
       marks (45 each)
   * - always-on delay gate and register gates on ``clk``
     - 11
     - 4 to 63
   * - register gates from synthesis on ``ring_clk``
     - 3
     - 22 to 42

The always-on island has 21 flops and 12 gates on ``clk`` outside the root
gate.

The tree uses buffers only, so that every clock pin sees the same edge of
``clk``, and the builder sizes them by load. Its slew aim follows from the
sign-off limit of 150 ps at a clock pin at the typical corner. The cells' slow
transitions are about 1.55 times their typical ones, so the tree aims at 0.2
ns at the slow corner (about 0.13 ns at typical). A register gate, whose
output transition at slow rises by about 6.2 ns per pF, reaches 0.2 ns at 29
fF, that is five flop clock pins of 2.75 fF and about 100 um of wire, so a
gate whose flops need more wire gets one leaf buffer, and a wider gate a tree
of its own. Repeater spacing follows
from the wire. On the clock wire of the placement estimate (2.49 ohm and
0.145 fF per um), a sg13g2_buf_8 whose own output transition at slow is about
0.12 ns, loaded by eight cells of its kind, reaches 0.2 ns after about 330 um.
The trunk and the upper branches are routed on Metal4 and Metal5 (0.63 to
0.68 ohm and 0.09 to 0.17 fF per um), where the same limit lies beyond 800 um,
so two sg13g2_buf_8 drive the trunk of about 880 um from the pin to the root
gate. The tree of ``clk`` uses buffers up to sg13g2_buf_8, since the builder put over
100 sg13g2_buf_16 on the branches of release 2.0, which drew 2.0 mW at full
load. The builder is given no fixed buffer distance: with one of 330 um it
repeated every branch at that spacing and built twice the buffers. A leaf buffer takes up to 8 sinks, the Liberty
fanout limit. The sinks of one gate are spread over the gate's unit, 20 to 40
um apart, and the builder limits a leaf's span, so a leaf takes about five of
them on average; the flops of one wide register gate lie together, and its
leaves take eight.

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - Expected buffers
   * - trunk, the island's clock pins, and the delay that brings the island
       to the insertion of the gated flops (about 1.5 ns at 0.1 ns a buffer)
     - 30
   * - below the root gate: repeaters to the 7 unit gates, and delay for the
       small units, whose trees are two or three levels shallower
     - 14
   * - below the unit gates: 1,327 clock pins at five a leaf and eight a
       level
     - 305
   * - below the read gates (12 x 64 flops along a 784 um channel)
     - 180
   * - below the collar, pair, channel and candidate gates
     - 80
   * - below the 109 wide register gates: 3,633 flops at eight a leaf and
       eight a level, and two leaves for each history entry's 14 flops
     - 540
   * - leaf buffers below the narrow register gates whose flops need more
       than 100 um of wire (about one in five of 557)
     - 110
   * - total for ``clk``
     - 1,260

The longest ordinary path from the clock pin to a flop passes the trunk
buffer, a buffer at the root, the root gate, a buffer, a unit gate, three or
four levels below it (261 sinks of the array gate, 905 of the tracking gate,
at five a leaf and eight a level), a register gate, up to three levels below
it (the array's widest gate drives 512 flops at eight a leaf) and a buffer of
balance, so 14 stages, 11 of them buffers. The island's flops reach the same
insertion through a chain of delay buffers and take up to 17.
At the slow corner a buffer stage with its fanout and wire takes about 0.19 ns
and a gate about 0.25 ns (the cells' delay tables at 30 to 100 fF), so the
insertion delay is about 2.8 ns. The cells' delays at the typical and fast
corners are about 0.66 and 0.45 of those at slow, which gives 1.85 and 1.26 ns. The 24 macro clock pins
are asked for 0.7 ns earlier than the flops, which the builder turns into a
shorter branch of about 2.0 ns at the slow corner: 8 stages to the template
and table macros, and 10 to the banks, whose pair gate and its buffer add two. The early edge gives ``A_DIN`` its hold
at the macro and starts the 5.29 ns read sooner, and at the fast corner the
branch still arrives about 0.2 ns ahead of the flops.

``ring_clk`` has 70 flops and 3 register gates (86 flops) on its own tree in
the ring. The part of its tree above the register gates is built a second
time, in a call of its own, after the tree of ``clk``: built together with
``clk``, the builder's balance of the ring's gates against its ungated flops
depended on the rest of the call, and the ring's buffer count ranged from 26
to 61 on the same sinks. Built alone, that part follows the ring's own sinks.
The trees below the three gates stay as the first call built them. The 73
pins above the gates at five a leaf take 15 leaves, 2 buffers above them and
one at the pin. The gates' 86 flops at eight a leaf take 12 leaves, and 2
more buffers in the widest gate, so about 32 buffers in all. The ungated flops
sit 4 buffers below the pin and the gated ones 5 stages down with their gate
and its leaf, about 0.9 ns at slow, 0.59 ns at typical and 0.41 ns at fast.

The registers on port paths are held to a spread of 300 ps in their clock
arrival, the sign-off's bound, since every port budget counts from their mean
arrival. The tree is balanced on estimated wires and the routed wires can
widen that spread, so the ECO round on the routed layout sizes up buffers
above the latest port registers, one size at a time, until the spread is
within 0.25 ns by its own timing. A step that delays the clock's latest
register or hastens the earliest port register is taken back.

The project's clock-tree check holds the routed layout to the totals, the
longest path and the insertion delay of each clock, within 20%, and to the
sign-off's skew limits. The rows above explain the total and are not held
one by one.

Scan
----

Full scan uses 8 chains. Chains 0 to 6 hold the ``clk`` flops and chain 7 the
``ring_clk`` flops, so no chain crosses a clock. Chains are stitched by
location after global placement, once the gates and their enable flops have
been placed as described under Clock tree, and none ends on the first stage of
a synchronizer.
Each of chains 0 to 6 takes the next 982 ``clk`` flops from west to east, a
stripe about 380 um wide on average, and runs through it in bands 20 um tall,
alternately eastward and westward. A chain then crosses its stripe about 68
times, about 27 mm of wire for 981 connections, so neighbours on a chain lie
about 28 um apart. The project's check holds the mean of each chain to 60 um.
The tail of each chain reaches ``scan_out`` through an AND with ``scan_en``, so
the scan outputs stay low in function. Scan shifts at 25 MHz.

Floorplan
---------

The eight window banks form one column along the west edge as four facing
pairs. In each pair the upper bank is placed R0 and the lower MX, so the
Metal2 pins of both face a shared channel that holds their read registers,
BIST collars and write registers. The pairs meet back to back 2.18 um apart,
because the macros' Metal2 obstruction reaches 0.025 um from their upper
edges. The channels open eastward onto the spine, which holds the aligners,
the window buffer and the input stage, and ``in_*`` enter at the mouth of the
channel between ``u_wbank4`` and ``u_wbank5``. The array lies east of the
spine, with its eight lanes side by side in a row under the template macros,
so that the template row and the operand rows are broadcast along the row on
the horizontal layers. Each lane has an inclusive placement region of its own,
145 um wide and 234 um tall, between 1,280 um and 2,440 um from the core's
west edge. The regions stop 13 um short of the template macros' keep-out,
so that the macros' gates, read registers and collars keep a strip of rows
along the pin edge. A small inclusive region keeps the delay registers of
the captured word on the spine just east of the banks (core x 790 to 900 um,
y 360 to 520 um), beside the bank channels whose registers load the word,
where the ingest unit's control would otherwise draw them east. The placer is free
elsewhere: it keeps the window buffer between the bank channels and the
array, and the best-match and duplicate logic toward the record registers. ``u_tmpl0`` and ``u_tmpl1`` lie along the north edge with their pins
down and the north pins in the gap between them, and ``u_ttab0`` and
``u_ttab1`` lie along the south edge with their pins up. Records leave from
registers at the east edge. Every macro has a 5 um keep-out. The tied pins of
a macro (bit masks and delay select, 129 a macro) share a tie cell in runs of
up to 8 neighbouring pins on one edge within 50 um, held dont_touch, where
design repair would give each pin a tie cell of its own. Signals use
Metal1 to Metal5. Before detailed routing, decoupling cells (1.5 nF in all)
go into the rows' gaps, and the remaining gaps get fillers widest first. With
them Activ reaches the kit's global density of 35% without fill shapes of its
own, and their amount is set in Power. The cells are placed in the order of
the flow's own drop estimate at global route (slow corner, default activity),
wherever a row has room. The crowded rows of the full-load drop map have
little room, so most of the cells lie elsewhere. After routing, Metal1 to
TopMetal2 are filled by the project's fill rules (``flow/metal_fill.json``).

The outline is derived from the bank column and the utilization of 52%, which
counts standard cells and macros together. The frozen figures come from the
synthesis at RTL freeze:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Netlist cell area at freeze
     - 0.6639 mm2
   * - Allowance for scan, clock tree and repair
     - 1.30, so 0.8631 mm2 of cells
   * - Macro area (ten 256x64, two 64x64)
     - 1.0328 mm2
   * - Core area at 52%
     - 3.6459 mm2
   * - Core height, set by the bank column (950.24 um of banks, three joints of
       2.18 um, four channels of 100.46 um, rounded to rows)
     - 1,360.80 um
   * - Core width, from the area
     - 2,679.36 um
   * - Aspect ratio (limit 1.85 to 2.15)
     - 1.969
   * - Die, with 10.08 um and 7.56 um margins
     - 2,699.52 um x 1,375.92 um

Each channel was widened from the minimum of 80 um to 100.46 um so that the
column reaches the height of a 2:1 core. Had the cell area pushed the aspect
outside 1.85 to 2.15, the banks would have been restacked as two columns of
two pairs.

Spare cells
-----------

From release 2.0 on, the layout holds clusters of unused cells, so that a later
fix can be made in the metal layers alone. The fixes that the block is likely
to take lie in its control logic: a record field, a flag or counter of the
predictor, a condition of the duplicate set or the best-match control, a step
of the table control, the ring or the BIST march, or a gate enable of the
clock control. The lanes are regular and each is a copy of the others, so a
fix there is least likely, and the control units (``u_predict``, ``u_dedup``,
``u_match``, ``u_out``, ``u_table``, ``u_ring``, ``u_clkctl`` and ``u_mbist``)
get more clusters than their area alone would give. Two fixes set the mix and
the spread:

* Release 1.5's fix (Release 1.5 run record) carried eight bits from the
  predictor's displacement register to the record register at the east edge,
  about 1.2 mm, through 16 ``sg13g2_buf_4``: one beside each source flop and
  one halfway. Its new paths kept 5.36 ns of setup slack with 600 um of wire
  between buffers.
* A fix that adds a state bit to the record unit or the predictor needs one
  flop of the scan chains' kind and a few gates beside it.

Every cluster holds the same mix, one cell of each kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Area (um2)
     - Use
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 7.26 each
     - any two-input function with the inverters
   * - ``and2``, ``or2``
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 9.07 each
     - qualifying a signal without an inversion
   * - ``aoi21``, ``oai21``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 9.07 each
     - a condition with a set or a clear term
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 18.14
     - a select or a hold path
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 14.52
     - a compare or a polarity change
   * - ``inv1``, ``inv4``
     - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 5.44, 10.89
     - inversion, or a buffer as a pair
   * - ``buf2``, ``buf4``
     - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 9.07, 14.52
     - local buffering, and long wires as in release 1.5
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 63.50
     - a new state bit, of the kind that the scan chains use
   * - ``tie``
     - ``sg13g2_tielo``
     - 7.26
     - holds every input of the cluster low

A cluster takes 51.36 um of row and 194.14 um2. The instances are named
``spare_<cluster>_<kind>`` (for example ``spare_c12_nand2``), and the tie net
``spare_<cluster>_low``.

The clusters take about 1% of the standard-cell area. The first layout of
release 2.1's netlist held 947,900 um2 of standard cells besides the spares,
repair and clock buffers included and fillers, decoupling cells and antenna
diodes left out, so 1% was 9,479 um2, or 48.8 clusters, and the block has 49
clusters, 686 cells and 9,513 um2. The released layout holds 921,800 um2
besides them (1.03%), and the spares raise its utilization by 0.26 points.
Release 2.0 had 45 clusters, 1% of release 1.4's 871,001 um2; the four more
go over the duplicate unit, which the match history nearly doubled.

The clusters are placed after global placement and the scan stitch:

* A base grid divides the core into 7 columns and 5 rows of tiles, 382.8 um
  by 272.2 um. A tile whose rows, cut around the macros and their keep-outs,
  cover at least a quarter of it gets one cluster at the centroid of those
  rows. Over the bank column a tile of the first, second, fourth or fifth row
  holds 78 to 90 um of one channel's rows, about 30% of the tile, so its
  cluster lies in that channel. The two tiles of the middle row there hold
  only slivers of two channels (8%) and get none, so 33 of the 35 tiles
  qualify and each channel has two clusters.
* The other 16 clusters go over the control units. Each goes to the cell of
  its unit that lies farthest, along the routing axes, from every cluster
  placed before it, so every extra cluster lowers its unit's largest
  distance.

.. list-table::
   :header-rows: 1

   * - Unit
     - Extra clusters
     - Reason
   * - ``u_predict``
     - 2
     - buffers beside the predictor's registers, as release 1.5's fix needed,
       and a new state bit
   * - ``u_out``
     - 2
     - the far end of such a path, and a new record bit at the east edge
   * - ``u_dedup``
     - 6
     - the largest control unit (6,798 cells after synthesis with the match
       history, 4,575 without), spread from the array to the south edge
   * - ``u_clkctl``
     - 2
     - the spine's always-on logic, and the gates' enable flops across the
       core
   * - ``u_match``, ``u_table``, ``u_ring``, ``u_mbist``
     - 1 each
     - smaller, or already beside grid clusters

The flow finds the extra clusters' centres from the units' cells after global
placement, so the plan follows the placement without typed coordinates. The
settings (mix, grid, unit counts and total) are in the flow's configuration.
Each cell of a cluster then takes the free legal site nearest the centre, the
widest first, in rows within 20 rows of it. No spare goes into a macro
keep-out or a placement blockage. A cluster keeps out of the placement
regions (the lanes and the delay registers) unless its centre lies inside
one, as it does for the three grid clusters over the lanes' row, whose cells
leave the region about 60% free. The spares are then fixed in place.

The spread is held to the distance along the routing axes from a logic cell
to the nearest spare of each kind:

.. list-table::
   :header-rows: 1

   * - Cells
     - Distance to a spare of each kind
   * - every logic cell
     - at most 400 um
   * - cells of the control units
     - at most 200 um for 95% of them

A tile's centre lies within half a tile's width and height of every point of
a whole tile, 191 um plus 136 um. A tile that the macros cut moves its
centroid away from the narrow strips beside them, where repair buffers can
still land, so the bound is 400 um. A spare at that distance adds at most
800 um of wire to a path, less than release 1.5's path of 1.2 mm, which kept
5.36 ns of setup slack. The grid alone leaves 95% of the control units' cells
within about 270 um, as for the rest of the logic, and the extra clusters
bring that under 200 um. The control units' largest distance is not held
below the block's, because their cells also lie across the die: a unit's
clock gates sit with their loads, and timing repair moves cells after the
plan is made.

The clock tree builder reacts to where the clusters sit. A grid of 7 by 4
tiles with 17 extra clusters (run rel20a) made the tree of ``clk`` 1,885
buffers, against 1,232 for the same netlist without spares (run rel20n), and
failed the project's clock-tree check. The grid of 7 by 5 gave 1,181 (run
rel20), and one of 8 by 5 with 7 extra clusters 1,220 (run rel20b). The cause
was not found, so the tree's buffer count is checked again whenever the plan
changes. Run t4 (placement density 0.37) has 1,208, and the released
layout of release 2.0 (run t5 with the ECO round) 1,201. On release 2.1's
netlists the plan of 47 clusters gave 1,521 (run n2) and the plan of 49 gave
1,485 to 1,507 (runs n3 and n4), and the later trials 1,384 to 1,450 (runs
n6 and p1 to p8); the released layout (run p8) has 1,414, against 1,260
derived.

On release 2.0's layout (run rel20) the largest distance is 365.5 um after
placement and 325.7 um on the final layout, and 95% of the control units'
cells lie within 164.4 um; on the layout of run t4 the largest distance is
349.4 um and 95% of the control units' cells lie within 180.9 um; on the
released layout (run t5 with the ECO round) they are 360.8 um after
placement and 349.4 um and 180.2 um on the final layout. No spare moved between global placement and the
final layout. On release 2.1's layout (run p8) the largest distance is 328.0
um after placement and on the final layout, and 95% of the control units'
cells lie within 171.4 and 171.8 um. Over the trials of release 2.1's netlist
that share ranged from 171.8 to 201.1 um (runs p1 and p8); with four extra
clusters over the duplicate unit it was 202.7 um (run n2). On release 2.0's layout
three clusters lay within 310 um of the predictor's displacement register and
three within 180 um of the record bits that release 1.5 fed. On release 2.1's
every flop of the displacement register has three clusters within 253 um, and
every one of those record bits, which lie along 273 um of the east side,
three within 284 um, so a fix like release 1.5's finds its 16 buffers near
both ends, at three a cluster with an inverter pair counted as one.

Every input of a spare, the flop's clock, data, scan data, scan enable and
reset included, is tied to its cluster's tie-low cell. The tie cell's
diffusion drives every tie net, so no tie net can break an antenna rule, and
every output is left open. The flop is held in reset with its clock low, so
it never changes state. Its scan enable is low and it is on no chain or clock
net, so the scan stitch and the tree builder never see it, and it counts
neither as a scan flop nor in the share of gated flops. No spare switches,
so the clusters add leakage only, about 2.7 nW a cluster and 0.12 uW in all
at the typical corner (the cells' Liberty averages).

The gates, the tie cells and the tie nets are dont_touch, so that timing and
design repair neither resize, remove nor buffer them. The flop is not, since
the tree builder stops on a dont_touch flop. Fixed placement keeps every
spare where it was put through resizing, detailed placement, the clock tree,
repair and filling. The tie nets have 28 loads each, above the Liberty
fanout limit of 8, which applies to switching nets and not to a tie cell's
constant output.

A fix uses a spare as follows. The spare and its tie net lose dont_touch, the
inputs that the fix needs are disconnected from the tie net and connected to
the fix's nets, and the output is connected to its load. Unused inputs of a
used cell stay tied. A used flop takes its clock from a leaf of its
register's gate that has fewer than 8 loads, or from a spare ``buf_4`` of its
cluster added as a new leaf on the branch above, since the leaves are built
to the fanout limit of 8. Its reset and scan enable likewise come from nets
with room, and it is stitched into its nearest chain in the same metal
change, so that the requirements' full scan holds. The fix lists every spare
that it uses in the flow's settings (``SPARE_USED``, empty in releases 2.0 and 2.1).
Every fix is timed at the slow and fast corners against the block's goals
before it is routed, because a flop far from its gate can cost its
neighbours hold. The changed nets are then routed incrementally, with every
cell in place, so that only the metal and via masks change.

The project's floorplan check holds the placed and final layouts to this plan:
49 clusters of this mix, every spare fixed, every input on its cluster's tie
net, every output open, no spare flop on a chain, and the two distances above.
On the placed layout the chains are traced from ``scan_in`` to ``scan_out``
and no spare flop may be on one. On the routed layout, whose scan paths pass
repair buffers that the trace does not follow, the check says that the chains
are not traced there and holds each spare flop's own pins instead: scan input
and scan enable on its cluster's tie net and its output open. Because the
spares' tie nets hold more loads than the fanout limit, the timer's count of
overloaded constant nets includes them, so the check also holds every tie net
of the logic to the fanout limit of 8.

A spare listed as used is held as logic. It must be a spare of the layout,
have an input off its tie net and an output on a net, and stay fixed where
it was placed; a used flop must have its clock, scan input and scan enable
off the tie net, and the chain trace counts it as a scan flop. The check does
not tell a used cell's unused inputs from its used ones, so that they stay
tied rests on the use procedure and the fix's own netlist check.

The database's fixed status for the spares is FIRM, which the DEF writes as
FIXED and reads back as FIRM. The database has no status named FIXED, and
its LOCKED status is also written as FIXED and read back as FIRM, so FIRM is
the status that a DEF keeps.

Power grid
----------

Standard-cell rails are on Metal1. TopMetal1 straps 4 um wide run upright over
the whole core at a 100 um pitch and reach the rails through via stacks of two
cut columns, so that each stack takes about two upright tracks of Metal2 and
Metal4 rather than the strap's width. The kit gives 20 ohm for each cut of
Via1 to Via4, so the stacks, not the straps, set most of the drop: a routed
layout gave 0.58% with stacks as wide as the strap, 1.15% with three columns,
1.36% with two and 2.0% with one.
TopMetal2 straps 4 um wide run across the core at about 100 um, VDD and VSS
46 um apart. Metal5 straps 2 um wide at a 20 um pitch cross every macro and
meet its Metal4 supply pins. Each rail is fed at five TopMetal2 taps drawn as
block pins on its outermost strap, three on the north edge at one sixth, one
half and five sixths of the width, and two on the south edge at one quarter
and three quarters.

The static drop must stay within 2% per rail at 1.25 times full-load power.
The drop is linear in current, so the limit is 1.6% (19.2 mV) at the
full-load workload. A resistor network of the strap crossings, fed only at the
taps and loaded evenly at 60 mW, gave 3.5 mV with 4 um straps at a 100 um
pitch on both top layers, against 7.0 mV with 2 um straps. The 4 um straps
stay below the 5 um width at which the kit's TopMetal2 spacing rule TM2.bR
applies. The two-column stacks take most of the rest of the budget, which
was traded for routing room over the upright layers (Routing overflow run
record). The Metal1 rails between TopMetal1 straps add under 0.1 mV.

The drop is judged on the tracking phase of the full-load run, which draws
the most current. The block's share of the chip's drop limit is this 1.6% at
full load, and the chip's own grid adds to it.

RTL freeze
----------

The RTL was frozen at the commit that the README names, with ``LANES`` at 8,
38,053 cells and 7,030 flops. The outline above is fixed from then on, and a
later RTL change needs a reason from a report, a review finding or a failing
test.

Power
-----

Three workloads of the testbench set the power figures. Full load tracks 64
live tracks in every band, quarter load 16, and both run at the same frame
period, the shortest that full load sustains. Idle has the belt stopped and the
clock running with no frames.

.. list-table::
   :header-rows: 1

   * - Phase
     - Energy budget
   * - Ingest of one band (4,096 words)
     - at most the energy of 16 regions, together with the idle gap
   * - One region
     - the unit of the budget
   * - Idle cycle
     - only the always-on island and the clock root toggle

Quarter load at most 40% of full load in standard-cell power needs
``(E_ingest + 16 E_region) <= 0.4 (E_ingest + 64 E_region)``, that is
``E_ingest <= 16 E_region``. Macro enable-cycles come to 2,048 for ingest and
about 80 for each region, which puts quarter load near 47% of full load against
the limit of 55%. No macro is enabled in idle.

The captured word reaches the data inputs of the four channel register sets
and of the candidate store on every ingest cycle. Their clock gates keep them
from loading it, but a flop's data input still draws power at each change.
Each channel therefore sees zeros outside its own write (while its arm flag is
clear), and the candidate store sees zeros while no candidate list is open, so
480 flops follow only the words that they load.

The ingest unit's control (header, count and candidate logic) reads the
captured word only in its header, count and candidate states. Its reads pass
an isolation that holds them at zero in every other state, so that its
comparators, adders and candidate inputs stay still through the 4,096 data
words of a band. Synthesis merges the isolation into the control's first
gates, which lie near the predictor and the ring that take its results, so
the word's own wires still run to them.

Synthesis prices power by the activity of the quarter-load run of the RTL,
from its start to the end of its measured frame, with 1% of power worth 1% of
area, and chooses the register gates by that run, with the registers that are
idle together behind one gate (Clock tree).

During ingest the bank column's tree runs only to the pair being written,
through the bank pair gates (Clocks and clock gating).

Release 1.4 holds quarter load to at most 37% of full load and 8.57 mW of
standard cells, and full load and idle to no more than release 1.3's 25.07 and
1.131 mW (typical corner, whole frames); the project's power check holds
these beside the 40% and 15% above.

Decoupling cells for the kit's Activ density (Floorplan) add leakage to every
workload, so they raise the quarter-load and idle ratios. Each nF of them
(``sg13g2_decap_8`` at 35.5 fF, ``sg13g2_decap_4`` at 17.9 fF, from a
small-signal run of the kit's cell netlists at 1.2 V) leaks about 22 uW at
the typical corner and adds about 1.3 points of Activ over fillers alone,
which reach 33.2%. On the release 1.2 layout quarter load took 9.49 of
25.03 mW of standard-cell power. Keeping it two points under its bar,
``(9.49 + L) <= 0.38 (25.03 + L)``, allows ``L`` = 34 uW, or 1.54 nF, and
35% of Activ needs 1.38 nF. The block holds 1.5 nF.

The static drop is taken from the tracking phase of the full-load run alone,
because tracking draws over twice the frame's average current and lasts about
23 us (3,072 cycles), which is static for the grid. The power ratios use whole frames.
