=====================================
Parksville-RSM interface specification
=====================================

``rsm`` has four valid/ready links, a byte-wide configuration ring, the scan ports and the core clock and reset. The parameter ``LANES`` (1 or 2) sets the number of splat lanes and is reported in the ``ID`` register.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - south
     - Core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``map_valid``, ``map_ready``
     - in, out
     - 1
     - ``clk``
     - west
     - Measured map link handshake
   * - ``map_data``
     - in
     - 64
     - ``clk``
     - west
     - Four map bins
   * - ``map_last``
     - in
     - 1
     - ``clk``
     - west
     - Last beat of a map
   * - ``map_frame``
     - in
     - 3
     - ``clk``
     - west
     - Frame number of the map, taken with the last beat
   * - ``tile_valid``, ``tile_ready``
     - in, out
     - 1
     - ``clk``
     - north
     - Tile link handshake
   * - ``tile_data``
     - in
     - 64
     - ``clk``
     - north
     - Four elevation posts
   * - ``tile_last``
     - in
     - 1
     - ``clk``
     - north
     - Last beat of a tile
   * - ``tile_frame``
     - in
     - 3
     - ``clk``
     - north
     - Frame number of the tile, taken with the last beat
   * - ``start_valid``, ``start_ready``
     - in, out
     - 1
     - ``clk``
     - east
     - Starting pose link handshake
   * - ``start_data``
     - in
     - 128
     - ``clk``
     - east
     - Start record
   * - ``pose_valid``, ``pose_ready``
     - out, in
     - 1
     - ``clk``
     - east
     - Result link handshake
   * - ``pose_data``
     - out
     - 128
     - ``clk``
     - east
     - Result beat
   * - ``pose_last``
     - out
     - 1
     - ``clk``
     - east
     - Last beat of a result
   * - ``ring_clk``
     - in
     - 1
     - 
     - south
     - Ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - Ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - south
     - Ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - south
     - Ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - Scan shift enable, and test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - 
     - south
     - Bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - 
     - south
     - Scan chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``

Port timing is budgeted from the mean clock arrival at the registers: 3.4 ns each way on the map link, 4.25 ns on the tile link, 3.8 ns on the start and result links, 20 ns on the ring and 25% of the period on the scan ports. Ports are driven by sg13g2_buf_4 and loaded with 20 fF.

Links
=====

A link transfers a beat in a cycle where valid and ready are both high. Valid never depends on ready, and data is held while valid waits. Each input link ends in a two-entry skid buffer, so every ready is a register output. Every ready and valid of the block is low from the fourth ``clk`` edge after ``rst_n`` falls to the fourth edge after it rises.

Tile link
---------

A tile is 1,024 beats, with ``tile_last`` on beat 1,023. Beat w carries posts 4w to 4w + 3 in raster order (post index 64 i + j for row i and column j), post 4w + k in bits 16k + 15 to 16k, each an unsigned elevation in 1/8 m. ``tile_frame`` is taken with the last beat. The store sustains one beat per cycle into the buffer that is not being read.

Measured map link
-----------------

A map is 256 beats, with ``map_last`` on beat 255. Beat b carries bins 4b to 4b + 3 (bin index 32 d + r for range bin r and Doppler bin d), bin 4b + k in bits 16k + 15 to 16k, each unsigned. ``map_frame`` is taken with the last beat. Each beat is written as two words of the 32-bit buffer, so the store takes at most one beat every two cycles.

Record errors
-------------

A record whose last beat comes early (before beat 1,023 of a tile or 255 of a map) is dropped at that beat. A record that reaches its final beat count without the last flag is dropped there, and the store then discards beats up to and including the next last beat. Either sets ``TILE_ERR`` or ``MAP_ERR`` in ``STATUS``. A dropped record's writes stay inside its own buffer, which stays empty. After a core reset each store discards beats up to and including the next last beat, and takes the next record from its first beat. Beats discarded after a core reset set no error bit.

Start record
------------

A start is one beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - Pose east, signed, 1/256 m
   * - 47:24
     - Pose north
   * - 71:48
     - Pose height
   * - 87:72
     - Velocity east, signed, 1/64 m/s
   * - 103:88
     - Velocity north
   * - 119:104
     - Velocity up
   * - 123:120
     - Start index, 0 to 15
   * - 124
     - Last start of the frame
   * - 127:125
     - Frame number

Result record
-------------

