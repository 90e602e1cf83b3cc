=============
Design review
=============

The plan was read against the requirements before design work started, by readers who had no part in it, each working concrete cases through it. Every fault they could show is listed below with its fix and the test or run that covers it. A second reading of the plan added the cases R1 to R5. Later changes to the architecture get the same treatment and are added here. Cases G1 and G2 are faults of the released design, reported as issues after release 1.0 and mended in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - Predicted-map banks hold leftover words at the first prediction (after power-up, a BIST run or a core reset in mid-pass), so the first start's residuals carry an offset. Gate-level simulation from all ones shows it where RTL passes.
     - Serious
     - After every core reset release and every BIST run the sequencer writes zero to all eight banks through port B and holds ``start_ready`` low until it has finished.
     - Bench runs ``resets`` (core reset at post 2,000 of walk 0, then a full start) and ``bist`` (a frame after BIST); gate-level runs from all ones
   * - O2
     - The ring node cannot answer inside the frame that it forwards one cycle later, because the acknowledge returns two ring cycles after the request.
     - Moderate
     - Accesses are split. A read frame starts the read, and a fetch frame returns the data and status.
     - Bench run ``ring`` (back-to-back frames at the minimum gap, reads and their fetches)
   * - O3
     - Read data crossing from ``clk`` to ``ring_clk`` is not held, so a counter read while it steps can return a mixed value.
     - Moderate
     - The read value is copied into a ``clk``-side hold register when the acknowledge rises and held until the request falls.
     - Bench run ``ring`` (cycle counter read during an iteration, checked monotonic); sign-off crossings check
   * - L1
     - Scan shift forces every clock gate on and writes the macro arrays with whatever the chains hold.
     - Serious
     - ``scan_en`` holds every macro's ``MEN`` and ``BIST_MEN`` low. The clear of O1 runs after the reset that ends a test.
     - Scan shift simulation (no macro enable rises during shift); memory unit test
   * - L2
     - A ring reset during a register access clears the operands while the core still writes them, and a reset in mid-frame makes the node take a data byte as a header.
     - Serious
     - Address and data hold registers are loaded only while the handshake is idle and are not reset. Command bits act only on a 0-to-1 change. After a ring reset the node waits for the acknowledge to fall and for an idle cycle.
     - Bench run ``resets`` and ring unit test (ring reset in each ring cycle of a write and a read, and in mid-frame, every register checked after)
   * - L3
     - A core reset in mid-record makes the rest of the record land as the start of the next one.
     - Serious
     - After a core reset each store discards beats up to and including the next last beat. Records with an early, late or missing last beat are dropped and flagged. Result beats carry their number.
     - Bench run ``resets`` (core reset at tile beat 500, map beat 100, result beat 2, with a start in the skid buffer, each followed by an access in the first cycle after release)
   * - L4
     - BIST can start into live traffic, and the buffers stay marked full after March, so the next start walks the March background.
     - Serious
     - A BIST start is accepted only with the sequencer idle, every link quiet and the pipelines drained. At the end the buffers are marked empty and the banks cleared.
     - Bench run ``bist`` (start during the workload is rejected and the result is unchanged; a frame after BIST waits for a new tile and map)
   * - L5
     - A 2P bank is read and written at one word on one edge when four posts in a row fall in one bin.
     - Moderate
     - The bank unit does not issue the port A read when it meets the port B write address and uses the forwarded sum. With the two-cycle read of the wrapper this happens for updates to one word exactly three cycles apart, while back-to-back updates take the sum from the port B register. No March element reads and writes one word on one edge.
     - Bank unit test (updates 0 to 5 cycles apart, with an assertion that the ports never meet on one address); bench run ``hazards``
   * - B1
     - The cell estimate left out most of the arithmetic, so the planned core would sit at 56 to 60% utilization.
     - Serious
     - Estimates corrected to about 40,000 cells. The outline is recomputed from the first synthesis at 53%, and ``LANES`` is chosen from 1, 2 and 4 after it.
     - First synthesis, with counts by unit and the ``LANES`` decision in runs/
   * - B2
     - A fixed goal of 9,500 cycles per iteration ruled out one lane.
     - Moderate
     - The goal is iteration cycles over 1,300 + 16,400/``LANES``, at most 1. The bench reads ``LANES`` from the identification register.
     - Sign-off goals on the workload run
   * - B3
     - A symmetric H-tree lands on macros, and a clock gate cannot drive eight flops within the clock slew limit.
     - Moderate
     - The tree is planned from the sink map, with a core-band tree and one branch up the east strip, no buffer over a macro, and a leaf buffer behind any gate with more than about five flops.
     - Clock tree run, with insertion, skew and clock slew at every sink
   * - B4
     - A centered clock gap in row S leaves too little room for the ring node, register file and BIST east of it.
     - Moderate
     - ``clk`` enters at the gap's actual position, and those units get about 0.19 mm2 reaching into the east end of the core band.
     - Floorplan check (regions and pin sides) and the placement density map
   * - B5
     - Macro hold times were understated, so the hold buffering on macro inputs was too small.
     - Moderate
     - Hold is quoted per pin group at realistic slew, macro clocks are aimed 0.3 ns early, and delay cells are budgeted in the tile channel and along the bank rows.
     - Timing at slow and fast after the clock tree, with the macro input hold paths and the delay cell count
   * - R1
     - A core reset with tile 7 complete and map 7 half received makes the tile store discard tile 8 while the map store keeps map 8, so every later frame pairs a map with the next frame's tile, with no flag.
     - Serious
     - Tiles and maps carry a 3-bit frame number (``tile_frame``, ``map_frame``) and so does the start record. A start runs only on a matching tile and map, older buffers are released, and a start whose frame is gone gets a ``FRAME_LOST`` result.
     - Bench run ``frames``; sequencer unit test
   * - R2
     - At zero speed every post falls in one Doppler column, and a bin collects about 512 posts, which overflows 16 bits with no rule.
     - Moderate
     - Weight width and scale are specified, every bank sum saturates at 65,535, and saturation is reported in the result status and ``STATUS``.
     - Bench run ``hazards`` (hover case); bank unit test
   * - R3
     - BIST cannot reach its start condition with idle links, and a start that lowers the readies itself can cut a tile in half and leave BIST data in it.
     - Serious
     - ``CTRL.QUIESCE`` lowers each link ready at a record boundary. A BIST start is accepted only when every link is quiet and the pipelines have drained.
     - Bench run ``bist``; store unit test (quiesce at and between record boundaries)
   * - R4
     - An asynchronous reset assertion changes link outputs at the neighbours' sampling edge, so the filter can take a half-cleared pose.
     - Moderate
     - Both resets are sampled by a synchronizer. The port valids and readies fall through their D inputs first, and the domain's asynchronous resets follow two cycles later from a register.
     - Bench runs ``resets``, with a monitor that fails on any port output that changes between clock edges; sign-off recovery and removal timing
   * - R5
     - After a ring reset the node forwards the rest of a frame, and the next node takes a data byte as a header.
     - Serious
     - After a ring reset ``ring_out_valid`` stays low until ``ring_in_valid`` has been low for one cycle.
     - Ring unit test with a second node downstream; bench run ``resets``
   * - P1
     - Four iterations moved a start 5 m east of the truth to (5.4, 14.4) m on the workload scene. Each post went whole into one Doppler bin, so the predicted map was a step function of the pose and the one-sided differences gave unrelated steps.
     - Serious
     - The lane shares each post over two Doppler bins as well as two range bins, four updates a post, and the odd Doppler rows of map k go to the bank pair of map k + 1, so the four updates reach four banks. The specification gives the pull-in range and asks for a tile on one side of the ground track.
     - Model test ``tests/unit/pose``; bench run ``converge`` (bit for bit, and the final error against the scene's truth); ``runs/pose-refinement.rst``
   * - E1
     - Release 1.1: an ordinary write of 0x2A55 and a read during iteration 2's prediction pass returned bit 15 and the pass's weight where release 1.0 returns 0x2A55, so a 1.0 save and restore would corrupt entry 0x2A. The plan also gave two rules for bit 15.
     - Serious
     - When the capture test fails, bits 7:0 are those of the last value written, so bits 13:0 after an ordinary write match release 1.0; bit 15 is clear exactly when 7:0 carry the named entry's weight.
     - Bench run ``bs_sweep`` (reads at every offset -3 to +25 of each pass's start and end and in mid-pass, each checked against the bit 15 rule, a whole-table read-back with retries, and 1.0 save-and-restore write-backs during passes, entry 0x2A among them); ``runs/eco1-bench.rst``
   * - E2
     - Release 1.1: the change was counted as a few cells and eight nets. The capture test is a 64:1 selection of the select register, each of the 64 select inputs needs a steering cell, and the named entry needs a 6-to-64 decode and buffered fanout-64 nets: about 200 cells and 16 nets across the core, one of them in the table's knot tile.
     - Moderate
     - The plan counts these cells, the patch places them outside the knot tile, and the ECO's goals are derived from the patch's own counts.
     - Patch and route records with the new wire per net and in the knot tile against the withdrawn netlist (``runs/eco1-redesign.rst``)
   * - E3
     - Release 1.1: an idle read opens every clone of the geometry datapath clock gate, so about 2,700 flops load once, the tile address and the post bus among them.
     - Moderate
     - Nothing breaks, because the tile read enable and the post valid stay low and a pass starts its pipeline afresh; the interface specification says so.
     - Unit test of the table lookup (tile read enable, post valid and busy low around 128 idle lookups, and the pass after them equal to the pass without them cycle for cycle), run on release 1.2's patched copy by ``make eco2-unit`` (on 1.1's by ``make eco1-unit`` at ``d9f41cf``); bench run ``bs_table`` (idle reads while each frame's tile and map stream in, each followed by a start whose result matches the model bit for bit); ``runs/eco1-bench.rst``
   * - G1
     - Release 1.0: a write, or a read answered ``BUSY``, between a read and its fetch discards the read result, because the node took its fetch flag at byte 2 of every frame addressed to it. A master that repeats a fetch answered ``ERROR`` then repeats it for ever.
     - Serious
     - Release 1.2: the fetch flag is taken only by a fetch, so only a fetch's status byte discards the result.
     - Bench run ``ring`` with ``test_fetch_hold`` (the reported sequence at the functional clocks; reads and writes answered ``BUSY`` with a result held, at a ``ring_clk`` of 1 ns); it fails on release 1.1's RTL and passes on 1.2's (``runs/eco2-fetch.rst``)
   * - G2
     - Release 1.0: removal from ``rst_n`` and ``ring_rst_n`` is cut in every mode, while in ``shift`` the ports drive the reset pins of every register directly on the tester's clock, so nothing times when a tester may change them.
     - Moderate
     - Release 1.2: in ``shift`` the reset ports get the tester's input delay on the clock of their domain, so recovery and removal are timed at every reset pin; the hold cut stays in ``func`` and ``mbist``. The integration notes state the tester's window.
     - Sign-off ``slack`` in ``shift`` at both corners and ``make eco2-reset-paths`` on release 1.2's database, not yet run because 1.2 has no final database; so far a probe on 1.0's clock-tree database with placement parasitics (``runs/eco2-fetch.rst``)
   * - F1
     - The ECO stage added port buffers, trimmed and moved clock buffers and laid every wire again, so its misses came from work of earlier stages.
     - Moderate
     - Port buffers go in at placement, the tree meets its aim in its own stage, and the ECO only repairs, reroutes and antenna-repairs; a second round runs on the first round's wires when they still miss.
     - ``runs/closure-first.rst``; the ECO stages' logs
   * - F2
     - Global routing took the double-width rule off clock nets to relieve congestion.
     - Moderate
     - Tile channel from 100 to 140 um; clocks may route on TopMetal1 over the macros; the channel's region adjustment is gone, since the router applies it on top of the layer adjustment. Global route at ``bd6bb5d`` took the rule off 1 net, and every later routing stage puts it back on the trunks that the tree stage listed. The tree stage now also puts flops that hang on a branch net behind a leaf buffer, so that every net above a leaf buffer carries the rule. At ``ec8c58f`` (release 1.0) every one of the 1,220 trunks carries the rule, and its only narrow wire is inside the detailed router's taper box at an instance pin, which the trunk check now follows.
     - ``runs/closure-first.rst``, ``runs/closure-second.rst``, ``runs/closure-third.rst``, ``runs/closure-fourth.rst``; ``make check-clock-ndr``
   * - F3
     - The tree had no margin before routing (2.46 to 3.16 ns on its estimate), and one leaf drove MBIST registers 500 um apart.
     - Serious
     - Spread clock gates are cloned by location, leaves are split at 250 um, late branches move up the tree, flops on branch nets get a leaf buffer at their centre, and balancing aims at 2.8 ns and 0.4 ns: 2.376 to 2.764 ns on the estimate at ``33fcd50``.
     - ``runs/closure-first.rst``, ``runs/closure-third.rst``; ``make check-clock-tree`` on the extracted final database
   * - F4
     - The macro clock advance of 0.3 ns was a means to read-path margin, not a requirement.
     - Minor
     - The advance is removed and the macro pins are balanced with the flops; sign-off times the macro read paths at their actual arrival.
     - Sign-off ``slack`` on the rebuilt layout
   * - F5
     - A figure rested on an ECO database from a probe with a hand-written stamp.
     - Moderate
     - Every database is rebuilt by ``make`` from committed files.
     - ``make signoff`` from a fresh clone
   * - F6
     - The west half of the core band is sparse while the east strip and the middle are crowded.
     - Minor
     - Not changed. The congestion report of global route at ``3b39874`` has all its entries in the tile channel between macro rows A and B, none in the core band, so guidance in the core band would not relieve them; the tree's long branches came from the geometry gate's spread, which gate cloning addresses. No placement guidance was written.
     - Congestion report of global route, ``runs/closure-second.rst``
