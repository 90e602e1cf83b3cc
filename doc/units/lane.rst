Splat lane
==========

Each splat lane ``rsm_lane`` takes every post from the post bus, moves it to first order from the center pose to the pose of one hypothesis, and issues at most two bin updates, one to the even and one to the odd bank of that hypothesis's map. Lane j (parameter ``INDEX``) serves hypothesis k = j + ``LANES`` x n in walk n. Arithmetic follows the rules of the geometry section, and the reference model is ``rsm_model.lane``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``start``
     - in
     - 1
     - Same pulse as the geometry's
   * - ``vel``
     - in
     - 48
     - Radar velocity, as for the geometry
   * - ``cfg_step``
     - in
     - 144
     - Step vectors S1 to S3, each east, north, height of 16 bits, S1 east in 15:0
   * - ``cfg_range_min``, ``cfg_range_scale``
     - in
     - 20, 16
     - ``RANGE_MIN``, ``RANGE_SCALE``
   * - ``cfg_doppler_min``, ``cfg_doppler_scale``
     - in
     - 18, 16
     - ``DOPPLER_MIN``, ``DOPPLER_SCALE``
   * - ``post_valid``, ``post_data``
     - in
     - 1, 112
     - Post bus
   * - ``upd_valid``
     - out
     - 2
     - Bit 0 even bank update, bit 1 odd bank update
   * - ``upd_addr``
     - out
     - 18
     - Word address, even bank 8:0, odd bank 17:9
   * - ``upd_inc``
     - out
     - 16
     - Increment, even bank 7:0, odd bank 15:8
   * - ``upd_hyp``
     - out
     - 2
     - Hypothesis k. The updates go to banks 2k and 2k + 1

The updates of a post valid in cycle t leave in cycle t + 8. The inputs other than the post bus must be stable from ``start`` until the last update of the run has left.

Velocity terms
--------------

Hypothesis 0 has the step S0 = 0. In the cycles after ``start`` the lane forms, for each hypothesis k that it serves, the exact velocity term

.. code-block:: text

   VS_k = vx * Sx_k + vy * Sy_k + vz * Sz_k      (1/64 m/s x 1/256 m)

It needs ``WALKS`` + 2 cycles, well inside the geometry's 24 cycles of fill.

Re-binning
----------

For a post with weight w, range R, Doppler term D, look vector u and inverse range G, hypothesis k is binned as follows.

.. code-block:: text

   US = sat((ux * Sx_k + uy * Sy_k + uz * Sz_k) >> 14, 18)      1/256 m
   RK = sat(8 * (R - RANGE_MIN) - US, 24)
   P  = (RK * RANGE_SCALE) >> 16                                1/256 bin
   r  = P >> 8
   f  = P mod 256

   N  = sat((D * US - VS_k) >> 14, 20)
   T  = (N * G) >> 19                                           1/64 m/s
   DK = D + T - DOPPLER_MIN
   d  = (DK * DOPPLER_SCALE) >> 20

US is the range change u·S, RK the moved range from the near bin centre, and T the first-order Doppler change (D (u·S) - v·S) / R. Range bin r receives ``lo = (w * (256 - f)) >> 8`` and bin r + 1 receives ``hi = w - lo``, so the total weight is kept. The post is binned for the Doppler bin d.

Each update is dropped on its own when its bin lies outside the map (range bin below 0 or above 31) or its increment is 0. Both are dropped when DK < 0 or d > 31. Bin (r, d) is word 16 d + (r >> 1) of bank 2k + (r mod 2). The even and odd bins of one post are always adjacent, so each bank receives at most one update a cycle.

Range and Doppler registers
---------------------------

The range position in bins is (R - ``RANGE_MIN``) x ``RANGE_SCALE`` / 2^16 with R in metres. A post at range ``RANGE_MIN`` + b x W, with W = 65,536 / ``RANGE_SCALE`` m, falls wholly into range bin b, and a post between two such ranges is shared linearly between the two bins. The Doppler bin is floor((D - ``DOPPLER_MIN``) x ``DOPPLER_SCALE`` / 2^14) with D in m/s, so bin b covers ``DOPPLER_MIN`` + b x V up to the next bin, with V = 16,384 / ``DOPPLER_SCALE`` m/s. ``RANGE_MIN`` is unsigned in 1/32 m and ``DOPPLER_MIN`` signed in 1/64 m/s.
