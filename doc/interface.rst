Pebble-TRK interface
====================

This is what is seen at the ports and registers of ``pebble_trk``. The
specification (Pebble-TRK specification) gives the behaviour behind it. Bit 0
is the least significant bit everywhere.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock and timing
     - Edge
   * - ``clk``
     - in
     - 1
     - 7.30 ns; 40 ns in ``shift``
     - north
   * - ``rst_n``
     - in
     - 1
     - asynchronous assert, synchronized release, low for at least 3 ``clk`` cycles
     - north
   * - ``in_valid``
     - in
     - 1
     - ``clk``, input delay 3.3 ns
     - west
   * - ``in_data``
     - in
     - 32
     - ``clk``, input delay 3.3 ns
     - west
   * - ``out_valid``
     - out
     - 1
     - ``clk``, output delay 3.65 ns
     - east
   * - ``out_data``
     - out
     - 64
     - ``clk``, output delay 3.65 ns
     - east
   * - ``ring_clk``
     - in
     - 1
     - 50 ns, asynchronous to ``clk``; 40 ns in ``shift``
     - north
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous assert, synchronized release, low for at least 3 ``ring_clk`` cycles
     - north
   * - ``ring_shift``, ``ring_update``, ``ring_in``
     - in
     - 1 each
     - ``ring_clk``, input delay 20 ns
     - north
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``, output delay 20 ns
     - north
   * - ``test_mode``
     - in
     - 1
     - static
     - north
   * - ``scan_en``
     - in
     - 1
     - ``shift`` mode
     - north
   * - ``scan_in``
     - in
     - 8
     - ``shift`` mode, chain ``n`` on bit ``n``
     - north
   * - ``scan_out``
     - out
     - 8
     - ``shift`` mode, chain ``n`` on bit ``n``; held low while ``scan_en`` is low
     - north
   * - ``mbist_en``
     - in
     - 1
     - static, changed only while ``rst_n`` is low
     - north
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1 each
     - ``clk``
     - north

``test_mode``, ``scan_en`` and ``mbist_en`` are low in function.

West stream words
-----------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - Header
     - [31:24]
     - tag ``0xA5``
   * -
     - [23:8]
     - ignored
   * -
     - [7:0]
     - displacement in tile rows, signed
   * - Data ``w`` (0 to 4,095)
     - [8b+7:8b]
     - score of tile row ``w / 64``, column ``4 * (w mod 64) + b``, for ``b`` 0 to 3
   * - Count
     - [31:24]
     - tag ``0x5A``
   * -
     - [23:8]
     - ignored
   * -
     - [7:0]
     - number of candidate words, 0 to 16; above 16 is malformed
   * - Candidate
     - [31:22]
     - ignored
   * -
     - [21:16]
     - tile row of the template's top-left tile
   * -
     - [15:8]
     - ignored
   * -
     - [7:0]
     - tile column of the template's top-left tile

A positive displacement moves the labels towards higher row numbers.

Records
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:58]
     - slot (track number), 0 to 63
   * - [57:52]
     - matched tile row, 0 to 56
   * - [51:44]
     - matched tile column, 0 to 248
   * - [43:36]
     - age after this frame, saturating at 255
   * - [35:32]
     - confidence after this frame, 1 to 15
   * - [31:24]
     - frame number: frames accepted since the core reset before this one, modulo 256
   * - [23:22]
     - zero
   * - [21:14]
     - displacement of the frame in tile rows, signed (release 1.5; zero in
       release 1.4)
   * - [13:0]
     - SAD of the match

``out_data`` holds the last record while ``out_valid`` is low, and is zero
from the assertion of a core reset until the first record after it.

The displacement field is the effective displacement by which the frame moved
the predictions of its live tracks: the header's displacement plus the pending
sum of the frames dropped before it as truncated or malformed (specification,
Displacement of dropped frames), in two's complement. A frame that follows a
refused header, an early frame or discarded words has no live track and sends
no record. Every record of one frame carries the same value.
Release 1.4 sends zero in bits [23:14]. Release 1.5 adds the displacement and
changes nothing else at the ports.

Ring registers
--------------

The ring is a 64-bit shift register on ``ring_clk``. At a rising edge of
``ring_clk`` with ``ring_shift`` high, the register shifts towards bit 0:
``ring_in`` enters bit 63 and bit 0 leaves on ``ring_out``, which is the output
of bit 0's flop. At an edge with ``ring_update`` high and ``ring_shift`` low,
bits [21:0] are loaded into the settings register and bits [63:22] are loaded
from the status register, so the status is read by shifting out after an
update. ``ring_update`` is ignored while ``ring_shift`` is high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Default
   * - [13:0]
     - ``sad_threshold``: largest SAD that confirms a match
     - settings
     - 1,024
   * - [17:14]
     - ``dist_row``: suppression distance in tile rows
     - settings
     - 4
   * - [21:18]
     - ``dist_col``: suppression distance in tile columns
     - settings
     - 4
   * - [23:22]
     - zero
     - status
     - 0
   * - [31:24]
     - accepted frames
     - status
     - 0
   * - [39:32]
     - truncated frames
     - status
     - 0
   * - [47:40]
     - malformed frames
     - status
     - 0
   * - [55:48]
     - early frames
     - status
     - 0
   * - [63:56]
     - dropped candidates
     - status
     - 0

Status counts saturate at 255 and are cleared by the core reset. The status
register of the ring holds the counts as the core had them at the last
completed transfer, so a read shows the counts of the transfer before it. A
second update returns the counts as of the first.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A bank write and a bank read
     - cannot meet: writes happen during ingest, reads while the frame is tracked
   * - A header while the frame before is still tracked
     - the word is refused as early, tracking goes on, and the parser hunts afterwards
   * - A ring update during a frame
     - the transfer completes at once; the core makes it active at the next
       accepted header
   * - A ring update while a transfer is pending
     - the settings register is loaded; a new transfer starts when the pending
       one completes, and carries the newest settings
   * - ``ring_shift`` and ``ring_update`` together
     - the shift is done, the update ignored
   * - A candidate and a confirmed match of the same frame within the distances
     - the candidate is dropped and counted
   * - Two candidates within the distances
     - the earlier one in the trailer is accepted (if nothing else drops it)
   * - Two tracks whose matches lie within the distances
     - the lower slot keeps the label, the higher is retired without a record
   * - A record and a core reset
     - the record is lost; ``out_valid`` is low while ``rst_n`` is low
   * - A ring reset during a transfer
     - the core copies the unchanged transfer register; the ring resends defaults
       after it sees the acknowledge low
   * - A core reset during a transfer
     - the core takes the still-pending request after its reset
   * - Tracks on one slot
     - cannot meet: a slot is given to a candidate only when it is free after
       all regions of the frame