A result is four beats, with ``pose_last`` on beat 3. Bits 1 to 0 of every beat carry its beat number. The sums are the last iteration's, signed and saturated to 42 bits.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 5:2, 8:6, 9
     - Start index, frame number, last start
   * - 0
     - 25:10
     - Status (bit 0 ``SINGULAR``, 1 ``LIMITED``, 2 ``SATURATED``, 3 ``FRAME_LOST``, others 0)
   * - 0
     - 49:26, 73:50, 97:74
     - Refined pose east, north, height, 1/256 m
   * - 1
     - 43:2, 85:44, 127:86
     - A11, A12, A13
   * - 2
     - 43:2, 85:44, 127:86
     - A22, A23, A33
   * - 3
     - 43:2
     - Residual energy E

Unused bits are zero. A result leaves in the order of the starts.

Configuration ring
==================

The ring carries byte frames. A frame is seven consecutive valid bytes, and frames are separated by at least one idle cycle. The block forwards every byte on ``ring_out`` one ``ring_clk`` cycle after it arrives, so it is one stage of the chip's daisy chain.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Header: bits 7 to 4 hop count, bits 3 to 2 operation (0 write, 1 read, 2 fetch, 3 done), bits 1 to 0 zero
   * - 1
     - Register address
   * - 2 to 5
     - Data, least significant byte first
   * - 6
     - Status: bit 0 ``ACCEPTED``, bit 1 ``ERROR``, bit 2 ``BUSY``, bit 3 ``DATA``

A node that receives a header with a hop count of zero and an operation other than done executes the frame, and forwards it with the operation set to done and its status byte filled in. Any other node forwards the header with the hop count decreased by one (a count of zero with operation done is forwarded unchanged). The sender sends the status byte as zero.

Accesses are split, so the node never waits for the core inside a frame:

- Write: the node takes the address and data and starts the register write after byte 5. Status ``ACCEPTED``.
- Read: the node starts the register read after byte 5. Status ``ACCEPTED``.
- Fetch: the node replaces the data bytes with the result of the last completed read. Status ``DATA``, or ``ERROR`` with zero data when no read has completed since the last fetch.

A write or read that arrives while the previous access is still in the handshake is not executed, and returns ``BUSY``. Any access while the core is in reset returns ``ERROR`` and starts nothing. A byte is taken as a header only after an idle cycle. After a ring reset the node takes a header only after an idle cycle, and it keeps ``ring_out_valid`` low until ``ring_in_valid`` has been low for one cycle, so a frame cut by the reset is not passed on in part.

Ring access details
-------------------

- An access starts when its status byte (byte 6) arrives, so a frame cut before its status byte starts nothing. ``ACCEPTED`` means started, not completed.
- Exactly one status bit is set, decided in this order: ``ERROR`` (core in reset), ``BUSY``, ``ACCEPTED``.
- Accesses to one node complete in the order they were accepted, so a read after a write returns the written value.
- The stored read result is cleared when a new read is accepted, by the fetch that returns it and by either reset. Writes, and reads answered ``BUSY``, leave it. A fetch decides at byte 2 whether it has data and discards the result at byte 6. A fetch whose byte 2 arrives during a core reset returns ``ERROR`` with zero data.
- A byte that follows a valid byte is never a header. Bytes after byte 6 are forwarded without being read, and header bits 1 to 0 are forwarded as received.
- At the functional clocks two accesses to one node at the minimum gap are never ``BUSY``, and a fetch at the minimum gap after its read returns ``DATA``. At other clock ratios the master repeats a frame answered ``BUSY``, or a fetch answered ``ERROR`` while its read is still running.
- Narrow fields read back with zeros above them, signed fields too. ``STATUS`` and ``BIST_STATUS`` are sampled in the ``clk`` cycle in which the access executes.
- A status event in the same cycle as a write-1-to-clear keeps its bit set. ``CMD`` bits stay 1 until written 0, and a core reset clears them.

Registers
=========

