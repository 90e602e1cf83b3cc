==========================
Parksville-RSM specification
==========================

The block ``rsm`` compares the range-Doppler map that the lander radar measures with maps predicted from a terrain elevation tile, and refines the lander pose by Gauss-Newton iteration. It is one flat block in IHP SG13G2 with 14 SRAM macros. The core clock ``clk`` runs at 117.5 MHz (8.51 ns). The configuration ring clock ``ring_clk`` runs at 20 MHz and is asynchronous to ``clk``. The ports, link framing, records and registers are given in the interface specification (``doc/interface.rst``).

Processing
==========

A radar frame carries one tile of 64 x 64 elevation posts, one measured map of 32 x 32 range-Doppler bins and up to 16 starting poses. For each start the sequencer runs four iterations, and each iteration has three phases.

Prediction
   The geometry pipeline walks the 4,096 posts of the tile in raster order, one post per cycle, and sends the center geometry of each post (range, Doppler term, look vector, inverse range and backscatter weight) to the splat lanes. Each lane re-bins the post to first order for one hypothesis and shares its weight linearly over the two range bins and the two Doppler bins around it, in four bin updates to four different banks. Hypothesis 0 is the center pose. Hypotheses 1 to 3 move the radar by the step vectors of the along-track, cross-track and altitude perturbations (registers ``STEP1`` to ``STEP3``). With ``LANES`` lanes (1 or 2) the tile is walked ``4/LANES`` times per iteration, back to back, and in walk n lane j serves hypothesis ``4/LANES`` x j + n.

Accumulation
   The accumulator sweeps the 1,024 bins once, one bin per cycle, and forms the normal equations of the Gauss-Newton step from the measured map and the four predicted maps. Each bin is written to zero right after it is read, so the banks are clear for the next prediction.

Solve
   The solver solves the 3 x 3 system in fixed point by the adjugate and one division, limits the step and moves the pose. After the fourth iteration the result record leaves on the pose link.

The arithmetic of each unit is given in its own section below. The reference model in ``model/`` follows these sections bit for bit.

Number formats
--------------

All quantities are two's complement integers with an implied scale. The formats below cross unit boundaries, and every unit keeps them.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit
     - Range
   * - Position (pose, tile origin)
     - 24, signed
     - 1/256 m
     - +-32,768 m
   * - Step vector component
     - 16, signed
     - 1/256 m
     - +-128 m
   * - Post spacing
     - 16, unsigned
     - 1/256 m
     - 0 to 256 m
   * - Elevation
     - 16, unsigned
     - 1/8 m
     - 0 to 8,192 m
   * - Velocity component
     - 16, signed
     - 1/64 m/s
     - +-512 m/s
   * - Backscatter weight
     - 8, unsigned
     - count
     - 0 to 255
   * - Map bin (predicted and measured)
     - 16, unsigned
     - count
     - 0 to 65,535, saturating
   * - Accumulated sums A, g, E
     - 48, signed
     - count squared
     - exact
   * - Pose step (delta)
     - 16, signed
     - 1/4096 of a step vector
     - +-8 steps

The post at row i and column j of the tile (i, j = 0 to 63) lies at east ``TILE_X0 + j * SPACING``, north ``TILE_Y0 + i * SPACING`` and height ``32 * h`` in position units, where h is its elevation. Row 0 is the southern row, and column 0 the western column.

Pose refinement
===============

Each post is shared bilinearly over the four range and Doppler bins around its position, so the predicted map is continuous in the pose and linear between bin centres. The differences J_k = p_k - p0 are then the change of the map over one step vector, and A delta = g is the Gauss-Newton step of the least-squares fit of the predicted map to the measured map. Every step is taken from the one-sided differences at +S_k, so they must describe moves in both directions, which the linear split makes possible.

Pull-in range
-------------

The linear model holds while no lit post moves by more than about half a bin, because the split bends at every bin centre. For a pose offset x a post moves by u.x in range, at most |x|, and by (D (u.x) - v.x)/R in Doppler, at most 2 |v| |x| / R_min, where R_min is the shortest range of a lit post. One iteration moves the pose by at most L |S_k| along step vector k, with L = ``STEP_LIMIT``/4,096. Two of the four iterations are left to settle, so an offset along each axis of at most

   rho = min(W/2, V R_min / (4 |v|), 2 L |S_k|)

is pulled in, with W and V the range and Doppler bin widths. The step vectors must themselves lie within the same half bin. On the scene ``converge`` (W = 72 m, V = 2.5 m/s, R_min = 1,100 m, |v| = 100.5 m/s, L = 1 and 10 m steps) the three terms are 36 m, 6.8 m and 20 m, so rho = 6.8 m. The bound is conservative, and on that scene four iterations bring every single-axis offset up to 30 m below 0.5 m, with the step limit setting the pace.

Scenes
------

