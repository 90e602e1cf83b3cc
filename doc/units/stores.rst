Link stores and pose ports
==========================

The tile store (``rsm_tile_store``) and the measured map store (``rsm_meas_store``) each end an input link in a two-entry skid buffer and write the records into a pair of buffers. One buffer is filled from the link while the geometry or the accumulator reads the other. The start port (``rsm_start_port``) passes start records to the sequencer through the same kind of skid buffer, and the result port (``rsm_result_port``) sends each result as four beats. All four units run on ``clk`` and are reset by the core reset.

Skid buffer
-----------

Every input link ends in ``rsm_skid_buffer``, a two-entry FIFO whose ready is a register output. Ready is high in cycle t + 1 when the unit allows it in cycle t and the entries held at the end of cycle t leave room for one more beat. A consumer that pops every cycle therefore takes one beat per cycle with ready held high. Each entry sits behind its own clock gate, enabled by the write into it.

Buffers
-------

.. list-table::
   :header-rows: 1

   * - Store
     - Buffer A
     - Buffer B
     - Record
     - Word written per beat
   * - Tile
     - T0 (words 0 to 511), T1 (words 512 to 1,023)
     - T2, T3
     - 1,024 beats
     - Beat w to word w, one beat per cycle
   * - Measured map
     - M0
     - M1
     - 256 beats
     - Beat b to word 2b (bits 31:0) and then word 2b + 1 (bits 63:32), one beat per two cycles

Each buffer is empty, filling or full. A full buffer carries the frame number that came with its last beat. The buffers are filled in turn, starting with buffer A after reset, and are read in the order in which they were filled. A record that is dropped leaves its buffer empty, and the next record fills the same buffer again.

The buffer that the sequencer sees is the oldest full one. ``avail`` is high while it exists and ``avail_frame`` gives its frame number. A ``release_buf`` pulse empties it, and the other buffer, if full, is offered from the next cycle. ``release_buf`` while ``avail`` is low has no effect. A buffer becomes full in the cycle after its last word is written. With the skid buffer empty, a tile whose last beat is taken in cycle t is offered from cycle t + 3, and a map from cycle t + 4.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Function
   * - ``avail``, ``avail_frame[2:0]``
     - out
     - Oldest full buffer present, and its frame number
   * - ``release_buf``
     - in
     - One-cycle pulse that empties the oldest full buffer
   * - ``rd_en``, ``rd_addr``
     - in
     - Read of one word of the oldest full buffer (10-bit word address for the tile, 9-bit for the map)
   * - ``rd_data``
     - out
     - Read data (64 bits for the tile, 32 for the map)
   * - ``rec_err``
     - out
     - One-cycle pulse for each dropped record, to ``TILE_ERR`` or ``MAP_ERR``
   * - ``quiet``
     - out
     - Ready low, skid buffer empty and no record partly received
   * - ``quiesce``, ``bist_busy``, ``bist_flush``
     - in
     - ``CTRL.QUIESCE``, BIST running, and the BIST end pulse

Reads
-----

A read requested in cycle t returns its word in ``rd_data`` in cycle t + 3, and ``rd_data`` holds it until the next read returns. A read can be requested in every cycle. The store drives the enable and address of the macro directly from ``rd_en`` and ``rd_addr``, so both must come from registers. The macro output register in the wrapper gives the data in cycle t + 2, and the store captures the word of the selected macro in one more register. A read while ``avail`` is low or ``bist_busy`` is high does not reach a macro, and ``rd_data`` is then undefined.

A read and a write never meet on one macro, because reads go only to the full buffer and writes only to the filling one. This is why a buffer is marked full only after its last word has been written. If it were marked one cycle earlier, a read in the first cycle of ``avail`` could meet the write of word 1,023 in T1 or T3.

Records
-------

The store counts the beats of the record that it is filling. A beat that carries ``tile_last`` or ``map_last`` ends the record. The record is kept when the last beat is beat 1,023 of a tile or beat 255 of a map, and the buffer then becomes full with the frame number taken from that beat. A record that ends earlier is dropped at its last beat. A record that reaches its final beat without the last flag is dropped at that beat, and the store then discards beats up to and including the next last beat. In both cases ``rec_err`` pulses once. The beats of a dropped record are written into its own buffer, which stays empty, so the other buffer is never touched.

After a core reset the store discards beats up to and including the next last beat, and takes the next record from its first beat. A record that was partly received before the reset is therefore lost, and so is the first whole record when the reset fell between records. Discarded beats take one cycle each and write nothing.

Ready
-----

Ready is computed for the next cycle from these conditions, all of which must hold:

- ``hold_n`` and ``rst_n`` are high and ``bist_busy`` is low.
- The skid buffer has room.
- At a record boundary, which is after the last beat of a record has been taken or before any beat after reset, ``quiesce`` is low, the skid buffer is empty and the buffer that the next record will fill is empty.

Inside a record the tile store keeps ready high and takes one beat per cycle. The map store takes a beat every two cycles and lowers ready for at most two cycles at a time. After every last beat ready is low for at least two cycles while the skid buffer drains. A new record is admitted only into an empty buffer, so with both buffers full or in use ready stays low and no beat of the next record enters the skid buffer. After ``release_buf`` in cycle t, ready can rise in cycle t + 2.

