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

Detailed route
==============

``drt.tcl`` unchanged (fillers first, 14 iterations at most, 14 threads). The violation count after each iteration, as the router printed it::

   39735  12122  11139  834  171  83  79  79  26  26  21  20  20  3  3

The router took 55 min 9 s (stage 3,698 s), against 2 h 9 min in ``drt-first.rst``, and ended at 3 violations, none of them at a trunk::

   violation type: Metal Spacing  inst:g_tile\[3\].u_sram/u_macro net:clknet_3_5_0_u_mbist\/fail_clk  (1991.80, 1639.92) on Metal4
   violation type: Short  net:u_mbist/_0043_ net:net14320  (1868.68, 1635.38) on Metal5
   violation type: Short  net:u_tile_store/_0037_ net:net22146  (1852.72, 1639.16) on Metal5

All three lie in the tile channel, where the global route was fullest. The routed database has 6,122,282 um of signal wire and 672,320 vias. The ECO stage (``eco.tcl``) runs next on it.

ECO stage
=========

``make final`` on that database, twice. The extraction read setup -0.692 ns, hold -0.045 ns and TNS -6.4 ns. In the repair round ``repair_design`` inserted 46 buffers on 97 nets (28 slew, 13 fanout and 56 capacitance misses), ``repair_timing`` reached +0.020 ns of setup and, with 30 hold buffers, +0.030 ns of hold, all in its own timing. Only new and resized cells moved (86 cells, 53 um at most), and 901 routed nets lost their wires. The detailed router then stopped on reading the database::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2635.2, 830.34) end=(2708.16, 830.76), layer Metal3 on net pose_data[78]

In ``route.odb`` that net's wire has a jog at x = 2,635.2 um (830.34 to 830.76 um) on Metal3; after the repair the jog is gone and one segment runs diagonally. The second try fingerprinted every wire (opcode count and point count) before the repair and destroyed each wire that changed: it found none (``eco: 0 nets with a changed wire but the same pins``) and stopped on the same segment. A probe script then ran the repair round's commands one by one on ``route.odb`` with ``eco.spef`` and printed the opcode and point counts of that wire after each: ``53 23`` from start to ``global_route -end_incremental``, so the repair does not touch it. A third try, which took the wire of the named net off and routed again, showed that the router reads 56 nets this way, on Metal2 and Metal3 (``net4175``, ``net4121``, ``tile_ready``, ``pose_data[78]`` and others): the error lies in reading back wires that the router itself wrote, not in the repair. ``eco.tcl`` now takes the wires of every net that DRT-1010 names off and routes again, up to five times; in that fourth try the router read the database once the 55 named wires were off (``eco: wires of 55 nets taken off after DRT-1010, routing again``) and was still routing at this record, and no ``final.odb`` exists. Sign-off ran on ``route.odb`` (``signoff-second.rst``).

Clock tree on the extracted wires
=================================

``make check-clock-tree CHECK_DB=build/flow/route.odb CHECK_SPEF=build/flow/views/rsm_slow.spef``::

   clock clk: 11732 flop and 44 macro clock pins
     insertion: min 2.500 ns, max 3.121 ns (limit 3.00)
     skew: 0.621 ns (limit 0.60)
   clock ring_clk: 144 flop and 0 macro clock pins
     insertion: min 1.194 ns, max 1.307 ns (limit 3.00)
     skew: 0.113 ns (limit 0.60)

against 2.55 to 3.49 ns and 0.94 ns on the global-route estimate of the run before. The latest pins are still ``u_mbist`` fail registers in the tile channel (3.121 ns), then ``u_regfile``'s ``cfg_tile_x0`` (3.060 ns). A probe of ``post_cts.odb`` showed why some leaves stay late: the leaf of 8 ``u_geometry/select20`` flops at x = 281 um hangs on a branch whose last buffers sit at x = 1,760 to 1,873 um, so the leaf placement moved a 1,600 um wire from the leaf's output to its input (a repair buffer, ``wire20753``, sits half way). The tree builder's clustering, not the leaf, is the cause; it is the next thing to look at.

The check at first stopped on 617 clock nets without parasitics. They are the outputs of the tree builder's dummy loads (``clkload*``), which drive nothing and so have no wire. The check now skips a clock net with no load pin.
