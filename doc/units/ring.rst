Ring node
=========

The ring node (``rsm_ring_node``) is the only logic on ``ring_clk``. It forwards every ring byte one cycle after it arrives, executes the frames addressed to it, and passes each access to the register file in the ``clk`` domain by a four-phase request and acknowledge. The frame format and the register map are given in the interface specification.

Byte timing and frames
----------------------

A byte that is valid on ``ring_in`` at a rising edge of ``ring_clk`` is driven on ``ring_out`` from that edge, so the block adds exactly one cycle to the chain. ``ring_out_data`` is a register output, and the node never holds or drops a byte of a frame that it forwards.

A valid byte is taken as a header only when ``ring_in_valid`` was low in the cycle before it. The next six valid bytes are bytes 1 to 6 of that frame. A frame ends at the first idle cycle. If it ends before byte 6, the node drops what it had collected, and bytes after byte 6 are forwarded unchanged without being read. Header bits 1 to 0 are forwarded as received.

A header with a hop count above zero is forwarded with the count decreased by one. A header with a hop count of zero and operation done is forwarded unchanged. A header with a hop count of zero and any other operation makes the node execute the frame. It forwards the header with the operation set to done, forwards bytes 1 to 5 (with the read result in bytes 2 to 5 of a fetch) and replaces byte 6 with its status.

Execution
---------

The decision is taken when byte 6 is received, so a frame cut short anywhere before its status byte starts nothing. This is what keeps a downstream node from acting on a frame that an upstream reset cut in two. The address and data bytes are collected in a frame register and copied into the hold registers only if the access starts.

.. list-table::
   :header-rows: 1

   * - Operation
     - Condition
     - Status
     - Action
   * - Write or read
     - Core in reset at byte 6
     - ``ERROR`` (0x02)
     - None
   * - Write or read
     - Handshake not idle at byte 6
     - ``BUSY`` (0x04)
     - None
   * - Write or read
     - Otherwise
     - ``ACCEPTED`` (0x01)
     - Hold registers loaded, request raised. A read also discards any result not yet fetched
   * - Fetch
     - A read result is held at byte 2
     - ``DATA`` (0x08)
     - Result in bytes 2 to 5, and the result is discarded at byte 6
   * - Fetch
     - No result held at byte 2, or core in reset
     - ``ERROR`` (0x02)
     - Bytes 2 to 5 are zero. Nothing is discarded, so a read that completes after byte 2 is kept for the next fetch

Exactly one status bit is set. ``ACCEPTED`` means that the access has been started, not that it has completed. The node runs one handshake at a time, so the accesses to one node complete in the order in which they were accepted, and a read accepted after a write to the same register returns the written value. Whether a fetch returns data is decided when its byte 2 arrives, and the result is discarded when its byte 6 arrives.

At the functional clocks a request is acknowledged within about three ``ring_clk`` cycles of byte 6, and the handshake is idle again five cycles after byte 6. Two accesses to one node at the minimum gap of one idle cycle are therefore never answered ``BUSY``, and a fetch sent at the minimum gap after its read returns ``DATA``. At other clock ratios the master must repeat a frame that was answered ``BUSY``, and a fetch that was answered ``ERROR`` while its read is still in the handshake.

Request handshake
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Function
   * - ``req``
     - Node, ``ring_clk`` register
     - Raised when an access starts, lowered when ``ack`` has been seen high
   * - ``req_write``, ``req_addr``, ``req_wdata``
     - Node, ``ring_clk`` hold registers
     - Operation, address and write data of the access
   * - ``ack``
     - Register file, ``clk`` register
     - Raised when the access has been performed, lowered after ``req`` falls
   * - ``rdata``, ``rerr``
     - Register file, ``clk`` read hold register
     - Read result, valid while ``ack`` is high and ``req`` has not fallen

``req`` enters the ``clk`` domain, and ``ack`` and ``core_hold_n`` enter the ``ring_clk`` domain, through two-stage synchronizers (``rsm_sync``). The handshake is idle when ``req`` is low, the synchronized ``ack`` is low, and at least two cycles have passed since the node left reset. The hold registers are loaded only at the start of an access, which happens only while the handshake is idle. They have no reset, so a request that a reset cuts short still presents stable operands to the register file. The node copies ``rdata`` into its read result register on the edge at which it first sees ``ack`` high. A read that returns ``rerr`` high leaves no result, so its fetch returns ``ERROR``.

Resets
------

``ring_rst_n`` reaches the node through a reset synchronizer (``rsm_reset_sync``). Three ``ring_clk`` edges after the pin falls, the synchronized ``hold_n`` falls. From then on ``ring_out_valid`` is forced low through its D input, and no access is started. Two cycles later the node's registers are reset. On release, ``hold_n`` and the node reset rise together, three edges after the pin.

.. list-table::
   :header-rows: 1

   * - Event
     - Node behaviour
   * - Ring reset
     - ``req``, the read result, the frame position and ``ring_out_valid`` are cleared. The frame register and the hold registers keep their values. Every frame that arrives during the reset is lost and is not forwarded
   * - End of a ring reset
     - The node forwards nothing until ``ring_in_valid`` has been low for a cycle, and takes the first header after that idle cycle. A frame that was cut by the reset is therefore neither forwarded nor executed in part. No new request is raised until the node has sampled ``ack`` low after two cycles out of reset
   * - Core reset
     - The synchronized ``core_hold_n`` falls. A request that is waiting for ``ack`` is withdrawn, any read result is discarded, and every access is answered ``ERROR`` until the core is out of reset. Forwarding is not affected
   * - End of a core reset
     - Accesses are accepted again once the synchronized ``core_hold_n`` is high, about three ``clk`` cycles and two ``ring_clk`` cycles after ``rst_n`` rises

A write that is cut short by either reset may or may not take effect. It is never applied with other operands, and a repeated write to a command register does not start its action twice. A read that is cut short has no side effect, and the next fetch returns ``ERROR``.

The reset lengths given in the clocks and resets section are derived as follows for the ring. Four ``ring_clk`` cycles keep the node reset for at least two cycles after the three synchronizer and hold edges. The request falls when the node reset asserts, up to five ``ring_clk`` edges after the pin. The register file then needs at most five ``clk`` edges to lower ``ack``, including an acknowledge of a request that it caught just before the request fell. The node samples ``ack`` again about three edges after the pin rises, so the window is the reset length less two ``ring_clk`` cycles. The larger of four ``ring_clk`` cycles and ten ``clk`` cycles gives at least five ``clk`` cycles in that window at any clock ratio. For a core reset the node must withdraw its request before the register file leaves reset. That takes up to three ``clk`` cycles and three ``ring_clk`` cycles from the pin, which four ``ring_clk`` cycles cover whenever ``ring_clk`` is the slower clock.
