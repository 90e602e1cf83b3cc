=====================================================
Closure, first pass: outline, port buffers and tree
=====================================================

Session of 2026-12-24. The closure work started with the stages before routing, judged where each change acts: the tree on its own placement estimate after the tree stage, the clock rule and congestion at global route. The RTL changes of the same pass (register naming, pose refinement, mutant tests) have their own records (``rtl-naming.rst``, ``pose-refinement.rst``, ``mutants-survivors.rst``).

Outline
=======

The floorplan now places every netlist in the frozen outline, a core of 2,688 x 1,920.24 um in a die of 2,708.16 x 1,942.92 um (5,261,700 um2, against the goal of at most 5,270,000), and reports the utilization it gives. ``floorplan.log`` at ``3b39874`` (the merged RTL)::

   outline: cells 1290055 um2, macros 1467702 um2, core 2688.00 x 1920.24 um, utilization 53.4%

Port buffers
============

The ECO stage used to add 173 port buffers after routing, one of them moved 225.6 um by legalisation. ``flow/scripts/port_buffers.tcl`` now runs at the start of ``place.tcl``, before the electrical repair, so that each buffer is placed, sized and timed with the rest. It added 439 buffers, since no repair had buffered any port yet. Scan chain 7 ends on a ring output register, whose net reaches ``ring_out_data[5]`` and ``scan_out[7]``; the first form of the script stopped on that net, and each output of such a net now gets its own buffer.

Clock tree
==========

Where the insertion went
------------------------

The tree builder was run alone on ``place.odb`` (commit ``77430a9`` netlist) and every sink's arrival read at the slow corner on placement estimates. Register arrivals lay mostly between 2.5 and 3.0 ns, with 95 sinks up to 3.517 ns. The path to the latest sink::

   wire21818                          (1125, 491)   -> 0.562
   clkbuf_0_clk                       (1389, 934)   -> 0.767
   clkbuf_1_1_0_clk .. clkbuf_leaf_45_clk           -> 1.340
   u_geometry/u_gate.u_cell                          -> 1.559
   clkbuf_0_u_geometry/gclk .. clkbuf_6_49__f        -> 2.620   (six levels)
   wire21823                          (1295, 1124)  -> 3.180
   clkbuf_leaf_20_u_geometry/gclk     (369, 1031)   -> 3.517

0.56 ns reach the middle of the core band from the pin in the row S gap, and 1.34 ns the clock gates. The geometry unit's gate drives 2,691 flops that lie from the tile channel's east end (where the tile read data arrives) to the lane in the west (``g_table``, ``select20``, ``lit19`` and the other output stages), and its subtree needs six levels and long-wire buffers across 1 mm to reach the western flops. The builder then padded the other branches to this depth: the path to the tile store's skid registers carried four ``delaybuf`` stages in the root tree before its gate. The old stage script added 518 balancing buffers on top and ended at 2.603 to 3.540 ns, and the ECO's clock trim took them out again.

Fixes, one at a time on the same placement
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Tree stage (slow corner, placement estimate)
     - clk arrival (ns)
     - Skew (ns)
   * - Old ``cts.tcl`` (leaf moves, balance to the latest sink minus 0.5)
     - 2.603 to 3.540
     - 0.937
   * - Leaf split at 250 um, late branches moved up, balance capped at the 2.8 ns aim
     - 2.354 to 3.166
     - 0.812
   * - and gates with 400 or more flops over 900 um cloned
     - 2.396 to 2.952
     - 0.556
   * - and gates with 100 or more
     - 2.359 to 2.842
     - 0.483
   * - and gates with 64 or more
     - 2.304 to 2.753
     - 0.449
   * - and clone groups parted at macro rows (``e51c324``)
     - 2.312 to 2.760
     - 0.448
   * - Merged RTL (``3b39874``, 11,901 sinks)
     - 2.346 to 2.796
     - 0.450

Gate cloning gives each group of a spread gate's flops its own copy of the gate, with the same clock and enable inputs, so that the builder sees small subtrees. The clones of the merged RTL: 72, the geometry gate 25 of them. The first form let a group span a macro row, and global routing then overflowed vertically over tile 2 on the clones' clock nets alone (capacity 0 to 2 over the macros, where no clock layer runs north-south); groups are now parted wherever 150 um of y pass with no flop. The macro clock advance of 0.3 ns is gone: the macro pins are balanced with the flops, and their read paths are judged by sign-off at the arrival they have.