Registers are 32 bits, at word addresses. Unlisted addresses read as zero and ignore writes. Fields not listed read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5253_02LL
     - 31:16 0x5253, 15:8 version 2, 7:0 ``LANES``
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - 0 ``QUIESCE``: lower every link ready at the next record boundary
   * - 0x02
     - ``CMD``
     - RW
     - 0
     - 0 ``BIST_START``, 1 ``LOG_CLEAR``. A write that changes a bit from 0 to 1 starts its action once. Writing the bit back to 0 rearms it
   * - 0x03
     - ``STATUS``
     - RO, W1C
     - 0x1 after the bank clear
     - 0 ``SEQ_IDLE``, 1 ``CLEARING``, 2 ``BIST_BUSY`` (read only), and sticky bits cleared by writing 1: 3 ``BIST_DONE``, 4 ``BIST_FAIL``, 5 ``BIST_REJECT``, 6 ``TILE_ERR``, 7 ``MAP_ERR``, 8 ``FRAME_LOST``, 9 ``SATURATED``, 10 ``SINGULAR``
   * - 0x04
     - ``ITER_LAST``
     - RO
     - 0
     - 15:0 cycles of the last iteration
   * - 0x05
     - ``ITER_MAX``
     - RO, any write clears
     - 0
     - 15:0 longest iteration since it was cleared
   * - 0x06
     - ``CYCLES``
     - RO
     - 0
     - 31:0 ``clk`` cycles since the core reset, counted from 0 at the third ``clk`` edge after ``rst_n`` rises, wrapping
   * - 0x08
     - ``TILE_X0``
     - RW
     - 0
     - 23:0 east of post (0, 0), signed, 1/256 m
   * - 0x09
     - ``TILE_Y0``
     - RW
     - 0
     - 23:0 north of post (0, 0)
   * - 0x0A
     - ``SPACING``
     - RW
     - 0
     - 15:0 post spacing, 1/256 m
   * - 0x0B
     - ``RANGE_MIN``
     - RW
     - 0
     - 19:0 near edge of range bin 0, unsigned, 1/32 m
   * - 0x0C
     - ``RANGE_SCALE``
     - RW
     - 0
     - 15:12 shift ER, 10:0 mantissa fraction (bit 11 reads back as written and is not used). With the mantissa MR = 2,048 + bits 10:0, a range bin is 2^(ER+12)/MR m wide (55 m is 0x514F)
   * - 0x0D
     - ``DOPPLER_MIN``
     - RW
     - 0
     - 17:0 Doppler at which a post falls wholly into Doppler bin 0, signed, 1/64 m/s
   * - 0x0E
     - ``DOPPLER_SCALE``
     - RW
     - 0
     - 15:12 shift ED, 10:0 mantissa fraction (bit 11 reads back as written and is not used). With MD = 2,048 + bits 10:0, a Doppler bin is 2^(ED+9)/MD m/s wide (1.9 m/s is 0x306C)
   * - 0x10, 0x11
     - ``STEP1_XY``, ``STEP1_Z``
     - RW
     - 0
     - 15:0 east and 31:16 north, then 15:0 height, of the along-track step, signed, 1/256 m
   * - 0x12, 0x13
     - ``STEP2_XY``, ``STEP2_Z``
     - RW
     - 0
     - Cross-track step
   * - 0x14, 0x15
     - ``STEP3_XY``, ``STEP3_Z``
     - RW
     - 0
     - Altitude step
   * - 0x16
     - ``DET_FLOOR``
     - RW
     - 1
     - 31:0 smallest usable determinant
   * - 0x17
     - ``STEP_LIMIT``
     - RW
     - 0x1000
     - 15:0 largest step magnitude, 1/4096 of a step vector
   * - 0x18
     - ``BS_TABLE``
     - RW
     - 13:8 0
     - A write with bit 14 clear sets backscatter entry 13:8 to the weight 7:0. A write with bit 14 set names entry 13:8 for reading and changes no entry. A read returns in 13:8 the entry named by the last write here. With bit 15 clear, 7:0 is the weight that this entry holds now. With bit 15 set, a prediction pass held the table lookup, 7:0 is bits 7:0 of the last value written, and the master reads again. Bit 14 reads as 0. Entry i weights posts whose incidence cosine is about i/64
   * - 0x20
     - ``BIST_CTRL``
     - RW
     - 0
     - 1:0 background: 0 solid, 1 checkerboard, 2 and 3 both
   * - 0x21
     - ``BIST_STATUS``
     - RO
     - 0
     - 3:0 log entries, 4 more than eight fails, 5 running, 6 a fail was seen
   * - 0x30 to 0x3F
     - ``BIST_LOG``
     - RO
     - 0
     - Entry n at 0x30 + 2n and 0x31 + 2n, given below. Entries at or above the count read as zero

The backscatter table (64 entries of 8 bits) has no reset and must be loaded before the first start. It can be read back entry by entry: a write of 0x4000 + (i << 8) to ``BS_TABLE`` names entry i, and a read then returns i in bits 13:8 and, when bit 15 is clear, the entry's weight in bits 7:0. Bits 31:15 of a write are ignored.

A read goes through the table lookup that the geometry unit uses to weight its posts: the registered one-hot incidence select and the tree that forms the post's weight. When the geometry unit is idle in the read's first core cycle (the pending cycle), the read takes the lookup for that cycle: the select register loads the named entry's select, and the read captures that entry's weight with bit 15 clear. While a prediction pass runs, the select register loads only from the pass, and no post's weight changes. The read then tests, at its capture, whether the select register holds the named entry's select. If it does, bits 7:0 are that entry's weight and bit 15 is clear; if it does not, bit 15 is set and bits 7:0 are bits 7:0 of the last value written, as release 1.0 returns them. So bits 13:0 after a write with bit 14 clear match release 1.0 in every case, and bit 15 clear always comes with the named entry's weight. A read with bit 15 set after a naming write returns that write's bits 7:0, which set the entry if they are written back with bit 14 clear, so a master that saves and restores the table keeps only values read with bit 15 clear. A core reset clears the last value written, so a read with bit 15 set before the first write returns 0 in 7:0. With one lane a pass holds the lookup for about 16,400 of an iteration's 17,700 cycles, so a read during a frame mostly returns bit 15 set, and a whole-table read-back during a frame takes about 1.2 ms of retries.

