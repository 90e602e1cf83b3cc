Memory BIST
===========

The memory BIST controller (``rsm_mbist``) tests the 14 macros one after the other with a March C- test at ``clk`` speed. It drives every macro's BIST port through its wrapper on one broadcast bus, and each wrapper compares its own output register with the expected word. The fail vector of the selected macro goes to the fail log (``rsm_mbist_log``), which keeps the first eight fails. The BIST is started and read over the ring through ``CMD``, ``BIST_CTRL``, ``BIST_STATUS`` and ``BIST_LOG``.

Start and end
-------------

``bist_start`` is a one-cycle pulse from the register file. It is accepted only when ``seq_idle``, ``tile_quiet``, ``meas_quiet`` and ``start_quiet`` are all high and no run is in progress. Otherwise ``bist_reject`` pulses in the next cycle and nothing starts. A rejected start leaves the log, ``bist_fail`` and the running test untouched. ``QUIESCE`` in ``CTRL`` lowers the link readies at record boundaries, so that a start can be accepted.

``bist_busy`` rises in the cycle after the accepted start, which is cycle 0 of the run. The stores and the sequencer issue no macro access while ``bist_busy`` is high. ``bist_done`` pulses for one cycle in the first cycle after ``bist_busy`` has fallen. By then the log holds every fail of the run. The stores then mark both tile buffers and both map buffers empty, and the sequencer clears the eight banks through port B before it raises ``start_ready`` again, because the March test leaves its background in every word.

A core reset stops a run at once and empties the log. ``BIST_EN`` then falls with the reset, whatever the macros are doing, so their contents are arbitrary afterwards. The stores and the sequencer treat them so after every core reset. A start in the first cycle after the reset is accepted like any other.

``bist_fail`` rises in the cycle after the first fail reaches the log and stays high until the next accepted start or a core reset. The background field of ``BIST_CTRL`` is sampled at the accepted start, so a later write affects only the next run.

March test
----------

Every macro is tested with March C-, one operation a cycle:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations per word
     - First operation index
   * - M0
     - up
     - w0
     - 0
   * - M1
     - up
     - r0, w1
     - 512
   * - M2
     - up
     - r1, w0
     - 1,536
   * - M3
     - down
     - r0, w1
     - 2,560
   * - M4
     - down
     - r1, w0
     - 3,584
   * - M5
     - up
     - r0
     - 4,608

A pass of one macro is 5,120 operations (indices j = 0 to 5,119). In M1 to M4 the read of a word has the even index and its write the odd index after it, so word a is read at index 512 + 2a in M1 and at 2,560 + 2(511 - a) in M3. M5 reads word a at index 4,608 + a.

Value 0 is the background pattern of the word and value 1 its inverse. With the solid background the pattern is all zeros. With the checkerboard every even bit of the pattern is the inverse of address bit 0 and every odd bit equals it, so word 0 holds 0x5555 in each 16 bits and word 1 holds 0xAAAA. The checkerboard is logical. The column multiplexer of the macros decides where the bits lie in the array.

Bits 1 to 0 of ``BIST_CTRL`` select the backgrounds:

.. list-table::
   :header-rows: 1

   * - ``BIST_CTRL`` 1:0
     - Passes per macro and port
   * - 0
     - Solid
   * - 1
     - Checkerboard
   * - 2 or 3
     - Solid, then checkerboard

The macros are tested in the order of their log numbers, T0 to T3, M0, M1 and P0 to P7. A single-port macro has one pass per background. A bank is first written on port B and read on port A (``mb_port`` = 0), then written on port A and read on port B (``mb_port`` = 1), with all backgrounds of one port before the other port. This gives 22 passes with one background and 44 with both, numbered k from 0 in this order. Because only one operation is issued a cycle, a March element never reads and writes one word of a bank on the same edge, and the two ports of a bank are never enabled together.

Timing of a run
---------------

.. list-table::
   :header-rows: 1

   * - Cycle of the run
     - Event
   * - 0
     - ``bist_busy`` high, all macros idle
   * - 2
     - ``mb_en`` (``BIST_EN`` of every macro) high
   * - 4 + 5,122 k + j
     - Operation j of pass k at the macro pins
   * - 4 + 5,122 k + 5,120 and 5,121
     - Gap after pass k, selection and port unchanged
   * - 5,122 P + 4
     - ``mb_en`` low, P being the number of passes
   * - 5,122 P + 7
     - ``bist_busy`` low, ``bist_done`` high

The gap lets the last read of a pass reach the comparator before the selection moves on. ``BIST_EN`` changes with every macro idle for at least two cycles before and two cycles after the change. ``bist_busy`` is high for 5,122 P + 7 cycles:

