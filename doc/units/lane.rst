Splat lane
==========

Each splat lane ``rsm_lane`` takes every post from the post bus, moves it to first order from the center pose to the pose of one hypothesis, and shares its weight linearly over the four bins around its range and Doppler position. Each of the four bin updates goes to a bank of its own. Lane j (parameter ``INDEX``) serves hypothesis k = ``WALKS`` x j + n in walk n. Arithmetic follows the rules of the geometry section, and the reference model is ``rsm_model.lane``.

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
     - 4
     - Bit s for update slot s
   * - ``upd_addr``
     - out
     - 36
     - Word address of slot s in bits 9s + 8 to 9s
   * - ``upd_inc``
     - out
     - 32
     - Increment of slot s in bits 8s + 7 to 8s
   * - ``upd_hyp``
     - out
     - 2
     - Hypothesis k

Slot s = 2 pd + pr carries the bin whose Doppler bin has parity pd and whose range bin has parity pr. The updates of a post valid in cycle t leave in cycle t + 12. The first post of a run must not arrive before cycle s + 8, where s is the cycle of ``start``. The inputs other than the post bus must be stable from ``start`` until the last update of the run has left.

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
   F  = (8 * DK) >> ED                                           13 bits signed
   Q  = (F * MD) >> 10                                           1/256 bin
   d  = Q >> 8
   g  = Q mod 256

ER and MR are the shift and mantissa of ``RANGE_SCALE``, and ED and MD those of ``DOPPLER_SCALE`` (given below). A >> (10 - sh) is the range change u.S in 1/256 m, and T the first-order Doppler change (D (u.S) - v.S) / R. The Doppler numerator is formed from D to 1 m/s and u.S to 2^sh/256 m and kept to 12 bits, because the correction is a small part of a bin. The weight is split over range first and then over Doppler, and every share is rounded so that the four shares add up to w:

.. code-block:: text

   hi  = (w * f) >> 8             lo  = w - hi
   hi1 = (hi * g) >> 8            hi0 = hi - hi1
   lo1 = (lo * g) >> 8            lo0 = lo - lo1

Bin (r, d) receives lo0, (r + 1, d) hi0, (r, d + 1) lo1 and (r + 1, d + 1) hi1. Each update is dropped on its own when its bin lies outside the map (range or Doppler bin below 0 or above 31) or its increment is 0. All four are dropped when F does not fit 13 bits signed, which puts the post at least 32 bins from Doppler bin 0, beyond the map.

Bin (r, d) of map k is word 16 d + (r >> 1) of bank 2 ((k + (d mod 2)) mod 4) + (r mod 2), as given in the bank section. The four bins of a post differ in the parity of r or of d, so they always fall into four different banks.

The split in Doppler is what keeps the predicted map continuous in the pose. With a whole post in one Doppler bin, a post near a bin edge moves its full weight when the pose moves by a fraction of a metre, the finite differences of the hypotheses are dominated by these jumps, and the Gauss-Newton step no longer points toward the truth.

Range and Doppler registers
---------------------------

``RANGE_MIN`` is unsigned in 1/32 m and ``DOPPLER_MIN`` signed in 1/64 m/s, as before. Each scale register holds a shift in bits 15:12 and the fraction of a mantissa in bits 10:0, and bit 11 reads back as written and is not used. The mantissa is 2,048 plus bits 10:0.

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

A post at range ``RANGE_MIN`` + b x W falls wholly into range bin b, and a post between two such ranges is shared linearly between the two bins. Doppler bins work the same way, with a post at ``DOPPLER_MIN`` + b x V wholly in Doppler bin b. The software picks the largest shift whose mantissa stays below 4,096, and the model gives the codes (``rsm_model.lane.range_scale`` and ``doppler_scale``). For example 55 m range bins are 0x514F and 1.9 m/s Doppler bins 0x306C.

The range offset keeps 15 bits after the shift, which resolves 1/512 to 1/256 of a bin over the 32 bins, and it saturates outside them. The Doppler offset F keeps three bits more than the shift ED gives, 12 bits over the map, which resolves 1/128 to 1/64 of a bin. For bins narrower than 1 m/s (ED below 3) the resolution is that of DK, 1/64 m/s.

Accuracy
--------

On the example scene of the geometry section, with 10 m steps, the range position of every lit post is within 2.1/256 of a bin of the floating-point first-order value, and within 2.2/256 of a bin of the exactly moved post. The Doppler position is within 12.9/256 of a bin of the floating-point first-order value and within 12.8/256 of a bin of the exactly moved post (``tests/unit/geometry/accuracy.py``). Almost all of this is the error of the center Doppler term.