The method needs a tile that lies on one side of the ground track, with relief along and across track. Posts mirrored about the ground track have the same range and Doppler, so a cross-track move shifts their weights in opposite directions and hardly changes the map. Over a tile that straddles the track the cross-track difference J_2 is the smallest of the three (norms 712 against 1,431 and 3,603 on the first workload frame, and 257 against 1,744 and 2,227 with the ``converge`` tile moved onto the track). From 5 m offsets on the workload scene the cross-track error stays at up to 1.1 m after four iterations, while the other axes reach 0.4 m. The condition number of A (29.5 on that frame) does not show this, because the small column is hardly correlated with the others. The workload scene has such a tile, and is kept for throughput and power. Convergence is tested on the scene ``converge``, whose tile lies 100 m to 1,990 m north of the track.

Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Instances
   * - Tile double buffer
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - T0 to T3 (``g_tile[0..3].u_sram``)
   * - Measured map double buffer
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2
     - M0, M1 (``g_meas[0..1].u_sram``)
   * - Predicted map banks
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 8
     - P0 to P7 (``g_bank[0..7].u_sram``)

Tile buffer A is T0 and T1, buffer B is T2 and T3. Tile word w (w = 0 to 1,023) holds posts 4w to 4w + 3 in raster order (post index 64 i + j), post 4w + k in bits 16k + 15 to 16k. Words 0 to 511 are in the first macro of the buffer and words 512 to 1,023 at the same address in the second.

Measured map buffer M0 or M1 holds one map. Bin (r, d), range bin r and Doppler bin d (0 to 31 each), is at word 16d + r/2, in bits 15 to 0 for even r and 31 to 16 for odd r.

Bin (r, d) of predicted map k (hypothesis k) is at word 16d + r/2 of bank P(2m + (r mod 2)), where m = (k + (d mod 2)) mod 4, so the odd Doppler rows of a map share the bank pair of the next map. A bank reads on port A and writes on port B.

Every macro sits behind a wrapper (``rsm_sram_tile``, ``rsm_sram_meas``, ``rsm_sram_bank``) that captures the macro output in a register with no logic in front of it, because the clock-to-output time is 6.4 ns of the 8.51 ns period at the slow corner. A read requested in cycle t (enable and address driven by a register that changed at the start of cycle t) is sampled by the macro at the end of cycle t and appears at the wrapper output in cycle t + 2. The store read ports add one select register, so tile and measured map read data appear in cycle t + 3. The wrappers tie the bit masks and ``*_DLY`` high, hold ``MEN`` and ``BIST_MEN`` low while ``scan_en`` is high, and clock every clock pin of the macro from one clock gate of its own.

.. include:: units/stores.rst

.. include:: units/geometry.rst

.. include:: units/lane.rst

.. include:: units/banks.rst

.. include:: units/accum.rst

.. include:: units/solver.rst

Sequencer
=========

The sequencer runs the starts. It holds the current pose and velocity, which the geometry, the lanes and the solver read, and changes them only while the geometry is idle.

Start selection
---------------

A start record names its frame (3 bits). The sequencer compares it with the frame of the oldest full tile buffer and of the oldest full measured map buffer, each as the difference (start frame - buffer frame) modulo 8:

.. list-table::
   :header-rows: 1

   * - Difference
     - Meaning
     - Action
   * - 0
     - Same frame
     - Buffer is used
   * - 1 to 4
     - Buffer is older
     - Buffer is released unused, and the next one is compared
   * - 5 to 7
     - Buffer is newer
     - The start's frame is lost. The start is taken and answered as soon as the result port is free with a result whose status has ``FRAME_LOST`` set, with the start pose and all sums zero

Older full buffers are released first (a tile and a map can go in the same cycle), and the comparison repeats one cycle later. A start is lost if either full buffer is newer, even when the other is missing, and it runs when both match. Otherwise it waits and is not taken. No start is taken while BIST runs. The pose and velocity are loaded when a start is taken, a lost one too, and the pose again at each ``solve_done``. The buffers stay in use for the following starts of the same frame, and are released after the result of the start that carries the last-start flag has been loaded into the result port, or when a start of a newer frame releases them as older. A lost start releases no buffer, even with the last-start flag. A full buffer must be met by a start of its frame, or of a frame at most four later.

Iteration
---------

Each of the four iterations runs these steps:

1. ``geo_start`` pulses for one cycle. The geometry walks the tile ``4/LANES`` times back to back, and ``geo_busy`` stays high until its last post has left.
2. ``sweep_start`` follows 23 cycles after ``geo_busy`` falls, which covers the lanes (at most 20 cycles from post to update) and the crossbar (2 cycles), or one cycle after no bank update unit is busy, whichever is later.
3. ``sweep_start`` pulses. ``sweep_done`` pulses when the sums are final.
4. ``solve_start`` pulses one cycle after ``sweep_done``. ``solve_done`` pulses when the new pose is valid, and the sequencer takes it. The next ``geo_start`` follows the ``solve_done`` cycle.