``quiesce`` lowers ready only at a record boundary, and ready stays low while ``quiesce`` is high. The link is taken to be at a boundary after a reset. ``hold_n`` low in cycle t makes ready low from cycle t + 1, and the beat presented at the link is held by the sender.

BIST
----

The BIST controller starts only while ``quiet`` is high for both stores. While ``bist_busy`` is high the store lowers ready, takes nothing from its skid buffer and drives no macro enable. A ``bist_flush`` pulse in cycle t marks both buffers empty, so ``avail`` is low from cycle t + 1, and the next record fills the buffer that would have been filled next. A record must not be partly received when ``bist_flush`` comes, because its earlier words would have been overwritten by the March test.

Start port
----------

A start record is a single beat of 128 bits. ``start_ready`` is high in cycle t + 1 when the skid buffer has room and ``hold_n`` and ``enable`` are high and ``quiesce`` is low in cycle t. The sequencer lowers ``enable`` while it clears the banks. ``rec_valid`` and ``rec_data`` present the oldest start record, and a ``rec_take`` pulse removes it, so the next record is presented in the following cycle. Start records are taken and presented at one per cycle. ``quiet`` is high when ``start_ready`` is low and the skid buffer is empty. A core reset empties the skid buffer, and records held there are lost.

Result port
-----------

A ``load`` pulse while ``busy`` is low writes beat 0 into the output register and captures the seven sums, saturated to 42 bits, into a register group behind its own clock gate. The port sends the result as four beats. ``busy`` and ``pose_valid`` rise in the cycle after ``load``, and beat 0 is presented. Each beat accepted (``pose_valid`` and ``pose_ready`` high) advances to the next, and ``pose_last`` is high with beat 3. ``busy`` and ``pose_valid`` fall in the cycle after beat 3 is accepted, so a result takes at least five cycles from one ``load`` to the next. ``pose_valid`` and ``pose_data`` come from registers and do not depend on ``pose_ready`` in the same cycle. ``load`` while ``busy`` is high is ignored.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Source
   * - 0
     - 5:2, 8:6
     - ``rec_index``, ``rec_frame``
   * - 0
     - 9
     - ``rec_status[4]``, the last-start flag of the start
   * - 0
     - 13:10
     - ``rec_status[3:0]`` (``SINGULAR``, ``LIMITED``, ``SATURATED``, ``FRAME_LOST``)
   * - 0
     - 49:26, 73:50, 97:74
     - ``rec_pose[23:0]``, ``rec_pose[47:24]``, ``rec_pose[71:48]``
   * - 1
     - 43:2, 85:44, 127:86
     - A11, A12, A13 from ``rec_a[47:0]``, ``rec_a[95:48]``, ``rec_a[143:96]``
   * - 2
     - 43:2, 85:44, 127:86
     - A22, A23, A33 from ``rec_a[191:144]``, ``rec_a[239:192]``, ``rec_a[287:240]``
   * - 3
     - 43:2
     - E from ``rec_e``

Bits 1:0 of every beat carry the beat number, and all other bits are zero. The sequencer places the last-start flag in ``rec_status`` bit 4 because the result status field carries only bits 3:0. Bits 15:5 of ``rec_status`` are not sent. Each sum is saturated to 42 bits when it is captured. A value above 2^41 - 1 is sent as 2^41 - 1, and one below -2^41 as -2^41.

``hold_n`` low in cycle t makes ``pose_valid`` low from cycle t + 1 with the beat held. The reset that follows clears ``busy`` and the beat count, so the filter sees a record cut short as a beat number that restarts at 0.

Unit tests
----------

``tests/unit/stores/run.sh`` runs both stores against a behavioral model of the macro wrappers with the read latency above, and ``tests/unit/ports/run.sh`` runs the two pose ports. Both use Verilator and a behavioral stand-in for ``rsm_clock_gate``, draw random valid and ready stalls, and exit non-zero on any failure.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``stream``, ``full_rate``
     - Every word of every record read back in random order. One tile beat per cycle inside a record, at most two cycles per map beat, and a short gap between records
   * - ``early_last``, ``late_last``
     - Last beat on beat 0, inside the record and one beat early, one and seven beats late and missing. Dropped records never offered, ``rec_err`` counted
   * - ``error_beside_full``
     - Dropped records written beside a full buffer that is read afterwards
   * - ``both_full``
     - Ready low and no beat taken for 300 cycles with both buffers full
   * - ``reset_mid_record``, ``reset_between_records``, ``reset_both_full``, ``soak``
     - Core reset inside and between records and with both buffers full. In the first cycle after the reset a beat is presented and a read and a release are requested, and nothing is taken, read or released. The following records are checked word by word
   * - ``quiesce_mid_record``, ``quiesce_at_boundary``, ``quiesce_between_records``
     - The rest of the record taken, then ready low and ``quiet`` high
   * - ``bist``
     - No macro enable and ready low while ``bist_busy`` is high, both buffers empty after ``bist_flush``
   * - ``start_*``
     - Order and data of start records, full rate, ``enable``, ``quiesce``, ``quiet`` and core resets
   * - ``result_*``
     - Beat layout, saturation at the 42-bit limits, back-pressure, five cycles a result, ``pose_valid`` independent of ``pose_ready``, and core resets in mid-result followed by a load in the first cycle after release