Clock rule at global route
==========================

The global router takes the double-width rule off a clock net when overflow remains after its extra rounds (GRT-0273, one net for every 20 rounds). It did so on 8 nets in the eleventh ECO try, in gcells of the tile channel (horizontal, capacity 20 to 23, overflow 1).

.. list-table::
   :header-rows: 1

   * - Global route
     - Result
   * - Tile channel 112 um, clones spanning rows
     - 10 nets lost the rule; the incremental route after repair stopped on GRT-0232 (vertical overflow over tile 2, clone clock nets)
   * - Tile channel 112 um, clone groups parted at rows
     - first route ended with overflow 10 (Metal3 2, Metal5 8) in the tile channel at x = 1,310 to 1,375 um, GRT-0116
   * - Tile channel 140 um, Metal3 and Metal5 adjustments of 0.1 and 0.05 over the channel (``3b39874``)
     - rule taken off 19 clock nets (tile capture and BIST clone nets, ``delaynet_22_clk``, ``clknet_4_13__leaf_clk`` and more); the first route took 43 minutes against 12 before

The stage now lists the nets that lose the rule in ``reports/grt_ndr_dropped.txt`` and goes on; the trunk check fails on them. The cause is not settled: with gate cloning there are more clock nets under the rule (1,120 against 972), the drops are no longer confined to the tile channel, and the congestion report of a failed first route is the only map of where overflow stood. Not tried yet: routing the clock nets in a global route of their own before the signals, and running trunks on Metal5 over the macro rows.

Whole run at 3b39874
====================

``make signoff`` (``SIGNOFF_JOBS=13``, ``--record``) rebuilt every stage from synthesis in this checkout's build folder and ran sign-off and the own checks. Global route ended with setup -0.564 ns and hold -0.070 ns on its estimates. The detailed route ended with 0 violations. Both ECO rounds ran::

   eco:  worst slack max -1.366   worst slack min -0.041   (route.odb, extracted)
   eco:  1313 nets touched, 1118 routed nets to route again; wires of all 103591 routed nets taken off
   eco:  antenna round: 0 router violations, 3 antenna nets; kept
   eco2: worst slack max -0.840   worst slack min -0.141   (first round's wires, extracted)
   eco2: 244 nets touched; wires of all 104695 routed nets taken off
   eco2: antenna round: 0 router violations, 0 antenna nets; kept

Sign-off: ``SIGNOFF FAIL rsm (not signed off): 25 passed; failed: rtl, slack; open: clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleventh ECO try (``a6402cd``)
     - ``3b39874``
   * - Setup at slow, ``func``
     - +0.045 ns
     - -0.188 ns (1 endpoint, ``u_regfile/access_addr[3]`` to ``rdata[8]``)
   * - Hold at fast
     - +0.006 ns
     - +0.024 ns
   * - ``clk`` insertion at slow (extracted)
     - 2.439 to 3.085 ns
     - 2.189 to 2.792 ns
   * - ``clk`` skew
     - 0.646 ns
     - 0.603 ns
   * - Clock-pin slew at typical
     - 180.2 ps at 2 pins
     - 233.1 ps at 5 pins (``g_tile[2].u_sram/capture``)
   * - Slew and capacitance misses at slow
     - 0 and 3
     - 2 and 3 (tile capture nets)
   * - Trunk segments under double width
     - 242
     - 107
   * - ``rtl`` registers that differ
     - 155
     - 2 (``u_update_xbar.in_addr[22]``, ``[31]``)
   * - Power at peak workload
     - 97.6 mW
     - 107.7 mW
   * - EM, worst segment
     - 0.873
     - 1.098 (VSS Metal1)
   * - Placed cells, utilization
     - 103,657, 62.5%
     - 105,356, 62.8%

The tree changes took the insertion under its limit, and the skew ends 3 ps over: routing moved the earliest sinks (crossbar registers, 2.189 ns) down by 0.16 ns from the estimate and the latest (tile 1 capture registers) little. The misses that remain sit in the tile channel (capture nets and their clock) and in the ECO, which still reroutes every wire twice on wire-load estimates. Not run: a fresh-clone ``make signoff`` at this commit, and the cause of the two ``rtl`` registers.
