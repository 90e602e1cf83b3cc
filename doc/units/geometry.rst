Geometry
========

The geometry pipeline ``rsm_geometry`` walks the current tile buffer in raster order and places one post per cycle on the post bus. After a single ``start`` pulse it runs ``WALKS`` (``4/LANES``) walks back to back, and each post carries the number of its walk. Every step below is integer arithmetic on two's complement values. A right shift truncates toward minus infinity, ``sat(x, n)`` clamps x to the n-bit signed range, and ``oc(x)`` is the one's complement magnitude (x for x >= 0, -x - 1 otherwise). The reference model (``rsm_model.geometry``) follows this section bit for bit.

The offset from the radar is scaled by a power of two so that its largest component fills 16 bits, and the range, look vector and Doppler term are formed from that 16-bit vector. The result precision is therefore relative, about 2^-16 for the range, and the multipliers stay at 16 bits or less. The surface normal is scaled the same way to 9 bits, and its inverse length is taken from the seed table alone, because the backscatter index needs only 6 bits.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``cfg_tile_x0``, ``cfg_tile_y0``
     - in
     - 24
     - ``TILE_X0``, ``TILE_Y0``
   * - ``cfg_spacing``
     - in
     - 16
     - ``SPACING``
   * - ``bs_wr_en``, ``bs_wr_addr``, ``bs_wr_data``
     - in
     - 1, 6, 8
     - Backscatter table write
   * - ``bs_rd_data``
     - out
     - 8
     - Entry ``bs_wr_addr`` of the backscatter table (release 1.1)
   * - ``start``
     - in
     - 1
     - Starts ``WALKS`` walks. Ignored while ``busy`` is high
   * - ``pose``
     - in
     - 72
     - Radar position: east 23:0, north 47:24, height 71:48, signed, 1/256 m
   * - ``vel``
     - in
     - 48
     - Radar velocity: east 15:0, north 31:16, up 47:32, signed, 1/64 m/s
   * - ``busy``
     - out
     - 1
     - High from the cycle after ``start`` until the last post has left
   * - ``rd_en``, ``rd_addr``
     - out
     - 1, 10
     - Tile word read request in the current buffer
   * - ``rd_data``
     - in
     - 64
     - Tile word, 3 cycles after its request
   * - ``post_valid``, ``post_data``
     - out
     - 1, 95
     - Post bus

``pose``, ``vel`` and the configuration inputs must be stable from ``start`` until ``busy`` falls. The backscatter table should be written only while ``busy`` is low, because a write during a walk changes the weight of the posts that follow it.

Timing
------

Let ``start`` be high in cycle s. The pipeline reads tile word q (q = 0 to 1,024 x ``WALKS`` - 1, taken modulo 1,024) in cycle s + 1 + 4q and its north neighbour q + 16 in cycle s + 2 + 4q. The north read is left out in the top row (q modulo 1,024 at least 1,008), and the other two cycles of every four carry no read. Post p of the run (p = 0 to 4,096 x ``WALKS`` - 1) is on the post bus in cycle s + 27 + p, so every walk follows the previous one with no gap. ``busy`` is high from cycle s + 1 to cycle s + 26 + 4,096 x ``WALKS`` inclusive, which is the cycle of the last post.

Offset from the radar
---------------------

Post p of a walk lies in row i = p / 64 and column j = p mod 64 and has elevation h (unsigned, 1/8 m). Its offset from the radar, in 1/32 m, is

.. code-block:: text

   dx = sat((TILE_X0 + j * SPACING - pose_east) >> 3, 19)
   dy = sat((TILE_Y0 + i * SPACING - pose_north) >> 3, 19)
   dz = sat((32 * h - pose_height) >> 3, 19)

A component that saturates (beyond +-8,192 m) sets the post's weight to 0. Note that an elevation count is 32 position units, since positions are in 1/256 m and elevations in 1/8 m. The pipeline steps the east and north positions by ``SPACING`` from post to post instead of multiplying, which gives the same values.

The offset is then scaled so that its leading one lands in bit 14:

.. code-block:: text

   e  = bit length of (oc(dx) | oc(dy) | oc(dz))        0 to 18
   n  = d << (15 - e) for e <= 15, d >> (e - 15) above   16 bits signed, each component
   q  = nx² + ny² + nz²                                 0, or 2^28 to 3 x 2^30

