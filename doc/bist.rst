=========================
Memory BIST over the ring
=========================

The memory BIST tests the 14 SRAM macros one after the other with March C- at ``clk`` speed and keeps the first eight failing reads in an on-chip log. It is started and read over the configuration ring alone, so a chip can run it with no other port active. The controller, the March elements and the timing of a run are given in the specification's memory BIST section, and the registers and the log entry layout in the interface specification (sections Registers and Fail log entry).

Running a test
==============

Every step is one register access over the ring. A write is one frame. A read is a read frame and then a fetch frame, whose data bytes return the value, least significant byte first, with status ``DATA``.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Purpose
   * - 1
     - Write ``CTRL`` = 0x1
     - ``QUIESCE`` lowers the readies of the tile, map and start links at the next record boundary
   * - 2
     - Read ``STATUS`` until bit 0 ``SEQ_IDLE`` is 1 and bit 1 ``CLEARING`` is 0
     - The sequencer has finished its work
   * - 3
     - Write ``BIST_CTRL`` = 0, 1 or 2
     - Background: solid, checkerboard or both. It is sampled at the start
   * - 4
     - Write ``CMD`` = 0x1
     - ``BIST_START``. ``STATUS`` bit 2 ``BIST_BUSY`` rises, or bit 5 ``BIST_REJECT`` if a link or the sequencer was still busy, and nothing starts
   * - 5
     - Read ``STATUS`` until bit 3 ``BIST_DONE`` is 1
     - The run takes 112,691 cycles with one background (0.96 ms) and 225,375 with both
   * - 6
     - Read ``STATUS`` bit 4 ``BIST_FAIL`` and ``BIST_STATUS``
     - Pass or fail, the number of log entries (bits 3:0) and whether more than eight reads failed (bit 4)
   * - 7
     - Read ``BIST_LOG`` at 0x30 + 2n and 0x31 + 2n for each entry n below the count
     - The fail log
   * - 8
     - Write ``CMD`` = 0, write ``STATUS`` = 0x18, write ``CTRL`` = 0
     - Rearm the command, clear ``BIST_DONE`` and ``BIST_FAIL``, and open the links again

After a run both tile buffers and both map buffers are empty and the banks are cleared, so the next frame must be loaded again. ``CMD`` = 0x2 (``LOG_CLEAR``) empties the log, also during a run, and later fails are then logged from entry 0.

For a block at hop count 0 the read of entry 0, word 0 goes out and comes back as follows (bytes in hexadecimal, the data of the fetch as read in the run below):

.. list-table::
   :header-rows: 1

   * - Frame
     - Sent
     - Returned
   * - Read
     - 04 30 00 00 00 00 00
     - 0C 30 00 00 00 00 01
   * - Fetch
     - 08 30 00 00 00 00 00
     - 0C 30 12 06 00 00 08

The header carries the hop count in bits 7:4 and the operation in bits 3:2 (1 read, 2 fetch, 3 done). The node returns each frame with the operation set to done and the status byte filled in (bit 0 ``ACCEPTED``, bit 3 ``DATA``).

Reading a log entry
===================

Word 0 of an entry holds the macro (0 to 3 T0 to T3, 4 and 5 M0 and M1, 6 to 13 P0 to P7), the port and the cycle stamp. Word 1 holds the word address, the lowest and the second lowest failing bit, the number of bits resolved and the flag for more than two. The stamp of a failing read with operation index j in pass k is 8 + 5,122 k + j. Passes run in log-number order, one for each background of a single-port macro and one for each background and port of a bank. The index j gives the March element and the word address, and so whether 0 or 1 was expected.

Example log
===========

The log below comes from the testbench run ``test=bist_faults`` on the final netlist of ``final.odb`` of release 1.0 (``make signoff`` from a fresh clone at ``ec8c58f``), in sign-off's gate simulation. The four starts (seeds 1 to 3 and all ones) printed the same eight entries, as they did on the final netlists at ``3b39874`` and ``bd6bb5d``. The run sets eleven stuck-at bits in the macro models:

.. list-table::
   :header-rows: 1

   * - Memory, port
     - Word
     - Bits
     - Stuck at
   * - T0
     - 5
     - 62
     - 0
   * - T0
     - 100
     - 16, 40
     - 0
   * - T1
     - 200
     - 40, 41
     - 0
   * - T1
     - 300
     - 45, 46, 47
     - 1
   * - T2
     - 60
     - 48, 49
     - 0
   * - P2, port B
     - 300
     - 15
     - 1

With the solid background (``BIST_CTRL`` = 0) these give 14 failing reads. The run read ``BIST_STATUS`` = 0x58 (eight entries, more than eight fails, a fail seen) and then the eight entries, which the testbench prints as it reads them (``BIST_LOG`` lines) and compares in full with the values that follow from the faults. The log was the same from three random start states and from all ones.

.. include:: bist_log.rst

Entries 0 and 3 are the one-bit fail of T0 word 5: bit 62 stuck at 0 fails the reads that expect 1, in M2 and M4. Entries 1 and 2 are the two-bit fail of T0 word 100 in the same elements. Entries 4 and 6 are T1 word 300, where bits 45 to 47 stuck at 1 fail the reads that expect 0: the entry resolves bits 45 and 46 and sets the flag for more. Entries 5 and 7 are the two-bit fail of T1 word 200. The ninth fail, T1 word 300 in M5 at cycle 10,038, and the fails of T2 and P2 are not logged, and ``BIST_STATUS`` bit 4 records that they happened.
