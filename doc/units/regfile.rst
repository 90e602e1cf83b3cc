Register file
=============

The register file (``rsm_regfile``) holds the registers of the interface specification in the ``clk`` domain and serves the ring node's requests. It is reset by the core reset only.

Access
------

``req`` is synchronized by two stages (``u_req_sync``). On the first cycle in which the synchronized request is high while the register file is neither busy nor acknowledging, the operands ``req_write``, ``req_addr`` and ``req_wdata`` are captured into ``clk`` registers. The access is performed two cycles later and ``ack`` rises. The cycle in between is given to the fail log read port, whose word is copied into a register of its own at the end of that cycle, because the path from the captured address through the log and the read multiplexer does not fit in one cycle. A write updates its register on that edge, and a read copies the addressed value into the read hold register on that edge. ``ack`` falls in the cycle after the synchronized request is seen low. The read hold register drives ``rdata``. It is loaded only by a read, so it is stable from the rise of ``ack`` until the next read, which cannot start before ``req`` has fallen. It has no reset, so a core reset cannot change it while the node is copying it.

An access therefore takes five ``clk`` edges from the rise of ``req`` to the rise of ``ack``, and three edges from the fall of ``req`` to the fall of ``ack``. Nothing in the register file reports an error, and ``rerr`` is tied low.

Registers
---------

Reads return the value in the cycle in which the access is performed, except ``BIST_LOG``, which returns the log word of the cycle before. Fields narrower than 32 bits read with zeros above them, and signed fields are not sign-extended. Writes to read-only and unlisted addresses are ignored.

.. list-table::
   :header-rows: 1

   * - Register
     - Source or effect
   * - ``ID``
     - Constant 0x5253_02LL, with ``LANES`` in bits 7 to 0 (0x5253_01LL in release 1.0)
   * - ``CTRL``
     - Bit 0 drives ``cfg_quiesce``
   * - ``CMD``
     - Holds the written bits. A write that changes bit 0 from 0 to 1 gives a one-cycle pulse on ``bist_start``, and bit 1 likewise on ``log_clear``, one cycle after the write. A bit that stays 1 does not pulse again until it has been written 0
   * - ``STATUS``
     - Bits 0 to 2 are ``seq_idle``, ``seq_clearing`` and ``bist_busy`` as they are in the read cycle. Bits 3 to 10 are set by a high level on ``bist_done``, ``bist_reject``, ``tile_rec_err``, ``map_rec_err``, ``seq_frame_lost``, ``seq_sat`` and ``seq_singular``, and by the rise of ``bist_fail``, and are cleared by writing 1
   * - ``ITER_LAST``
     - Takes ``iter_cycles`` in every cycle with ``iter_done`` high
   * - ``ITER_MAX``
     - Takes ``iter_cycles`` when ``iter_done`` is high and the value is larger. Any write clears it
   * - ``CYCLES``
     - Counts every ``clk`` cycle from the end of the core reset and wraps at 2\ :sup:`32`
   * - ``TILE_X0`` to ``DOPPLER_SCALE``
     - Drive ``cfg_tile_x0``, ``cfg_tile_y0``, ``cfg_spacing``, ``cfg_range_min``, ``cfg_range_scale``, ``cfg_doppler_min`` and ``cfg_doppler_scale``
   * - ``STEP1_XY`` to ``STEP3_Z``
     - Drive ``cfg_step``, 16 bits per component, packed as STEP3_Z, STEP3_Y, STEP3_X, STEP2_Z down to STEP1_X in bits 15 to 0
   * - ``DET_FLOOR``, ``STEP_LIMIT``
     - Drive ``cfg_det_floor`` and ``cfg_step_limit``. Reset to 1 and 0x1000
   * - ``BS_TABLE``
     - Holds bits 13 to 0 of the last write. Each write with bit 14 clear gives a one-cycle pulse on ``bs_wr_en`` one cycle after the write, with ``bs_wr_addr`` from bits 13 to 8 and ``bs_wr_data`` from bits 7 to 0. A read returns bits 13 to 8 with ``bs_rd_data`` in bits 7 to 0. Release 1.0 pulses ``bs_wr_en`` on every write and returns bits 13 to 0
   * - ``BIST_CTRL``
     - Bits 1 to 0 drive ``bist_background``
   * - ``BIST_STATUS``
     - ``log_count``, ``log_overflow``, ``bist_busy`` and ``bist_fail`` in bits 3 to 0, 4, 5 and 6
   * - ``BIST_LOG``
     - Address bits 3 to 0 (entry times two plus word) drive ``log_rd_index`` from the captured address. ``log_rd_data`` is registered one cycle before the access and then copied into the read hold register

The configuration outputs change on the edge that performs the write, and the units that use them see the new value in the next cycle. Every configuration register of eight bits or more, ``ITER_LAST``, ``ITER_MAX``, the captured operands and the read hold register sit behind clock gates (``rsm_clock_gate``) enabled by their own write or load condition, with ``scan_en`` on the test enable. ``CTRL``, ``CMD``, ``BIST_CTRL``, the sticky bits and ``CYCLES`` are ordinary registers.

Simultaneous events
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A status event in the cycle of a write that clears its sticky bit
     - The bit stays set
   * - ``iter_done`` in the cycle of a write to ``ITER_MAX``
     - ``ITER_MAX`` takes the ending iteration's ``iter_cycles``
   * - A read of ``CYCLES``, ``STATUS`` or ``BIST_STATUS`` while the source changes
     - The value of one cycle is returned whole, because it is copied into the read hold register in one edge and held until the node has copied it

Resets
------

A core reset clears every register to its reset value, ``CMD`` included, so a command bit is armed again after the reset. It also clears the request synchronizer and ``ack``. The captured operands and the read hold register keep their values. If ``req`` is still high when the reset ends, the access is performed again with the operands that the node still holds, which can only happen when the core reset is shorter than the specified minimum. A ring reset does not change any register of the register file. A request that the ring reset cuts short is performed if the synchronizer has seen it, and is acknowledged and completed normally as soon as the request is seen low.