An idle read opens the geometry unit's datapath clock gate for one cycle, so every register behind that gate loads once: the pipeline, the tile word address and the post bus among them. The tile read enable and the post valid stay low, the next pass starts its pipeline afresh, and no other register of the block changes. The table keeps its weights through a core reset, which names entry 0 again, so until entry 0 is loaded bits 7:0 of a read after a core reset are unknown. A ring reset alone changes neither the table nor the named entry.

Release 1.0 differs in two registers and in the ring node. Its ``ID`` gives version 1. Every write to its ``BS_TABLE`` sets an entry, whatever bit 14 holds, and a read returns bits 13:0 of the last value written, with bit 15 clear. After a write with bit 14 clear, bits 13:0 of a read are the same in both releases, during a pass or not; release 1.1 adds bit 15 and, when bit 15 is clear, the entry's weight in 7:0. Release 1.0's ring node also discards a held read result at byte 6 of any write, or of a read answered ``BUSY``, that arrives between the read and its fetch, so a master for release 1.0 fetches a result before it sends another access. The arithmetic behind these registers, with a worked example of register values for one scene, is given in the specification's geometry, lane and solver sections. The table index approximates floor(64 cos) of the incidence angle and can be one step off near a step boundary. A post that faces away from the radar, lies at zero range or is offset more than 8,192 m on an axis gets weight 0.

Fail log entry
--------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 23:0
     - Cycle stamp, counted from the BIST start
   * - 0
     - 27:24
     - Macro: 0 to 3 T0 to T3, 4 and 5 M0 and M1, 6 to 13 P0 to P7
   * - 0
     - 28
     - Port: 0 A, 1 B
   * - 1
     - 8:0
     - Word address
   * - 1
     - 14:9, 20:15
     - First and second failing bit positions
   * - 1
     - 22:21
     - Failing bits resolved (0 to 2)
   * - 1
     - 23
     - More than two failing bits in the word

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or three updates to one bank word in flight (0 to 5 cycles apart)
     - Every update is applied exactly once, in the order of the posts. The bank unit forwards the newest sum
   * - A port A read and a port B write to one bank word in the same cycle
     - Never issued. The unit skips the read and uses the forwarded sum
   * - Tile or map streaming into one buffer while the other is read
     - Independent. Each buffer is one pair of macros (or one macro), and the two are never addressed together
   * - A record arriving while both buffers are full
     - The link's ready stays low until the sequencer releases a buffer
   * - A ``BS_TABLE`` read while a prediction pass reads the table
     - The pass keeps the lookup and every post keeps its weight. The read returns bit 15 set and bits 7:0 of the last value written, unless the pass's select in the read's capture cycle is the named entry, in which case it returns that entry's weight with bit 15 clear. The master reads again; with one lane a pass holds the lookup for about 16,400 of an iteration's 17,700 cycles
   * - A ``BS_TABLE`` read while the geometry unit is idle
     - The read takes the lookup for one cycle and returns the named entry's weight with bit 15 clear. Every register behind the geometry datapath clock gate loads once, with the tile read enable and the post valid low
   * - A ring access during a core reset
     - Answered with ``ERROR``, nothing started
   * - A ring access during a ring reset
     - Lost. The frame is not forwarded in part
   * - A write cut short by either reset
     - May or may not take effect. A command bit acts at most once
   * - A read cut short by either reset
     - No side effect. The next fetch returns ``ERROR`` or the completed value
   * - BIST start while the sequencer is busy or clearing the banks, a link ready is high or a record is in flight
     - Rejected: ``BIST_REJECT`` is set and nothing starts. ``QUIESCE`` lowers the readies at record boundaries so that a start can be accepted
   * - BIST start while BIST runs
     - Rejected, and the run carries on
   * - ``LOG_CLEAR`` while BIST runs
     - The log is emptied, and later fails are logged from entry 0 again. A fail logged in the cycle of the clear is emptied with it
   * - BIST end
     - Both tile and both map buffers are marked empty, the banks are cleared, and ``QUIESCE`` stays as written
   * - ``BIST_EN`` changes
     - Only with the macro idle for a cycle before and after
   * - A start whose frame does not match the buffered tile or map
     - Given in the specification's start selection
