===========================
Closure, second pass
===========================

Session of 2026-12-24, after ``make signoff`` at ``3b39874`` (``closure-first.rst``) left setup at -0.188 ns, two ``rtl`` registers, tile capture slew and capacitance, clock-pin slew, 0.603 ns of skew, 107 narrow trunk segments and VSS Metal1 at 1.098 of the EM limit. Each change below answers one of those figures. They were made together and judged by one ``make signoff`` from a fresh clone with an empty build folder.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Miss at ``3b39874``
     - Cause read from the reports
     - Change
   * - ``rtl``: ``u_update_xbar.in_addr[22]``, ``[31]``
     - constant row parity bits kept as flops by hierarchical synthesis (``rtl-xbar-parity.rst``)
     - the crossbar rebuilds the bit from the slot; the check passed on the synthesized netlist
   * - setup -0.188 ns at ``u_regfile/rdata[8]``
     - the second ECO round repaired to +0.014 ns on its extracted wires, and its full reroute moved the read mux path (``nand4_1`` driving 89 fF at 1.66 ns of slew) by 0.2 ns
     - ECO setup repair with a margin of 0.25 ns
   * - capacitance 672.9 fF at ``g_tile[1].u_sram/dout[24]`` Q, slew at ``_157_/A``
     - ``tile_dout[88]`` runs from the tile channel to the tile store, over 1 mm, and met its estimate in every repair
     - placement, global route and ECO buffer every net over 1.25 mm (the resizer's repeater spacing, RSZ-0065)
   * - skew 0.603 ns
     - routing took the earliest sinks (``u_update_xbar``) 0.16 ns earlier than the tree's estimate and left the latest in place
     - tree skew aim 0.4 ns instead of 0.45
   * - 107 narrow trunk segments, 19 nets without the rule
     - global route drops the rule in the tile channel's crowded gcells (horizontal, capacity 17, overflow 1 to 2; ``tile_dout``, BIST fail vectors, ``u_mbist_log``)
     - every later routing stage puts the rule back on the trunks that the tree stage listed
   * - EM VSS Metal1 1.098
     - no VSS tie at the east end of tile rows A and B, so the tile channel carried the north-east current (``ir-em-peak.rst``)
     - one more VSS TopMetal1 strap, 12 um inside the east edge of row B

A first fresh-clone run at ``3ee2df2`` stopped in global route::

   Metal2    451735   207616   45.96%   0 /  2 / 54
   Metal3    770755   388121   50.36%   1 /  0 /  6
   Metal5   1074927   146042   13.59%   1 /  0 / 25
   [ERROR GRT-0116] Global routing finished with congestion.

27 of its 57 congestion entries were ``delaynet_103_clk``, a delay net of the tree between two buffers on either side of tile T2, at capacity 2 and usage 200 over the macro (x = 857 to 864 um, y = 1,418 to 1,591 um). With clocks held to Metal2 to Metal5 no clock layer runs north-south over a macro. Clocks now route on Metal2 to TopMetal1, with the double-width rule on TopMetal1 too, and the trunk check reads TopMetal1. The run was started again from a fresh clone at ``190ed5d``. It stopped in global route too, with one overflow left::

   Metal3    770755   392855   50.97%   1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

The one entry of the congestion report was a Metal3 gcell of the tile channel at (1,310, 1,627) um, capacity 17, usage 18. The channel had a region adjustment of 0.1 on Metal3 and 0.05 on Metal5, set in an earlier pass to lighten it. The router's source (``GlobalRouter::computeRegionAdjustments``) applies a region adjustment to the capacity that the layer adjustment has already reduced, and in the gcells on the region's edge it takes away (1 - adjustment) of the tracks inside the region, so the adjustment made the channel tighter, not lighter. The region adjustments were removed, and the run was started again from a fresh clone at ``bd6bb5d``.

Where global route is crowded
=============================

Design review F6 asked whether the crowding in the east of the core band drives the loss of the clock rule. The congestion report of the global route at ``3b39874`` (``grt_congestion.rpt``, written while overflow remained) has 19 entries. All are horizontal, in the tile channel between rows A and B (x = 1,159 to 1,648 um, y = 1,605 to 1,728 um), at a capacity of 17 or 18 tracks with one or two over. Their nets are the tile read data (``tile_dout``, ``tile_rd_data``, the tile macros' ``macro_dout``), the BIST fail vectors and log stages (``log_fail``, ``u_mbist/fail_vector``, ``u_mbist_log``), the tile store's inputs, and the capture and BIST clock nets that then lost the rule. None lies in the core band. The channel's cells are placed there by the data flow: the capture registers sit at the tile macros' pins and the fail log takes the capture data of all four tiles. Placement guidance in the core band would not relieve these gcells, so none was written. Putting the rule back after global routing makes the detailed router lay those trunks at double width inside the channel.

Whole run at bd6bb5d
====================

``make signoff`` (``SIGNOFF_JOBS=13``, ``--record``) from a fresh clone with an empty build folder, every stage from synthesis. The stages::

   place:   repair_design found 137 long wires, inserted 9,872 buffers in 2,859 nets
   cts:     clk sinks 11897, arrival 2.288 to 2.714 ns at the slow corner (estimate)
   grt:     first route 00:02:21 (16:31 at 3b39874), overflow 0, rule dropped on 1 net (clknet_4_7__leaf_clk)
   grt:     after repair on global routes: setup -0.170 ns, hold -0.047 ns
   drt:     0 violations, 1,532 s
   eco:     route.odb extracted: setup +0.190 ns, hold -0.007 ns; repaired to +0.267 and +0.050, full reroute
   eco2:    first round's wires: setup -0.022 ns, hold +0.032 ns; repaired to +0.255, full reroute, 3 antenna nets left
   final:   diode round off, 3 antenna nets stay

Sign-off: ``SIGNOFF FAIL rsm (not signed off): 24 passed; failed: structure, antenna, slack, electrical; open: clocks``. ``slack`` and ``electrical`` failed only on their pending rows, under which nothing failed any more (``nothing fails under the pending row rsm:slack:setup/*: remove the row``); the rows were removed after the run. ``structure`` failed on ``ring_out_data[0]`` (below), ``antenna`` on 3 nets, and ``clocks`` stayed open on the clock-pin slew of one tile capture leaf.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``3b39874``
     - ``bd6bb5d``
   * - Setup at slow, ``func`` and ``mbist``
     - -0.188 ns
     - +0.226 ns
   * - Hold at fast
     - +0.024 ns
     - +0.019 ns
   * - Slew and capacitance misses
     - 2 and 3
     - 0 and 0
   * - ``clk`` insertion at slow (extracted), skew
     - 2.189 to 2.792 ns, 0.603 ns
     - 2.121 to 2.526 ns, 0.405 ns
   * - Clock-pin slew at typical
     - 233.1 ps at 5 pins
     - 203.42 ps at 2 pins (``g_tile[0].u_sram/capture``)
   * - Trunk segments under double width
     - 107
     - 93 (short Metal2 pieces at pins)
   * - EM, worst segment
     - 1.098 (VSS Metal1)
     - 0.977 (VSS Metal1, (2026.6, 1719.9) um)
   * - IR drop at peak power (1.25 times)
     - 0.477%
     - 0.439% (0.549%)
   * - Power at peak workload
     - 107.7 mW
     - 108.4 mW
   * - ``rtl``
     - 2 registers differ
     - pass
   * - Antenna nets
     - 0
     - 3
   * - Placed cells, utilization
     - 105,356, 62.8%
     - 105,211, 62.9%
   * - Whole run
     - about 4 h in the checkout's build
     - 3 h 48 min from an empty build folder (16:43 to 20:31)

The own checks: ``check-clock-tree`` PASS, ``check-em`` PASS, ``check-clock-ndr`` FAIL (93), ``check-outline`` PASS, ``scan-shift`` PASS (8 chains), ``xcheck`` PASS on the final netlist and FAIL on the RTL: Icarus could not parse the new crossbar assertion (``|->`` with a cast), so the four-state RTL run did not compile. The assertion was rewritten as a plain expression after the run, and ``make xcheck-rtl`` then passed (6 control outputs known for 1,200 cycles after reset).

Structure: ``ring_out_data[0]``
-------------------------------

Scan chain 7 now ends on ``u_ring_node/ring_out_data[0]``, whose net (named ``ring_out_data[0]``) reaches ``ring_out_data[0]`` and ``scan_out[7]``. ``port_buffers.tcl`` moved the first port it met, ``ring_out_data[0]``, onto a new net behind a buffer, and left the net of that name on ``scan_out[7]``'s buffer. The database has no fight, but the written netlist names a port and another net alike and joins the two buffers' outputs (``assign ring_out_data[0] = port_net_210``). The script now keeps the port of the net's own name on that net and moves the others. ``signoff run --only design,structure -D stage=place`` failed on the run's ``place.odb`` and passed on the placement with the fix. No routed run has the fix yet.

Not done
========

- The final stage's diode round stays off, and the second ECO round's diode round left 3 nets over the ratio.
- The tile capture leaf over the clock-pin slew limit was not traced.
- The 93 narrow trunk pieces were not compared with the pin-access allowance of the trunk check.
- No run after the fixes of the structure miss and the assertion.
