Gauss-Newton accumulator
========================

The accumulator (``rsm_gn_accum``) sweeps the 1,024 bins of the measured map and the four predicted maps once, one bin per cycle, and sums the normal equations of the Gauss-Newton step. Each bin takes six signed 17 x 17 products and four squares. A product is formed in carry-save form in one stage and added into its sum in the next, and the sums are split into a low and a high part that take the low carry one bin late.

Arithmetic
----------

For each bin, with m the measured bin and p_k the bin of predicted map k (all unsigned 16 bits), the accumulator forms the residual and the three differences as 17-bit signed values:

   e = m - p0

   J_k = p_k - p0, k = 1 to 3

and adds over all bins

   A_ij = sum J_i J_j, 1 <= i <= j <= 3

   g_i = sum J_i e, i = 1 to 3

   E = sum e^2

Every sum is exact, because a product is below 2^32 in magnitude and there are 1,024 of them, so a sum stays below 2^42. The sums are kept in 43-bit registers and sign-extended to the 48-bit outputs. No rounding or saturation takes place.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``start``
     - 1
     - One-cycle pulse that starts a sweep. It must not come while a sweep runs
   * - ``done``
     - 1
     - One-cycle pulse when the sums are final
   * - ``sw_rd``, ``sw_addr``
     - 8, 9
     - Bank read requests, one bit per bank, and the shared word address
   * - ``sw_data``
     - 128
     - Bank b read data in bits 16b + 15 to 16b
   * - ``meas_rd_en``, ``meas_rd_addr``, ``meas_rd_data``
     - 1, 9, 32
     - Measured map read port of the store
   * - ``acc_a``
     - 288
     - A11, A12, A13, A22, A23, A33, 48 bits each, A11 in bits 47 to 0
   * - ``acc_g``
     - 144
     - g1, g2, g3, 48 bits each, g1 in bits 47 to 0
   * - ``acc_e``
     - 48
     - E

The sums hold their value from the ``done`` cycle until the first bin of the next sweep is added, in cycle s + 7 of that sweep (s is the ``start`` cycle). The first bin replaces the old sums instead of adding to them. The sums change during a sweep.

Datapath
--------

The differences are registered in the stage after the capture. Each of the six cross products (A12, A13, A23, g1, g2, g3) has its own pair of 17-bit difference registers, so that every difference register drives one multiplier only. The four squares take the magnitude of their difference instead, which fits 16 bits.

A cross product is formed as nine radix-4 Booth rows of the left term, recoded from the right term. Each row keeps 18 bits with its sign bit inverted. One more row holds the negation ones and a constant row (0x7FD_5556_0000, minus the sum of 2^(17 + 2k) for k = 0 to 8, modulo 2^43) restores the sign extension. A tree of full adders reduces the eleven rows to a sum word and a carry word in five levels, and both words are registered. Their sum equals the product modulo 2^43, which is all the accumulation needs.

A square is formed from the four 4-bit digits d0 to d3 of the magnitude. The four digit squares lie side by side in one row. The doubled digit products 2 d_i d_j go in three rows (d0 d1, d0 d3 and d2 d3 at bits 5, 13 and 21, then d0 d2 and d1 d3 at bits 9 and 17, then d1 d2 at bit 13), and two levels of full adders reduce the four rows to a sum word and a carry word.

Each sum is kept as 17 low bits and 26 high bits. In every cycle the low part adds the low 17 bits of both words and keeps its carry (0 to 2). The high part adds the high bits of both words and the carry of the bin before. After the last bin the pipeline carries one bin of zero differences, whose words are zero in the low 17 bits, so it adds the last carry into the high part and changes nothing else. The capture registers are loaded with zero after the last bin to make this bin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Logic in front
   * - Capture
     - Measured value and four predicted values of the bin
     - Range parity and bank pair select, or zero after the last bin
   * - Difference
     - Six pairs of differences, four magnitudes
     - 17-bit subtraction, or two subtractions and a select
   * - Product
     - Sum and carry words of the ten products
     - Booth recoding and five adder levels, or the digit products and two adder levels
   * - Accumulate
     - Low part and its carry, high part
     - Three-input 17-bit addition, four-input 26-bit addition

Sweep order and timing
----------------------

Bins are swept in the order i = 32d + r, range bin r fastest. Bin i is at word i >> 1 of every bank and of the measured map, so a measured word holds two consecutive bins of the sweep (r even in bits 15 to 0) and each bank is read every other cycle. Bank read data arrives two cycles after the request and measured map data three cycles after, so the measured word is requested one cycle ahead of the bank reads of its even bin.

With ``start`` high in cycle s:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - s + 1 + 2q
     - ``meas_rd_en`` high with ``meas_rd_addr`` = q (bins 2q and 2q + 1), q = 0 to 511
   * - s + 2 + i
     - ``sw_addr`` = i >> 1 with ``sw_rd`` = 0x55 for even r (P0, P2, P4, P6) and 0xAA for odd r (P1, P3, P5, P7), i = 0 to 1,023
   * - s + 4 + i
     - Bank words and measured word arrive. The bin's values are selected by range parity, taken from bank pair (k + (d mod 2)) mod 4 for map k, and registered. The odd bin's measured value is kept from the cycle before
   * - s + 5 + i
     - The differences and magnitudes are registered
   * - s + 6 + i
     - The ten products are registered in carry-save form
   * - s + 7 + i
     - The products are added into the sums. The high parts take the low carries of bin i - 1
   * - s + 1,031
     - The zero bin adds the last low carries into the high parts
   * - s + 1,032
     - ``done`` high, sums final

The sweep takes 1,032 cycles from ``start`` to ``done``, which is the 1,024 bins and 8 cycles of latency (budget 14). The bank units write each word to zero in the cycle after its read, so the banks are clear when ``done`` rises.

The bank read data come from the wrapper output registers at the banks and cross the core band, so they go into registers with only the select in front. The select takes map k from one of four bank words, by range parity and Doppler row parity (bit 4 of ``sw_addr``).

Clock gating
------------

The request counter, addresses, the capture registers, the magnitudes and the product words are behind one clock gate, enabled from ``start`` until the zero bin has been registered, because between sweeps the bank read data change with every update read. The difference registers of each cross product are behind a gate of their own, enabled while the capture or difference stage holds a bin. Synthesis would merge the copies of one difference if they shared a clock, and the fan-out to the multipliers would return. The sums are behind a third gate, enabled while product words are valid and in the zero-bin cycle, so they hold between sweeps without a feedback multiplexer. ``scan_en`` is the test enable of every gate.

The load flag that makes the first bin replace the sums is kept once per product and is written as gates with its own feedback, so that synthesis keeps the ten copies and no flag drives more than one sum.
