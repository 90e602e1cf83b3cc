Gauss-Newton accumulator
========================

The accumulator (``rsm_gn_accum``) sweeps the 1,024 bins of the measured map and the four predicted maps once, one bin per cycle, and sums the normal equations of the Gauss-Newton step. Each bin takes ten signed 17 x 17 products, each in its own pipeline stage, and ten 48-bit accumulations in the stage after.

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
     - One-cycle pulse that clears the sums and starts a sweep. It must not come while a sweep runs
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

The sums hold their value from the ``done`` cycle through the cycle of the next ``start``, and are cleared at the end of that cycle. They change during a sweep.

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
     - Bank words and measured word arrive. The bin's values are selected by parity and registered. The odd bin's measured value is kept from the cycle before
   * - s + 5 + i
     - e and J_1 to J_3 are registered
   * - s + 6 + i
     - The ten products are registered
   * - s + 7 + i
     - The products are added into the sums
   * - s + 1,031
     - ``done`` high, sums final

The sweep takes 1,031 cycles from ``start`` to ``done``, which is the 1,024 bins and 7 cycles of latency (budget 14). The bank units write each word to zero in the cycle after its read, so the banks are clear when ``done`` rises.

The bank read data come from the wrapper output registers at the banks and cross the core band, so they go into registers with only the parity select in front.

Clock gating
------------

The request counter, addresses and the capture, difference and product registers are behind one clock gate, enabled from ``start`` until the last product has been registered, because between sweeps the bank read data change with every update read. The sum registers are behind a second gate, enabled in the ``start`` cycle and while products are added, so they hold between sweeps without a feedback multiplexer. ``scan_en`` is the test enable of both gates.
