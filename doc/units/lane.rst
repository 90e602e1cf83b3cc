Splat lane
==========

Each splat lane ``rsm_lane`` takes every post from the post bus, moves it to first order from the center pose to the pose of one hypothesis, and issues at most two bin updates, one to the even and one to the odd bank of that hypothesis's map. Lane j (parameter ``INDEX``) serves hypothesis k = j + ``LANES`` x n in walk n. Arithmetic follows the rules of the geometry section, and the reference model is ``rsm_model.lane``.

The step vector is scaled to 10-bit mantissas with a common shift, and the range and Doppler scales are given as a 12-bit mantissa and a shift. Every product in the lane is then 15 bits by 12 or smaller, and the three products of the look vector with the step also form the velocity term during the fill.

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
     - 1, 95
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

The updates of a post valid in cycle t leave in cycle t + 11. The first post of a run must not arrive before cycle s + 8, where s is the cycle of ``start``. The inputs other than the post bus must be stable from ``start`` until the last update of the run has left.

Step and velocity terms
-----------------------

Hypothesis 0 has the step S0 = 0. The step of hypothesis k is scaled so that its largest component fits 10 bits:

.. code-block:: text

   b  = bit length of (oc(Sx) | oc(Sy) | oc(Sz))
   sh = max(0, b - 9)                                  0 to 6
   M  = S >> sh                                        10 bits signed, each component

Steps up to 2 m are kept exactly, and a step of 20 m to 6.25 cm (0.3%). After ``start`` the lane scales the step of each hypothesis k that it serves, one walk a cycle, and keeps the mantissas and the shift for the whole run. It then forms the velocity term

.. code-block:: text

   VS_k = (vx >> 4) * Mx + (vy >> 4) * My + (vz >> 4) * Mz     1/4 m/s x 2^sh / 256 m

with the same three multipliers that later take the look vector. The term of walk n is ready in cycle s + 7 + n, well inside the geometry's 27 cycles of fill.

Re-binning
----------

For a post with weight w, range R, Doppler term D, look vector u and inverse range G, hypothesis k is binned as follows.

.. code-block:: text

   A  = ux * Mx + uy * My + uz * Mz                             u.S in 2^-10 x 2^sh / 256 m
   RK = sat(8 * (R - RANGE_MIN) - (A >> (10 - sh)), 24)          1/256 m
   P  = (sat(RK >> ER, 15) * MR) >> 12                           1/256 bin
   r  = P >> 8
   f  = P mod 256

   N  = sat((4 * (D >> 6) * (A >> 10) - VS_k) >> 10, 12)         2^sh m²/s
   T  = (N * G) >> (14 - sh)                                     1/64 m/s
   DK = D + T - DOPPLER_MIN
   d  = ((DK >> ED) * MD) >> 15

ER and MR are the shift and mantissa of ``RANGE_SCALE``, and ED and MD those of ``DOPPLER_SCALE`` (given below). A >> (10 - sh) is the range change u.S in 1/256 m, and T the first-order Doppler change (D (u.S) - v.S) / R. The Doppler numerator is formed from D to 1 m/s and u.S to 2^sh/256 m and kept to 12 bits, because the correction is a small part of a bin. Range bin r receives ``lo = w - hi`` and bin r + 1 receives ``hi = (w * f) >> 8``, so the total weight is kept. The post is binned for the Doppler bin d.

Each update is dropped on its own when its bin lies outside the map (range bin below 0 or above 31) or its increment is 0. Both are dropped when DK < 0, when DK >> ED is 512 or more, or when d > 31. Bin (r, d) is word 16 d + (r >> 1) of bank 2k + (r mod 2). The even and odd bins of one post are always adjacent, so each bank receives at most one update a cycle.

Range and Doppler registers
---------------------------

``RANGE_MIN`` is unsigned in 1/32 m and ``DOPPLER_MIN`` signed in 1/64 m/s, as before. Each scale register holds a shift in bits 15:12 and the fraction of a mantissa in bits 10:0, and bit 11 is ignored. The mantissa is 2,048 plus bits 10:0.

.. list-table::
   :header-rows: 1

   * - Register
     - Bin width
     - Range of widths
   * - ``RANGE_SCALE``
     - W = 2^(ER + 12) / MR m
     - 1.0003 m to 65,536 m
   * - ``DOPPLER_SCALE``
     - V = 2^(ED + 9) / MD m/s
     - 0.125 m/s to 8,192 m/s

A post at range ``RANGE_MIN`` + b x W falls wholly into range bin b, and a post between two such ranges is shared linearly between the two bins. Doppler bin b covers ``DOPPLER_MIN`` + b x V up to the next bin. The software picks the largest shift whose mantissa stays below 4,096, and the model gives the codes (``rsm_model.lane.range_scale`` and ``doppler_scale``). For example 55 m range bins are 0x514F and 1.9 m/s Doppler bins 0x306C.

The range offset keeps 15 bits after the shift, which resolves 1/512 to 1/256 of a bin over the 32 bins, and it saturates outside them. The Doppler position keeps 9 bits after the shift, which resolves 1/16 to 1/8 of a bin.

Accuracy
--------

On the example scene of the geometry section, with 10 m steps, the range position of every lit post is within 2.1/256 of a bin of the floating-point first-order value, and within 2.2/256 of a bin of the exactly moved post. The Doppler bin differs from the floating-point first-order bin on 122 to 140 of the 4,096 posts, depending on the hypothesis, and almost all of these come from the error of the center Doppler term.