The three squares are summed in one tree, and q is 0 only when the radar is at the post.

Range and inverse square root
-----------------------------

Let H = 1 when q >= 2^30 and 0 otherwise, and c = q >> 14 for H = 1 or q >> 12 for H = 0, so that q = c x 2^(12 + 2H) to 18 bits and 1 <= c/2^16 < 4. The seed index is taken from the leading bits of c:

.. code-block:: text

   ix = c >= 2^17 ? 32 + ((c >> 12) mod 32) : (c >> 11) mod 32

The seed s0 = SEED[ix] (10 bits, about 2^10 / sqrt(c/2^16)) is refined by one second-order Newton step:

.. code-block:: text

   r0    = (c * s0) >> 8
   delta = ((r0 * s0) >> 10) - 2^18          14 bits signed
   m     = delta >> 6
   corr  = -(delta >> 1) + ((3 * m * m) >> 9)  13 bits signed
   root  = r0 + (((r0 >> 8) * corr) >> 10)     about 2^18 sqrt(c/2^16)
   y     = ((s0 << 8) + (((s0 >> 3) * (corr >> 5)) >> 2)) >> 5    about 2^13 / sqrt(c/2^16)

root is within 2^-16.28 of its true value over the whole mantissa range and y within 2^-11.36. The 64 seed values are 10-bit constants, SEED[ix] = round(2,048 / (sqrt(a) + sqrt(b))) for the mantissa interval [a, b) of the index (a = 1 + f/32 for ix < 32 and a = 2 + f/16 otherwise, with f = ix mod 32, and b the start of the next interval):

.. code-block:: text

   1016 1001  986  972  959  946  934  922  910  899  889  878  868  859  849  840
    832  823  815  807  799  792  785  778  771  764  757  751  745  739  733  727
    719  708  697  687  678  669  660  652  644  636  628  621  614  607  601  594
    588  582  576  571  565  560  555  550  545  540  536  531  527  522  518  514

With E = e + H, the range, look vector and inverse range are

.. code-block:: text

   R  = min(2^19 - 1, root >> (19 - E))                        19 bits, 1/32 m
   ux = ((nx >> 3) * y + 2^(13 + H)) >> (14 + H)                 12 bits signed, 2^-10
   uy, uz likewise
   G  = E < 13 ? 4095 : min(4095, y >> (E - 13))                12 bits, 2^20 / R with R in m

For q = 0 the outputs are R = 0, u = 0 and G = 4,095. G saturates for ranges below 256 m, which are closer than the lowest altitude.

Doppler term
------------

The velocity is rounded to 1/16 m/s, and the closing speed toward the post (positive when the radar approaches it) is

.. code-block:: text

   v16 = sat((v + 2) >> 2, 14)                                  each component
   D   = (v16x * ux + v16y * uy + v16z * uz + 128) >> 8         18 bits signed, 1/64 m/s

Incidence weight
----------------

The slope uses the post's east and north neighbours h_e and h_n. In column 63 h_e = h, and in row 63 h_n = h, so the slope there is zero. The surface normal pointing into the ground is scaled to 9 bits:

.. code-block:: text

   gx = sat(h_e - h, 14)
   gy = sat(h_n - h, 14)
   w  = (32 * gx, 32 * gy, -SPACING)                  1/256 m
   en = bit length of (oc(wx) | oc(wy) | oc(wz))
   m  = w << (8 - en) for en <= 8, w >> (en - 8) above   9 bits signed, each component
   qn = mx² + my² + mz²                               0, or 2^14 to 3 x 2^16

With Hn = 1 when qn >= 2^16, cn = qn >> (2 Hn) and the seed index taken from cn as above (``cn >= 2^15 ? 32 + ((cn >> 10) mod 32) : (cn >> 9) mod 32``), the seed sn = SEED[ix] is used without refinement. The table index follows from the cosine between the normal and the direction from the post back to the radar:

.. code-block:: text

   a  = ux * mx + uy * my + uz * mz
   ix = min(63, ((a >> 7) * sn) >> (14 + Hn))

The weight is ``BS[ix]`` from the backscatter table. It is 0 when a <= 0 (the post faces away), when q = 0 (the post is at the radar), when qn = 0 (zero spacing on flat ground) or when an offset component saturated. ix approximates floor(64 cos) of the true incidence cosine. The seed alone is good to about 2^-7, so ix can be one step off near a step boundary.

