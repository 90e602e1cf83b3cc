===================================================
Third route: trunk via stacks, rail current, leaves
===================================================

This run starts again from the power grid. It takes up three findings of the runs before it: the supply shorts under the trunks (``drt-first.rst``), the Metal1 rails over the electromigration limit and the clock-pin slew at the typical corner (``signoff-first.rst``). It also mends the dangling skew buffers that stopped the SPEF view.

Power grid
==========

**Via stacks under the trunks.** ``add_pdn_connect -layers {Metal1 TopMetal1}`` put a stack as wide as the strap over every rail: 20 um under each trunk, 5.62 um under the 6 um straps. The detailed router could reach the pins of the cells between the wide stacks only across their Metal2 and Metal3 pads, and left 832 shorts there. The connection now has ``-max_columns 14``. A probe of ``pdn.odb`` counted the via types by place::

   trunk via1_2_20000_440_1_14_410 5.62x0.44 : 199
   other via1_2_6000_440_1_14_410 5.62x0.44 : 3332

so the stacks under a trunk are now as wide as those under a strap, which routed clean.

**Rail current.** The supply enters only at the trunk ends, so the current of the 6 um straps reaches the trunks sideways, through the Metal5 straps and the Metal1 rails in parallel. With 0.8 um Metal5 straps every seven rows, the rails of one net offer 1.54 um of Metal1 (0.135 ohm a square) against 0.8 um of Metal5 (0.103 ohm a square) in each 26.46 um, and so carry about 59% of that current. The worst rail segments sat right beside the trunk via stacks (VSS at 2425.4, 86.9 um, 1.112 of the limit; VDD at 1864.7, 400.7 um, 1.084), under ordinary scan flops, which fits current passing through rather than drawn there. The Metal5 straps are now 1.2 um wide every four rows (15.12 um), which gives Metal5 about 64% of that current. The expected worst rail is about 1.112 x 36 / 59 = 0.68 of the limit; the measured figure comes from ``make check-em`` after sign-off.

Clock tree
==========

**Leaf placement.** The tree builder left some leaf buffers far from their flops: the one that fed four ``u_mbist`` fail registers at (890, 1670) um sat at (1225, 1013) um, and those pins saw 471 ps of slew at typical. ``cts.tcl`` now moves each buffer that drives only clock pins to the centre of its pins when it is more than 50 um off, and legalises it::

   leaf placement: 252 buffers moved to their flops, largest offset 1053 um

**Skew buffers.** The skew balance keeps one buffer of each gate's headroom back, since with all of it ``u_mbist``'s fail gate took three buffers and its registers were the latest of the tree once routed (3.486 ns). The macro clock advance now removes the skew buffers that it leaves without a load, with their nets::

   macro clock advance: removed unloaded g_bank\[6\].u_sram/skew_g_bank_6__u_sram_u_macro_gate_u_cell_020904

(four in all: banks 6, meas 1, tiles 1 and 2).

With the clock-net model of ``cts.tcl`` (Metal4 RC, placement), the clk sinks of ``post_cts.odb`` fall between 2.4 and 3.1 ns: 4,043 in 2.6 to 2.7 ns, 3,859 in 2.7 to 2.8, and 79 over 3.0 ns (55 behind ``u_geometry``'s gate, 24 behind ``u_regfile``'s tile_x0 gate). ``make check-clock-tree`` on the same database with the platform's RC reads 2.636 to 3.806 ns, the same as on the database of the run before, so placement estimates do not judge the tree; the extracted SPEF does.

Global route
============

Three tries, on the same ``post_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Try
     - Metal2, Metal3, Metal4, Metal5
     - Result
   * - 1
     - 0.65, 0.5, 0.15, 0.15 (the figures of ``signoff help closing`` for IHP at size)
     - overflow 8 after six rounds of 20, in six gcells of the tile channel (y = 1,650 to 1,740 um), each one horizontal track over: ``capacity:18 usage:19 overflow:1``; five clock nets lost their double width
   * - 2
     - 0.65, 0.35, 0.15, 0.1
     - stopped in the fourth round: ``[ERROR GRT-0183] Net clknet_3_3_0_u_mbist\/fail_clk: heap underflow during 3D maze routing.``
   * - 3
     - 0.5, 0.35, 0.1, 0.1 (as in ``drt-first.rst``)
     - no overflow after 7 min 43 s, one clock net without its double width (``clknet_leaf_27_clk``)

The tile channel is horizontal wiring between the tile SRAMs, and the denser Metal5 straps took 10% of Metal5 (1,204,378 derated tracks before, 1,088,451 now), so that try 1 had less horizontal room there than the run before. ``grt.tcl`` now also catches GRT-0183: it takes the double width off the net that the router names and routes again, three times at most, and prints the nets (none in try 3).

Try 3's final usage::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          455772        202051           44.33%             0 /  0 /  0
   Metal3          789690        396659           50.23%             0 /  0 /  0
   Metal4          840318        101572           12.09%             0 /  0 /  0
   Metal5         1088451        150357           13.81%             0 /  0 /  0
   TopMetal1         161910           412            0.25%             0 /  0 /  0
