Solver
======

The solver (``rsm_solver``) takes the normal equations of an iteration, solves A delta = g for the three hypothesis weights and moves the pose by the weighted step vectors. It has one signed 17 x 10 bit multiplier with a 50-bit accumulator, and one restoring divider that forms a single reciprocal. The multiplier pipeline has five stages: the operands, two partial products over the low 9 and the high 8 bits of the first operand, the shifted product, and the low and high halves of the accumulate. The two halves are 25 bits wide and the carry between them is registered, so a sum is complete five cycles after its last product is issued. A 17 x 17 bit product takes two passes, over the low 9 and the high 8 bits of the second operand. Every product, sum and rounding below is exact integer arithmetic, and the reference model (``rsm_model.solver``) follows it bit for bit.

Inputs and outputs
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``start``
     - 1
     - One-cycle pulse. The sums, the configuration and ``pose_in`` must stay unchanged until ``done``
   * - ``acc_a``
     - 288
     - A11, A12, A13, A22, A23, A33, 48 bits each, A11 in bits 47 to 0
   * - ``acc_g``
     - 144
     - g1, g2, g3, 48 bits each, g1 in bits 47 to 0
   * - ``cfg_step``
     - 144
     - Step vectors S1 to S3 as {z3, y3, x3, z2, y2, x2, z1, y1, x1}, 16 bits each, x1 in bits 15 to 0
   * - ``cfg_det_floor``, ``cfg_step_limit``
     - 32, 16
     - ``DET_FLOOR`` and ``STEP_LIMIT``
   * - ``pose_in``
     - 72
     - Current pose, east in bits 23 to 0, north in 47 to 24, height in 71 to 48
   * - ``done``
     - 1
     - One-cycle pulse when ``pose_out``, ``singular`` and ``limited`` are valid. They hold until the next ``start``
   * - ``pose_out``
     - 72
     - Moved pose, same layout as ``pose_in``
   * - ``singular``, ``limited``
     - 1, 1
     - Status of this solve

Scaling
-------

The sums are 48-bit signed and can span most of that range, while the multiplier takes 16-bit values. They are scaled to 16 bits in block floating point, in two parts.

First the rows and columns are equalized. For a signed value v, let len(v) be the bit length of v for v >= 0 and of -v - 1 for v < 0. For each hypothesis k the half exponent is h_k = len(A_kk) >> 1, and H is the largest of h_1 to h_3. Each entry is given an offset: o_ij = h_i + h_j for A_ij and o_i = h_i + H for g_i. This is the same as solving P A P y = 2^-H P g with P = diag(2^-h_k). Each diagonal entry then has len(A_kk) - o_kk of 0 or 1, so the three are equal to within a factor of four, and the solution comes back as delta_k = y_k x 2^(H - h_k).

Then one common shift brings the largest value to 16 bits. With T the largest of len(v) - o over all nine values (A and g), every value is replaced by

   v' = floor(v / 2^(o + T - 15))

which is a left shift when the exponent is negative. Every v' fits in 16 bits signed. A common power of two on A and g does not change the solution, so only the rounding of this step is lost.

The error of delta_k stays within a few units of 1/4096 of a step while the diagonal entries of A are within a factor of 64 of each other (h_k within 3 of H). It doubles for each further step of h_k, so the step vectors should be chosen to change the map by similar amounts. Note that g takes part in T. A residual far larger than the matrix, which means a step far beyond any useful limit, shrinks the scaled matrix and can make it singular.

Determinant and cofactors
-------------------------

The six cofactors of the scaled matrix a (symmetric, so the adjugate equals the cofactor matrix) are formed exactly in 33 bits:

.. list-table::
   :header-rows: 1

   * - Cofactor
     - Value
   * - C11
     - a22 a33 - a23 a23
   * - C12
     - a13 a23 - a12 a33
   * - C13
     - a12 a23 - a13 a22
   * - C22
     - a11 a33 - a13 a13
   * - C23
     - a12 a13 - a11 a23
   * - C33
     - a11 a22 - a12 a12

The determinant is D = a11 C11 + a12 C12 + a13 C13 and the numerators are n1 = C11 g1' + C12 g2' + C13 g3', n2 = C12 g1' + C22 g2' + C23 g3' and n3 = C13 g1' + C23 g2' + C33 g3', all exact. A cofactor enters the multiplier as two passes, bits 15 to 0 unsigned and bits 32 to 16 signed with a 16-bit shift.

The system is singular when D <= 0 or D < ``DET_FLOOR`` (unsigned). A is positive semi-definite, so a determinant of zero or below can only come from a singular matrix after rounding. When the matrix rather than g sets the scale, every diagonal entry of a lies between 2^13 and 2^15, and D lies between 2^39 and 2^45 times the determinant of the correlation matrix of the three hypotheses (1 for independent hypotheses, 0 for dependent ones). A floor of 2^32, for example, flags a correlation determinant below about 2^-10. The reset value of 1 flags only an exactly singular system. A singular solve gives delta = 0, so the pose is unchanged, and sets ``singular``.

Division
--------

There is one division, a reciprocal of the normalized determinant. With E = len(D) - 1 the mantissa is M = floor(D / 2^(E - 15)), so 2^15 <= M < 2^16, and

   R = floor((2^31 - 1) / M)

which lies between 2^15 and 2^16 - 1. The divider forms R one bit per cycle in 16 cycles.

Step
----

For each k the numerator is brought to the scale of the step:

   n'_k = sat17(floor(n_k / 2^(E - (H - h_k) - 12)))

where sat17 saturates to 17 bits signed. The step in 1/4096 of a step vector (Q4.12) is

   r_k = floor((n'_k R + 2^15) / 2^16)

and delta_k is r_k clamped to [-L, L] with L = min(``STEP_LIMIT``, 32767). ``limited`` is set when any |r_k| > L. A saturated n'_k always gives |r_k| > L. The result is 4096 n_k 2^(H - h_k) / D to within about one unit.

Pose update
-----------

Each axis moves by the three step vectors, rounded to nearest at the pose resolution:

   p_new = sat24(p + floor((delta_1 S1 + delta_2 S2 + delta_3 S3 + 2^11) / 2^12))

where S_k is the axis component of step vector k and sat24 saturates to 24 bits signed. The pose saturates rather than wrapping, so that a runaway solve ends at the edge of the position range and never on the far side.

Timing
------

The solve runs the steps below in order. The cycle count does not depend on the data, except that a singular system skips the reciprocal and the steps. The leading one of a sum or a result is known two cycles after the value, because the magnitude is registered ahead of the search. The pose products start two cycles into their step, after the third step has been written back. The counts include the ``start`` and ``done`` cycles and stay within the 210 cycles that the iteration budget gives to the solve and the pose update.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - ``start``
     - 1
   * - Half exponents (3 sums)
     - 6
   * - Largest scaled length (9 sums)
     - 12
   * - Scaling (9 sums)
     - 10
   * - Cofactors and determinant (18 products)
     - 41
   * - Singular check and mantissa
     - 3
   * - Reciprocal
     - 16
   * - Three steps (7 products each)
     - 66
   * - Pose update (9 products)
     - 25
   * - ``done``
     - 1
   * - Total
     - 181 (99 when singular)