The table has 64 entries of 8 bits in flops without reset. A write with ``bs_wr_en`` high sets entry ``bs_wr_addr`` to ``bs_wr_data`` at the end of the cycle. From release 1.1 a multiplexer gives entry ``bs_wr_addr`` on ``bs_rd_data``, apart from the weight lookup of the walk. The address is the register file's last written entry, which changes only on a ``BS_TABLE`` write, so the register file's read of ``bs_rd_data`` is timed over two cycles. In release 1.0 the table is not readable, and the register file keeps the last written value for reads of ``BS_TABLE``.

Post bus
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 1:0
     - Walk number n
     - unsigned
   * - 9:2
     - Weight w
     - unsigned
   * - 28:10
     - Range R
     - unsigned, 1/32 m
   * - 46:29
     - Doppler term D
     - signed, 1/64 m/s
   * - 58:47, 70:59, 82:71
     - Look vector ux, uy, uz
     - signed, 2^-10
   * - 94:83
     - Inverse range G
     - unsigned, 2^20 / R with R in m

``post_data`` holds its last value while ``post_valid`` is low.

Accuracy
--------

The figures below compare the model with floating point on the example scene and on three rough scenes (``tests/unit/geometry/accuracy.py``). The rough scenes have random terrain within +-50 m, spacing of 10 to 60 m, altitudes of 300 to 3,000 m and each velocity component up to 150 m/s.

.. list-table::
   :header-rows: 1

   * - Output
     - Example scene
     - Rough scenes, worst
   * - Range, largest error
     - 0.057 m
     - 0.14 m
   * - Range, rms error
     - 0.023 m
     - 0.070 m
   * - Look vector component, largest error
     - 0.83 x 2^-10
     - 1.11 x 2^-10
   * - Doppler term, largest error
     - 0.080 m/s
     - 0.23 m/s
   * - Inverse range, largest relative error
     - 0.26%
     - 0.39%
   * - Weight index other than floor(64 cos)
     - 167 of 4,096 posts (4.1%)
     - 417 of 3,295 posts (12.7%)

The range error grows with range, because the offset keeps 16 bits of its largest component. It is exact while that component is below 1,024 m and is truncated to 2, 4 and 8 counts of 1/32 m in the three octaves above. The Doppler error comes from the 2^-10 look vector and the 1/16 m/s velocity, so it grows with the speed. Every index that differs from floor(64 cos) differs by one step.

Example scene
-------------

The radar is at east 0, north 0 and height 1,200 m and moves east at 100 m/s while descending at 10 m/s. The terrain is near 200 m, so the altitude is about 1,000 m. The tile starts 500 m east and 960 m south of the radar with 30 m spacing, so slant ranges run from about 1,120 m to 2,770 m and Doppler terms from about 41 m/s to 96 m/s. The range bins are 55 m wide from 1,100 m, the Doppler bins 1.9 m/s wide from 38 m/s, and each step is 10 m. With these values the whole weight of every post lands inside all four maps.

.. list-table::
   :header-rows: 1

   * - Register or input
     - Value
     - Meaning
   * - ``TILE_X0``, ``TILE_Y0``
     - 0x01F400, 0xFC4000
     - 500 m, -960 m
   * - ``SPACING``
     - 0x1E00
     - 30 m
   * - Pose (east, north, height)
     - 0, 0, 0x04B000
     - 0, 0, 1,200 m
   * - Velocity (east, north, up)
     - 0x1900, 0, 0xFD80
     - 100, 0, -10 m/s
   * - ``RANGE_MIN``
     - 0x08980
     - 1,100 m
   * - ``RANGE_SCALE``
     - 0x514F
     - Shift 5, mantissa 2,383, bins of 55.003 m
   * - ``DOPPLER_MIN``
     - 0x00980
     - 38 m/s
   * - ``DOPPLER_SCALE``
     - 0x306C
     - Shift 3, mantissa 2,156, bins of 1.900 m/s
   * - ``STEP1_XY``, ``STEP1_Z``
     - 0x00000A00, 0
     - 10 m east
   * - ``STEP2_XY``, ``STEP2_Z``
     - 0x0A000000, 0
     - 10 m north
   * - ``STEP3_XY``, ``STEP3_Z``
     - 0, 0xF600
     - 10 m down
