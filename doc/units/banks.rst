Predicted map banks
===================

Each of the eight banks P0 to P7 has its own bank update unit (``rsm_bank_update``), placed at the bank's pins. The unit adds the lane increments into its bank with a read-modify-write that completes one update every cycle, serves the accumulator's sweep reads and writes zero behind them, and carries the bank clear. The lanes reach the eight units through the request crossbar (``rsm_update_xbar``). The read-modify-write loop stays inside one unit, and only registered requests cross the core band.

Bin (r, d) of map k (hypothesis k) is at word 16d + r/2 of bank P(2m + (r mod 2)), with the bank pair m = (k + (d mod 2)) mod 4. Even Doppler rows of map k are in pair k and odd rows in pair k + 1, so every pair holds the even rows of one map and the odd rows of the one before, at different words. A lane's four bins of a post then go to four different banks, and the sweep still reads one word of every bank of one range parity. A bank sum is 16 bits unsigned and saturates at 65,535.

Request crossbar
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``lane_upd_valid``
     - 4 per lane
     - Lane j in bits 4j + 3 to 4j, one bit per update slot
   * - ``lane_upd_addr``
     - 36 per lane
     - Bank word of slot s in bits 9s + 8 to 9s of the lane's field
   * - ``lane_upd_inc``
     - 32 per lane
     - Increment of slot s in bits 8s + 7 to 8s of the lane's field
   * - ``lane_upd_hyp``
     - 2 per lane
     - Hypothesis k that the lane serves
   * - ``bank_upd_valid``
     - 8
     - One request per bank, bank b in bit b
   * - ``bank_upd_addr``
     - 72
     - Word of bank b in bits 9b + 8 to 9b
   * - ``bank_upd_inc``
     - 64
     - Increment of bank b in bits 8b + 7 to 8b

Slot s = 2 pd + pr of a lane that serves hypothesis k goes to bank 2 ((k + pd) mod 4) + pr. A request that the lanes present in cycle x is taken into the input registers at the end of x, routed, and presented to the bank unit in cycle x + 2. A lane uses the bank pairs k and k + 1. With two lanes the hypotheses of a walk are k and k + 2 (lane j serves ``WALKS`` x j + n in walk n), so the lanes never address one bank in the same cycle. Four lanes would need 16 banks, and ``LANES`` is 1 or 2. The crossbar asserts this and does not arbitrate. A bank with no request in a cycle gets ``bank_upd_valid`` low and its address and increment zero.

Bank update unit
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``upd_valid``, ``upd_addr``, ``upd_inc``
     - 1, 9, 8
     - Update request from the crossbar, at most one per cycle
   * - ``sw_rd``, ``sw_addr``
     - 1, 9
     - Sweep read request from the accumulator. ``sw_addr`` is shared by the eight units
   * - ``sw_data``
     - 16
     - Sweep read data
   * - ``clr_en``, ``clr_addr``
     - 1, 9
     - Bank clear request from the sequencer, shared by the eight units
   * - ``busy``
     - 1
     - An update or a port B write is in flight
   * - ``sat``
     - 1
     - One-cycle pulse with the write of a saturated sum
   * - ``a_men``, ``a_addr``, ``a_dout``
     - 1, 9, 16
     - Port A of ``rsm_sram_bank`` (read)
   * - ``b_men``, ``b_addr``, ``b_din``
     - 1, 9, 16
     - Port B of ``rsm_sram_bank`` (write)

The wrapper samples a port A read at the end of the cycle in which ``a_men`` is high and presents the word on ``a_dout`` two cycles later. A port B write with ``b_men`` high takes effect at the end of that cycle, so a port A read in any later cycle returns the new word. Every port B signal comes straight from a register in the unit. Port A passes through a select between the update read and the sweep read, with the read skip in front of ``a_men``. The macro has no conflict handling, and the datasheet promises neither access when both ports address one word in the same cycle, so the unit never enables them together on one word.

Update pipeline
^^^^^^^^^^^^^^^

An update presented in cycle u moves through four stages.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - u
     - Request
     - ``upd_valid`` high with the word and the increment
   * - u + 1
     - Read
     - ``a_men`` high with the word, unless port B writes the same word in this cycle
   * - u + 2
     - Access
     - The macro output goes into the wrapper register. The forwarding selects are registered
   * - u + 3
     - Add
     - The base (``a_dout`` or a forwarded sum) plus the increment, saturated, is registered
   * - u + 4
     - Write
     - ``b_men`` high, ``b_din`` the new sum. ``sat`` is high if the sum saturated

The read is issued four cycles before the write (the requirement is at most five), and the unit takes a new update every cycle. With the crossbar in front, a lane request of cycle x is written in cycle x + 6. Three earlier updates to the same word can still be in flight when an update reaches its add stage. Their sums are the port B register (written in u + 3) and two write history registers, which keep the address and data of the port B writes of the two cycles before. The add stage takes the newest of these whose address matches and takes ``a_dout`` only when none matches. Every port B write enters the history, including sweep and clear zero writes.

.. list-table::
   :header-rows: 1

   * - Cycles since the previous update to the word
     - Previous sum written in
     - Base of the add
   * - 1
     - u + 3
     - Port B register
   * - 2
     - u + 2
     - Write history, one cycle old
   * - 3
     - u + 1, the read cycle
     - Write history, two cycles old. The read is not issued
   * - 4 or more
     - u or earlier
     - ``a_dout``

Four posts in a row in one bin give distance 3 on the second update, which is the case where the read and the write meet. The read skip and the two-cycle-old match are the same address comparison made in two different cycles, and the unit asserts that they agree.

A sum that would exceed 65,535 is written as 65,535, and ``sat`` is high in its write cycle. The sequencer collects ``sat`` into the result status.

``busy`` is high while an update is in its read, access, add or write stage, or a port B write is made. After the last request in cycle u it is low from u + 5 on.

Sweep reads and zero writes
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``sw_rd`` high in cycle c reads the word at ``sw_addr`` through port A in cycle c, and ``sw_data`` carries the word in cycle c + 2. ``sw_data`` is ``a_dout`` and follows every port A read, so it is valid only in that cycle. In cycle c + 1 the unit writes zero to the same word through port B. The sweep reads a bank at most every other cycle and never reads one word twice, so the zero write never meets a read of its own word.

Bank clear
^^^^^^^^^^

``clr_en`` high in cycle c writes zero to the word at ``clr_addr`` through port B in cycle c + 1. The sequencer steps ``clr_addr`` through the 512 words with ``clr_en`` high in every unit together.

Exclusive requests
^^^^^^^^^^^^^^^^^^

Updates, sweep reads and clear writes use the ports in different phases of an iteration, and the unit does not arbitrate between them. The sequencer must keep them apart:

- ``sw_rd`` is low while an update is in its read, access or add stage.
- ``clr_en`` is low while an update is in its add stage, and while ``sw_rd`` is high.
- ``upd_valid`` is low from ``sweep_start`` until ``sweep_done`` and while the clear runs.

The unit asserts the first two rules, so a violation shows in simulation instead of as a lost update or a lost zero write.

Assertions
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Unit
     - Property
   * - Crossbar
     - No two lanes present a request to the same bank in one cycle
   * - Bank update
     - Port A and port B are never enabled on the same word in one cycle
   * - Bank update
     - An update in its add stage had its read skipped exactly when the two-cycle-old write history matches its word
   * - Bank update
     - A sweep read never meets an update in its read, access or add stage, and a clear write never meets an update write or a sweep read