The iteration's cycle count runs from the ``geo_start`` cycle to the ``solve_done`` cycle inclusive and is reported in ``ITER_LAST`` and ``ITER_MAX``. The budget is:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles, 2 lanes
     - Cycles, 1 lane
     - Cycles, 4 lanes
   * - Walks
     - 8,192
     - 16,384
     - 4,096
   * - Geometry and lane latency
     - 48
     - 48
     - 48
   * - Update drain
     - 8
     - 8
     - 8
   * - Sweep (1,024 bins and 14 of latency)
     - 1,038
     - 1,038
     - 1,038
   * - Solve
     - 190
     - 190
     - 190
   * - Pose update and restart
     - 20
     - 20
     - 20
   * - Total (limit)
     - 9,496 (9,500)
     - 17,688 (17,700)
     - 5,400 (5,400)

No step waits on an input, so the count is fixed: an iteration takes exactly 1,264 + 4,096 x 4/``LANES`` cycles (17,648 with one lane, 9,456 with two), and 82 fewer when the solve is singular. The limit is 1,300 + 16,400/``LANES`` cycles. A frame of 16 starts at two lanes takes at most 16 x 4 x 9,500 cycles plus the four result beats of each start, 5.2 ms of the 10 ms allowed.

Status
------

The result status collects, over the four iterations, a singular normal matrix (``SINGULAR``), a limited step (``LIMITED``) and a saturated bank sum (``SATURATED``). The same events set sticky bits in ``STATUS``.

Clearing the banks
------------------

The SRAM contents after power-up, a core reset in mid-pass, a BIST run or scan shift are arbitrary. After every core reset release and at the end of every BIST run the sequencer writes zero to all 512 words of the eight banks through port B, all banks together. ``clr_en`` is high for exactly 512 cycles, with addresses 0 to 511 in order, starting one cycle after the reset release or after ``bist_done``. ``st_enable``, and so ``start_ready``, is low from reset, while BIST runs and until the clear ends.

.. include:: units/ring.rst

.. include:: units/regfile.rst

.. include:: units/mbist.rst

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8.51 ns (117.5 MHz)
     - Everything but the ring node
   * - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to ``clk``
     - Ring node

The only crossings are the ring handshake (``req`` into ``clk``, ``ack`` and the core reset state into ``ring_clk``) through two-stage synchronizers (``rsm_sync``), and the operands beside them, which are held stable by the handshake. ``ring_clk`` may stop while no ring access is in progress and neither reset is low.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low. Each is sampled in its own domain by a two-stage synchronizer (``rsm_reset_sync``), so both assertion and release are synchronous. When the sampled reset goes low, the port valids and readies of that domain are lowered through their D inputs first, with data held, and two cycles later the domain's registers are reset asynchronously from a register output. A neighbour outside the reset therefore sees only clocked changes. With ``test_mode`` high the synchronizers are bypassed and the reset pins follow the port directly, so scan tests control them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n`` alone
     - Stores (both buffers empty), geometry, lanes, crossbar, bank units, accumulator, sequencer, solver, ports, register file, BIST and its log
     - Ring node frame state. The ring node answers every access with an error status until the core is out of reset
     - 32 ``clk`` cycles and 4 ``ring_clk`` cycles, so 272 ns at the functional periods
   * - ``ring_rst_n`` alone
     - Ring node frame state and its side of the handshake
     - Every ``clk`` register. A write that the reset cuts short may or may not take effect, and a read has no side effect
     - 4 ``ring_clk`` cycles and 10 ``clk`` cycles, so 200 ns

A release that the synchronizer samples at one edge only is still a release. The domain then leaves reset for three cycles with ``hold_n`` high in the first, so after a core reset ``tile_ready`` and ``map_ready`` are high for exactly one cycle and ``start_ready`` stays low, and the new reset lowers the readies before it resets the registers.

``clk`` must run while ``rst_n`` is low, and ``ring_clk`` while ``ring_rst_n`` is low. The length covers the two synchronizer stages of the own clock, the two hold cycles, the two stages of the other clock that carry the reset state across, and the return of the handshake to idle.

After a core reset no port accepts a transfer until the bank clear has finished (``start_ready``) or the store can take a record (``tile_ready``, ``map_ready``). Each input store then discards beats up to and including the next ``tile_last`` or ``map_last``, and takes the next record from its first beat. A start record accepted before the reset is lost, and the filter resends the frame's starts. Each result beat carries its beat number, so the filter can see a record that a reset cut short.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Case analysis
   * - ``func``
     - 8.51 ns
     - 50 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``mbist``
     - 8.51 ns
     - 50 ns
     - ``scan_en`` = 0, ``test_mode`` = 0, BIST running

Every flop is scanned. There are eight chains, seven on ``clk`` and one on ``ring_clk``, shifted at 25 MHz on both clocks, so no chain crosses a clock domain and none ends on the first stage of a synchronizer. ``scan_en`` drives the test enable of every clock gate and holds every macro's ``MEN`` and ``BIST_MEN`` low, so scan shift does not write the arrays. ``test_mode`` bypasses the reset synchronizers. The RTL has the scan ports with ``scan_out`` tied low, and the flow replaces and stitches the flops.

.. include:: units/physical.rst

.. include:: units/handoff.rst

.. include:: units/own_checks.rst

.. include:: units/gate_checks.rst
