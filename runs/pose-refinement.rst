===============
Pose refinement
===============

On the workload scene four Gauss-Newton iterations took a start 5 m east of the truth to an error of (5.4, 14.4, -0.2) m, and a start 1 m off grew to 4.2 m in a floating-point copy of the method. No test checked that the block refines a pose. This record covers the model test written for it, the cause, the fix in ``8241836`` and the new bench run ``converge``.

Diagnosis
---------

The arithmetic was checked first, each against floating point on the first iteration of the workload scene:

- Solver. The fixed-point step agrees with a floating-point solve of the same sums to within 3 x 10^-4 of a step, so sign, scale and solve are right. ``STEP_LIMIT`` was not reached (status 0 in every iteration).
- Lanes. The hypothesis maps agree with maps of the exactly moved pose (cosine 0.90, 0.83 and 0.97 for the three differences), so the first-order re-binning is right.
- Normal matrix. Its condition number was 7 to 9, so the scene observes all three axes.

A floating-point copy of the method with exact geometry diverged in the same way, so the fault lay in the method. Each post went wholly into one Doppler bin, and the predicted map was therefore a step function of the pose. A 10 m step changes the Doppler by about 0.3 m/s against bins of 1.6 m/s, so it moves about a fifth of the posts across a bin edge, each with its full weight, and these jumps dominate J_k = p_k - p0. For an offset along +S_k the residual is made of the same jumps and the step is roughly right. For an offset along -S_k it is made of jumps of other posts, in other bins, and the step is unrelated to the offset. The one-sided differences are right only on one side, which is what the model shows: a 3 m along-track offset gives a first step of 2.0 m toward the truth from one side, and of 0.5 m from the other while the error grows to 5.9 m through the other axes. With the weight also split linearly over two Doppler bins, the same floating-point copy brought 40 m offsets in every axis below 2.2 m.

A second limit was found with the fixed method. On a tile that straddles the ground track, posts mirrored about the track share range and Doppler, the cross-track difference is small (norm 257 against 1,744 and 2,227 on the ``converge`` tile placed on the track) and a 2 m central difference agrees poorly with it (cosine 0.2), so the cross-track error stayed near 2.5 m. The condition number does not show this (1.4 normalized). The specification now asks for a tile on one side of the track, and the ``converge`` scene has one.

Fix
---

The lane shares each post bilinearly over four bins. The Doppler offset keeps three more bits (``F = (8 DK) >> ED``, 13 bits, ``Q = (F * MD) >> 10`` in 1/256 bin), the range shares are split again by the Doppler fraction, and a post whose F overflows is dropped. To give the four updates four banks, the odd Doppler rows of map k are kept in the bank pair of map k + 1, at the same words. The sweep address is unchanged, and the accumulator takes map k from pair k + 1 in odd rows.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/rsm_lane.sv``
     - Output buses 4, 36 and 32 bits (four slots). Stages 8 to 11 form F, Q and the Doppler shares, and the output stage picks the share for each slot. Latency 11 to 12 cycles. Lane j serves hypothesis ``WALKS`` x j + n
   * - ``rtl/rsm_update_xbar.sv``
     - Slot 2 pd + pr of hypothesis k goes to bank 2 ((k + pd) mod 4) + pr
   * - ``rtl/rsm_gn_accum.sv``
     - Two flags carry bit 4 of ``sw_addr`` to the capture stage, whose select takes one of four bank words instead of two
   * - ``rtl/rsm.sv``
     - Lane bus widths, and an elaboration error for ``LANES`` other than 1 or 2 (four lanes would need 16 banks)

The Doppler bin convention changed by half a bin, so that a post at ``DOPPLER_MIN`` + b V falls wholly into bin b, as for range. The hover scene now sets ``DOPPLER_MIN`` to 0 to keep every post in bin 0.

Results
-------

Model test ``tests/unit/pose`` on the ``converge`` scene, error norm in metres after each of the four iterations, single-axis offsets:

.. list-table::
   :header-rows: 1

   * - Offset
     - Before
     - After
   * - Along +3 m
     - 3.00 5.93 7.04 8.43 10.03
     - 3.00 0.53 0.34 0.13 0.22
   * - Along -3 m
     - 3.00 1.48 1.78 2.45 2.78
     - 3.00 0.13 0.34 0.14 0.25
   * - Along +6.5 m
     - 6.50 8.93 12.40 13.88 15.09
     - 6.50 1.12 0.29 0.32 0.13
   * - Cross +3 m
     - 3.00 4.01 4.50 5.52 5.97
     - 3.00 0.43 0.28 0.15 0.29
   * - Cross -6.5 m
     - 6.50 0.67 1.32 1.82 1.94
     - 6.50 0.33 0.32 0.24 0.23
   * - Cross +6.5 m
     - 6.50 8.20 9.25 10.42 11.96
     - 6.50 0.57 0.28 0.07 0.28
   * - Altitude +3 m
     - 3.00 2.38 2.30 2.80 4.09
     - 3.00 0.22 0.18 0.24 0.20
   * - Altitude -6.5 m
     - 6.50 5.09 7.52 9.53 11.29
     - 6.50 1.24 0.33 0.11 0.29
   * - Test result
     - 14 passed, 16 failed
     - 30 passed, 0 failed

The test covers 2, 3, 4 and 6.5 m in each axis and sign. The rows above are a selection, and the full output is printed by ``make unit``. The first step of a 3 m offset is now 2.55 to 3.12 m toward the truth in every axis and sign. Outside the test, single-axis offsets of 10, 15, 20 and 30 m also end below 0.45 m.

Workload scene, first frame, truth (0, 0, 1,200) m, final error after four iterations:

.. list-table::
   :header-rows: 1

   * - Offset
     - Before (m)
     - After (m)
   * - East +5 m
     - (5.4, 14.4, -0.2)
     - (0.1, 1.1, -0.0)
   * - East -5 m
     - (0.7, 3.8, -0.2)
     - (-0.1, 0.4, -0.3)
   * - North +5 m
     - (2.2, 9.1, 0.3)
     - (0.2, 0.9, -0.1)
   * - North -5 m
     - (1.1, 3.8, -0.3)
     - (0.0, 0.6, -0.2)
   * - Up +5 m
     - (1.6, 5.8, -0.2)
     - (-0.1, 0.5, -0.4)
   * - Up -5 m
     - (2.9, 10.5, -0.3)
     - (0.2, 1.0, 0.0)

The cross-track residual of up to 1.1 m is the limit of a tile across the track, described above.

Normal matrix at the truth, after the fix. The normalized figure is the condition number of A with its diagonal scaled to 1:

.. list-table::
   :header-rows: 1

   * - Scene
     - Difference norms (along, cross, altitude)
     - Condition number
     - Normalized
   * - Workload, frame 3
     - 1,431, 712, 3,603
     - 29.5
     - 2.07
   * - Workload, frame 4
     - 1,654, 842, 2,989
     - 13.7
     - 1.67
   * - ``converge`` tile on the track
     - 1,744, 257, 2,227
     - 77.5
     - 1.36
   * - ``converge``
     - 940, 492, 1,250
     - 11.0
     - 3.81

Before the fix the workload scene gave condition numbers of 7.0 to 9.4 (normalized 2.2 to 3.3) over the six starts, which is why the matrix was not the cause.

Bench
-----

``signoff run signoff/rsm.toml --only design,bench`` passes with the ten runs (14 of 14 items) and prints the same figures as before: ``bench_iteration_cycles=17648``, ``bench_start_cycles=70600``. A frame of 16 starts stays at 9.6 ms of the 10 ms allowed. The runs take 33.5 s of Verilator time together, of which ``converge`` is 3.3 s. Its lines:

.. code-block:: text

   start 0 pose error 7.81 m, after four iterations 0.22 m
   start 1 pose error 8.77 m, after four iterations 0.28 m
   BENCH PASS

With ``truth.hex`` altered to the pose of start 0, the same run failed:

.. code-block:: text

   start 0 pose error 0.00 m, after four iterations 7.62 m
   ERROR start 0 moved away from the truth
   start 1 pose error 16.19 m, after four iterations 8.01 m
   BENCH FAIL

``make unit`` passes in every unit. ``signoff run --only coverage`` passes at 99.89% of lines and 99.86% of branches, and ``signoff run --only mutants`` passes (2 of 2 items) with 4 survivors within the bars, in the sequencer, the BIST log, a bank unit and the core reset synchronizer, none in the changed modules.

Not rerun
---------

The RTL freeze is broken by this change. Synthesis, the layout flow, the ECO, gate simulation, equivalence and the IR and EM analyses rest on the earlier RTL and were not rerun. During prediction every post now writes four banks instead of two, so the peak-workload power and the supply current used for IR drop and EM will rise, and the wider capture select in front of the accumulator registers and the lane's new stage have not been timed. The bank layout and the lane count limit are an architecture change that has not been through the design review.