.. list-table::
   :header-rows: 1

   * - Backgrounds
     - Passes
     - Cycles with ``bist_busy`` high
     - Time at 117.5 MHz
   * - One
     - 22
     - 112,691
     - 0.96 ms
   * - Both
     - 44
     - 225,375
     - 1.92 ms

The bank clear that follows adds 512 cycles before ``start_ready`` rises.

BIST bus
--------

The controller drives these signals from registers to all 14 wrappers. Only the selected wrapper acts on them.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Function
   * - ``mb_en``
     - 1
     - ``BIST_EN`` of every macro port
   * - ``mb_sel``
     - 14
     - Selected macro, one bit per log number
   * - ``mb_write``, ``mb_read``
     - 1, 1
     - BIST write or read in this cycle, never both
   * - ``mb_port``
     - 1
     - Bank ports: 0 writes B and reads A, 1 writes A and reads B
   * - ``mb_addr``
     - 9
     - Word address
   * - ``mb_din``
     - 64
     - Write data, low bits for the narrower macros
   * - ``mb_cmp``, ``mb_expect``
     - 1, 64
     - Compare strobe and expected word, two cycles after the read
   * - ``mb_fail``
     - 64, 32 or 16 per wrapper
     - (captured word XOR ``mb_expect``) AND (``mb_cmp`` AND ``mb_sel``)

A BIST read issued in cycle t is in the wrapper's output register in cycle t + 2, where it is compared. The controller ORs the fail vectors of each macro group (tile, measured map, bank) and registers the three results at the end of cycle t + 2, because the comparator and the return wires from the macros leave no time for the full OR in that cycle. It combines them in cycle t + 3 and asserts ``log_wr`` in cycle t + 4 when any bit failed, with the macro, the read port (0 for port A, 1 for port B), the word address and the 64-bit fail vector. ``scan_en`` holds ``MEN`` and ``BIST_MEN`` of every macro low in the wrappers, so neither the BIST nor scan shift writes an array while ``scan_en`` is high.

Fail log
--------

The log keeps the first eight fails of a run in arrival order, in the entry layout of the interface specification (``BIST_LOG``). A fail is one failing read of one word, whatever the number of failing bits. Its fail vector is compacted to the positions of the lowest and the second lowest failing bit, the number of failing bits resolved (0 to 2) and a flag for more than two failing bits. With more than two failing bits the two lowest positions are still given and the flag is set. This follows the compaction of the MAYA report (*MAYA – Neue Methoden für den Massiv-Paralleltest im Hochvolumen, Yield-Learning und beste Testqualität*, section A-1.1), which resolves at most two failing bits to keep the on-chip store small and only flags fails with more bits. The second position is zero when only one bit failed.

The compaction takes two cycles. The first stage finds the lowest two set bits and a saturated count in each of the eight 8-bit groups of the fail vector, together with the lowest and second lowest failing group, and the second combines the groups and writes the entry. An entry and its ``log_count`` can be read from the second cycle after ``log_wr``.

The cycle stamp counts from 0 in cycle 0 of the run and is taken when ``log_wr`` is high, four cycles after the failing read was issued. A fail of the read with index j in pass k therefore carries the stamp 8 + 5,122 k + j, from which the element, the background and the port follow.

.. list-table::
   :header-rows: 1

   * - Output
     - Function
   * - ``log_count``
     - Entries written, 0 to 8
   * - ``log_overflow``
     - A fail arrived while eight entries were full (more than eight fails)
   * - ``log_rd_data``
     - Word ``log_rd_index[0]`` of entry ``log_rd_index[3:1]``, combinational. Entries at or above ``log_count`` read as zero

The log is emptied (``log_count`` and ``log_overflow`` zero) when a run is accepted and by ``LOG_CLEAR``. A ``LOG_CLEAR`` during a run empties the log, and the fails after it are logged from entry 0 with their stamps from the same run.

Simulation models
-----------------

The testbench replaces the three macros with behavioral models of the same names and ports in ``tb/models``, which are also used for gate-level simulation of the netlist. They read and write in one cycle as the datasheets state, keep their power-up content from the simulator's initialization, and report both ports of a bank accessing one word on one edge with a write on either port. Both accesses then give unknown data. Each model finds its own log number from its instance path (``g_tile[i]``, ``g_meas[i]``, ``g_bank[i]``) and reads stuck-at bits from plusargs at time 0::

   +sram_fault=<macro>:<port>:<word>:<bit>:<value>
   +sram_fault0=...  to  +sram_fault15=...

The macro is the log number (0 to 13), the port 0 for A and 1 for B (0 for a single-port macro), and the value 0 or 1. The fault acts on every read of that word through that port, so a fault of the cell itself is given once for each port of a bank.
