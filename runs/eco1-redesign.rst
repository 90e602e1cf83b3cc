========================================================
Release 1.1 redesigned: the read-back through the lookup
========================================================

Every route of the withdrawn release 1.1 netlist knotted in the table core at the root of the geometry unit's clock trunk (``eco1-knot.rst``). Its own 64:1 read multiplexer gave each of the 512 table entry nets a branch to a first level placed a median 233 um away, and those branches crossed the fullest tile of the table. The redesign reads the table through the lookup that the geometry unit already has, the registered one-hot incidence select (``select20``) and the AND-OR tree that forms the post's weight, so that no entry net gains a branch (interface specification, ``BS_TABLE`` and the paragraphs after the register table; plan, release 1.1 read-back).

The RTL change
==============

``eco/rtl.patch`` adds three nets between the register file and the geometry unit:

- ``bs_lookup`` is high in the pending cycle of a ``BS_TABLE`` read. It joins the enable of the geometry datapath clock gate, and while ``busy`` is low it makes ``select20`` load the one-hot decode of the named entry (``bs_wr_addr``) in place of the pass's select.
- ``bs_rd_weight`` is the tree's weight, and ``bs_rd_hit`` is ``select20[bs_wr_addr]``.
- The read hold captures ``{~hit, 0, bs_value[13:8], hit ? weight : bs_value[7:0]}`` for ``BS_TABLE``. ``bs_wr_en`` ignores a write with bit 14 set, and ``ID`` gives version 2.

No flip-flop is added. An idle read loads every register behind the geometry gate once (review finding E3), with the tile read enable and the post valid low.

The paths from the named entry (``bs_value``) and from the table entries to the read hold keep the two-cycle exception of the withdrawn netlist, with the assertion ``a_table_still``. The named entry reaches the read hold through the decode of the capture test and through the register file's read multiplexer. On placement estimates that path missed a single cycle by 1.34 ns at the development copy's first placement, while the path from ``select20`` through the test and the tree, which changes in the pending edge, is timed as a single-cycle path and met. The named entry and the table change only on a ``BS_TABLE`` write, which the ring handshake keeps several cycles away from any read, and the assertion checks that neither ``write_bs_table`` nor ``bs_wr_en`` is high in a read's pending or perform cycle. The bench (12 runs, ``eco1-bench.rst``) passed with the assertion in.

The patch
=========

``eco/scripts/patch.py`` finds changed endpoints by simulating 1.0's layout and the new netlist on 8,192 patterns. Three changes were needed for this netlist.

- Held patterns. On random patterns the lookup fires only in about 1 of 2,048 patterns (a read of address 0x18 in its pending cycle with the geometry unit idle), and 4 of the 64 ``select20`` inputs read as changed. Half the patterns now hold ``pending``, ``access_write``, ``access_addr`` and ``busy`` at such a read (``ECO1_HOLD`` in ``eco/eco1.mk``), and all 64 read as changed, with 76 changed endpoints in all: the 64 select inputs, the geometry gate's enable, ``bs_wr_en`` and bits 0 to 9 and 15 of the read hold.
- Nets at unchanged endpoints. The tree's weight is 1 on almost every random pattern, so it was not reusable by value and the patch would have copied the tree. A net of the new netlist that drives an unchanged endpoint, directly or through buffers, is now the layout's net at that endpoint, so the read multiplexer takes the weight from the inputs of the post bus register.
- Widened clock gate enables. The flow cloned the geometry gate 41 times, and its enable reaches the clones through a ten-level buffer tree. Moving that tree to the new enable put the lookup term behind the tree (-0.62 ns at placement). The patch now finds the term of the new enable that widens the old one (``~bs_lookup`` inverted), and puts an ``sg13g2_nand2b_1`` beside each of the 42 gates that takes the gate's own old enable net and that term.

Setup repair in placement strung 40 ``rebuffer`` cells on one select path (the trap that the flow notes name), so the placement repair now only resizes and swaps pins (``-skip_buffering``).

Before and after
================

Withdrawn netlist: the release run at ``1eeb41e`` (its first route was stopped with the session). This netlist: the development copy at ``ff650da``, the same patch, placement and first route as the release commit except for the sizes of resized start cells (below). Half-perimeters are of the pins, from ``eco/scripts/new_wire.py`` on each placement against 1.0's ``final.odb``; the knot box is x = 195 to 265 um, y = 555 to 625 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Withdrawn netlist
     - This netlist
   * - Changed endpoints
     - 11
     - 76
   * - Cells added by the patch
     - 756
     - 576 (304 in ``u_geometry``, 272 in ``u_regfile``)
   * - Cells removed
     - 195
     - 294 (81 of the pass's old select decode, 213 of the old read multiplexer)
   * - Nets of the first route
     - 1,772 (920 new, 852 with changed pins)
     - 1,176 (690 new, 486 with changed pins)
   * - New half-perimeter
     - 266,420 um, 574 nets over 200 um
     - 157,053 um, 276 nets over 200 um
   * - In the knot box
     - 267 nets with 25,779 um of new half-perimeter, 0 new pins
     - 21 nets with 1,254 um, 1 new pin
   * - First route, markers after each pass
     - 21,767 8,468 7,806 2,865 1,824 1,147 771 621 496 339 147 115, stopped in pass 12
     - 10,541 5,286 5,332 583 87 7 6 6 0
   * - First route, antenna rounds
     - not reached
     - 13 nets, 28 diodes; round 1 687 81 53 3 3 0 with 1 antenna net; round 2 clean
   * - First route, run time at 14 threads
     - 87 min to pass 11
     - 33 min (2,002 s) to the end of round 2

The netlist of the release run at ``42d6cb0`` (the patch of ``ba61c2e``, which also holds a ``BS_TABLE`` write so that ``bs_wr_en`` is replaced): 77 changed endpoints, 603 cells added by the patch and 296 removed, 1,203 nets in the first route (724 new, 479 with changed pins), markers 11,316 5,624 5,594 690 78 37 23 23 0 and one antenna round (12 nets), 36 min (2,154 s) at 14 threads; after the repair and the second route, 913 cells added and 4,291 nets rerouted in all (sign-off's ``frozen`` figures).

The 276 long nets are mostly repair buffers on the lookup net from the register file to the geometry unit (1.4 mm), the weight and test nets back, and the read multiplexer's cells, which the patch spreads into 20 um bins below 60% use.

Timing and the repair on the development copy
==============================================

Extraction of the first route (``ff650da`` flow) read -0.887 ns of setup, on ``select20`` inputs through the lookup decode (``access_addr`` through 1.0's decode in the register file, the 1.4 mm net and the 64-way steering), and -0.015 ns of hold. The repair of that commit resized 15 cells, among them start cells, and added 8 fanout buffers and 80 hold buffers (setup +0.063 ns on its estimate). After the second route (1,417 nets, markers 8,696 1,066 ... 12 12 0, one antenna round, 15 min) the final extraction read -0.394 ns: the scan enable paths to ``u_gn_accum`` and ``u_mbist_log`` through a fanout buffer that the repair had put into 1.0's scan enable tree, and -0.22 ns on ``rdata[1]``. The frozen check on that database counted 778 cells added, 294 removed, 11 resized, 4 moved and 3,931 nets rerouted; the four moved cells were start cells that a repair had resized and legalization had shifted (``u_geometry/busy`` by 0.48 um in placement, three gates in the repair).

Fixes at ``503f3bb``:

- A start cell that a repair resizes keeps its place if the new size fits there and goes back to its size if not (``eco/scripts/settle.tcl``), in placement and in the repair.
- The repair buffers only the ECO's nets for slew, capacitance and fanout, and repairs setup by resizing and pin swaps with a 0.3 ns margin in up to three rounds. Hold repair is unchanged.

On the development copy's first route the new repair reached +0.301 ns on its estimate, and +0.209 ns in its second round after 20 of the start cells that it had resized went back for want of room.

The release run of 503f3bb
==========================

A fresh clone of ``503f3bb`` in a scratch folder, whose ``build`` held only the results of 1.0's stages from the fresh clone of release 1.0 (``route.odb`` ``945a3655``, ``final.odb`` ``f208b6bf``, the release MD5s), ran ``SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record make eco1-signoff`` from 00:37 UTC on 2026-12-26. 1.0's stages were all "inputs unchanged", and every ECO stage started empty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Synthesis, patch, placement
     - 89 s, 53 s, 148 s
     - 576 cells added, 294 removed; 1,172 nets to route (691 new, 481 with changed pins); ``busy`` kept its size (no room)
   * - First route, 14 threads
     - 2,471 s
     - markers 10,734 5,339 5,272 572 60 23 7 7 0; 16 antenna nets, then 1, 1 and 0 in three rounds; no marker
   * - Extraction, repair
     - 128 s, 131 s
     - setup -0.891 ns and hold -0.015 ns before the repair; 2 fanout buffers, 72 hold buffers
   * - Second route, 14 threads
     - 1,079 s
     - 1,521 nets; markers 9,177 1,011 677 32 15 14 14 0, one antenna round; no marker
   * - Final extraction and slack gate
     - about 2 min
     - **setup -0.768 ns**, hold +0.044 ns: the gate failed and the run stopped

The first route of 1.0's start plus this netlist took 41 minutes against the hour of 1.0's full route, and ended without a marker, as on the development copy. The setup repair did not hold: its first round reached +0.302 ns on its estimate, but 14 of the start cells that it had resized had no room and went back, the second round reached +0.208 ns, and the third, after 16 more went back, ended at -0.559 ns with 66 endpoints. The failing paths are the ``select20`` inputs::

   u_regfile/access_addr[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2)    2.974
   fanout23437/X (sg13g2_buf_2)                             3.771
   u_regfile/_0728_/Y (sg13g2_nor2_1)                       4.684
   u_regfile/_0729_/Y (sg13g2_inv_1)                        5.291
   u_regfile/_1062_/Y (sg13g2_nor3_1)                       6.160
   u_geometry/eco1_2/Y (sg13g2_nor2_2)                      8.394   lookup and not busy
   fanout23558/X (sg13g2_buf_16)                            9.237   64-way fanout
   u_geometry/eco1_141/Y (sg13g2_nand3_1)                   9.901
   u_geometry/eco1_140/Y (sg13g2_o21ai_1)                  10.712   select20[44] D, required 9.96

2.4 ns of that is 1.0's decode of the read address (``_0728_``, ``_0729_``, ``_1062_``), size-1 gates with full loads that the patch reused by value and that have no room to grow, and 1.5 ns is the last two steering cells, which the patch had spread into bins away from their flops (0.061 pF on the ``D`` net).

Fixes at ``fd0f9e9``:

- Gates whose cone reaches one of the held registers of the read are copied rather than reused (``--copy-held``), so the lookup and the read multiplexer get their own decode of ``access_addr``. The patch then adds 601 cells and removes 295.
- The cell that drives an endpoint stands at its endpoint and is legalized there, as the widened enables already did.

At the development copy's placement the ``select20`` inputs then met on placement estimates (they had missed by 0.51 ns), and the worst new path was ``rdata[1]`` at -0.16 ns, with 1.0's scan enable paths at up to -0.78 ns on the same estimates (they pass at sign-off).

The release run of fd0f9e9
==========================

A fresh clone of ``fd0f9e9``, with a ``build`` folder again holding only 1.0's stage results at the release MD5s, ran ``make eco1-signoff`` from 01:49 UTC. Synthesis took 78 s, the patch 49 s (601 cells added, 295 removed) and placement 95 s (1,190 nets to route: 719 new, 471 with changed pins). The first route took 1,945 s and ended with markers::

   passes:  11,114 5,642 5,498 772 99 93 26 25 25 9 9 2 2 2
   round 1: 818 141 98 6 6 4 4 4 4, after taking the wires of 33 nets around the markers off
   eco_route: round 1 ended with no fewer markers than the round before, no more rounds

The markers are metal2 shorts between the clock trunk ``clknet_3_4_0_clk_regs`` and the pins of two cells at x = 1,794 um, y = 682 um in the register file: 1.0's address decode gate ``_0730_`` (net ``_0411_``) and the read multiplexer's new ``eco1_518`` (net ``net23653``). The patch's own decode of the read address and the read multiplexer's last cells now stand in the register file's decode area, so its pins are denser than in the run of ``503f3bb``, whose first route had no marker after 9 passes. ``choose_route`` refused the database and the run stopped.

The repair rounds stopped after one round because the count rose from 2 to 4; that rule came from the withdrawn netlist, whose rounds sat on 27 markers. At ``1ae5d4b`` a few markers (20 or fewer) get all four rounds, with the rip box growing by 5 um each round.

The release runs of 1ae5d4b, 0b37c25 and ba61c2e
================================================

The run of ``1ae5d4b`` was started at 02:32 UTC and stopped by hand in its first route at 02:44, when the sign-off of the best routed database (below) showed a capacitance miss on one of 1.0's nets that the repair at ``1ae5d4b`` would not have let go. ``0b37c25`` lets such nets go for one more electrical repair (fanout alone aside, since OpenSTA counts antenna diodes in fanout and sign-off does not). Its run, started at 02:44, was stopped by hand in its first route at 02:53, when the same sign-off showed that the patch had missed ``bs_wr_en``.

The release run of ``ba61c2e`` started at 02:53 UTC in a fresh clone whose ``build`` held only 1.0's stage results (``route.odb`` ``945a3655``, ``final.odb`` ``f208b6bf``, the release MD5s); 1.0's stages were "inputs unchanged" and every ECO stage started empty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Synthesis, patch, placement
     - 89 s, 47 s, 82 s
     - 77 changed endpoints, 603 cells added, 296 removed; 1,203 nets to route (724 new, 479 with changed pins)
   * - First route, 14 threads
     - 2,014 s (34 min, against the hour of 1.0's full route)
     - markers 11,316 5,624 5,594 690 78 37 23 23 0; 12 antenna nets, cleared in one round (461 40 12 1 1 0); no marker
   * - Extraction, repair
     - 124 s, 114 s
     - setup -0.933 ns and hold -0.014 ns before the repair; 2 fanout buffers on the ECO's nets, one of 1.0's nets with a capacitance miss let go and repaired, setup +0.246, +0.287 and +0.300 ns on the repair's estimate in three rounds, 77 hold buffers
   * - Second route, 14 threads
     - 1,638 s
     - 1,436 nets; markers 8,842 1,106 755 111 41 15 15 0; two antenna rounds; no marker
   * - Final extraction and slack gate
     - about 2 min
     - **setup -0.095 ns**, hold +0.050 ns: the gate failed and the run stopped

Both routes ended without a marker, so the new round rule was not needed here (the patch's two more cells changed the placement, and the first route's main passes ended clean). Eight endpoints miss on the final extraction, all of them new paths::

   u_regfile/rdata[1]$_DFF_P_/D          -0.09
   u_geometry/select20[49]$_DFF_P_/D     -0.08
   u_geometry/select20[51]$_DFF_P_/D     -0.07
   u_geometry/select20[48]$_DFF_P_/D     -0.07
   u_geometry/select20[18]$_DFF_P_/D     -0.05
   u_geometry/select20[17]$_DFF_P_/D     -0.05
   u_geometry/select20[34]$_DFF_P_/D     -0.01
   u_geometry/select20[37]$_DFF_P_/D     -0.01

The repair's 0.3 ns margin was not enough for the second route, which moved these paths by about 0.4 ns. A probe ran ``eco/scripts/repair.tcl`` by hand on a copy of that run's ``eco1_route2.odb`` and its final parasitics (outside the run's folder): its electrical repair found nothing to do, and OpenROAD crashed (signal 11) at the first iteration of the setup repair, on 63 endpoints below the 0.3 ns margin, and again with pin swaps off. Its stack runs from ``rsz::SizeUpMove::doMove`` through ``odb::dbInst::swapMaster`` to ``grt::GlobalRouter::addDirtyNet``, so the global router's database callback is live in that session while the router holds no routing of its own; the repair of the first route's database, in the same script, did not crash. This was not looked into further. The next step is a scripted fix stage on the routed database: setup repair on the final extraction (resizing and pin swaps, start cells settled in place), a third route of the nets it changes, and the final extraction again. The run's folder keeps every stage up to the second route, so that stage can start from ``eco1_route2.odb``.

The best routed database
========================

The database of ``503f3bb`` (both routes clean, setup -0.768 ns on the flow's extraction) is the best routed ECO database so far. Its views, sign-off (``-j 8``, no record) and own checks were run in that run's folder on a copy of ``eco1_route2.odb`` (MD5 ``0cfe2787``) made by hand as ``final.odb``, since the slack gate had stopped the final stage; 1.0's ``final.odb`` there still had the release MD5.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, antenna, placement, bench, coverage, grid, parasitics, corners, crossings, clocks, exceptions, constrained, sdc, power, macros, ir, lvs, routing, mutants, drc, goals
     - pass (25 checks; ``drc`` 3 of 3 in 68 minutes, ``goals`` 7 of 7)
   * - frozen
     - pass, 7 of 7: no start cell moved, the 294 removed cells as listed
   * - electrical
     - fail: ``g_bank[5].u_sram/b_dout[8]`` drives 302.8 fF (at most 300), one of 1.0's nets that a neighbour's new wire pushed over; the repair at ``503f3bb`` held 1.0's nets
   * - slack
     - fail: setup -0.727 ns at slow in ``func`` and ``mbist``, ``access_addr[0]`` to ``select20[44]``, 61 endpoints
   * - equiv, rtl
     - fail: 1 of 12,011 registers differs, ``u_regfile.bs_wr_en``; every other register, the select register's steering, the widened gate enables and the read multiplexer among them, is proved against the new netlist and the patched RTL
   * - gatesim
     - fail: ``bs_table`` and ``bs_sweep`` on the final netlist (a naming write changed its entry), 22 of 24 items passed

Verdict: ``SIGNOFF FAIL rsm_eco1 (not signed off): 25 passed; failed: gatesim, equiv, rtl, slack, electrical, record; not applicable: rebuilt, levels, faults`` (``record`` because ``runs/signoff.csv`` has no ``rsm_eco1`` row, as this run was not recorded). Its figures: 765 cells added, 294 removed, 22 resized, 0 moved, 3,912 nets rerouted; setup -0.727 ns at slow, +2.387 at typical, +3.137 at fast; hold +0.029 ns at fast, +0.099 at typical, +0.173 at slow; IR drop 0.442% at peak power; 105,784 placed cells, 63.1% utilization.

The release 1.1 paths on the views' SPEF of that database (``make eco1-new-paths``, one corner a session, ``func``):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - Whole design
     - -0.768
     - +0.040
   * - Select register through the lookup to the read hold (single cycle)
     - -0.071 (``rdata[0]``)
     - +1.171
   * - Into the select register (the lookup's steering)
     - -0.768 (``select20[44]``)
     - +0.445
   * - Geometry gate enables
     - +0.410
     - +0.784
   * - Named entry to the read hold (two cycles)
     - +6.268 (``rdata[1]``), which is -2.242 against one cycle
     - +0.676
   * - Table entries to the read hold (two cycles)
     - +8.970
     - +1.087

Release 1.0's margins were +0.257 ns of setup at slow and +0.035 ns of hold at fast (sign-off). On this database sign-off read setup -0.727 ns at slow, all of it on the new paths. The named entry's path needs its two cycles: against one cycle it would miss by 2.2 ns.

The own checks on the same database (the targets of ``eco/signoff.sh``, run by hand against that folder's views):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree (``make check-clock-tree``, views' slow SPEF)
     - pass: ``clk`` insertion 2.160 to 2.616 ns, skew 0.455 ns; ``ring_clk`` 0.992 to 1.101 ns, skew 0.109 ns (1.0: 2.600 ns and 0.453 ns)
   * - Clock trunks (``make check-clock-ndr``)
     - **fail**: 1 segment of 17,314 under double width outside the taper box, ``mixed_leaf_9_net`` on Metal2, 0.200 um wide and 2.94 um long at (2,285.18, 135.14) um, a trunk that the ECO routes laid again
   * - Electromigration (``make check-em``)
     - pass: worst segment 0.969 of the limit (VSS Metal1), via 0.290 (VDD TopVia1), as 1.0
   * - IR at 1.25 times peak power (``make report-ir-em``)
     - not run: it reads sign-off's report, which that run had not written when these notes were made; sign-off's ``ir`` passed
   * - Scan shift through all eight chains
     - pass, 11,997 of 11,997 scan flops
   * - Four-state run (``make eco1-xcheck``)
     - pass on the patched RTL and the netlist: 6 control outputs known for 1,200 cycles after reset
   * - Outline (``make eco1-check-outline``)
     - pass, 0 failed
   * - View readers (``make views-read``)
     - ended without an error

The patch's simulation had held only a read's registers, and on the other half of the patterns a ``BS_TABLE`` write with bit 14 set occurs in about 1 of 2,048, so ``bs_wr_en``'s input read as unchanged. A second share of the patterns now holds such a write (``ba61c2e``), and the patch finds 77 changed endpoints. Sign-off's ``equiv`` is the proof that random patterns are not, and here it did its work.

The repair's view of the routed wires
=====================================

The repair of ``ba61c2e`` read +0.300 ns after its setup repair, and the final extraction gave -0.095 ns. Probes on 2026-12-26 ran the repair stage by hand on a copy of that run's first route (``eco1_routed.odb`` with its own SPEF, in a folder of their own) and then read each repaired database on that same SPEF (``report_checks`` after ``read_spef``), which is what the repair should have seen. Resizing moves no wire, so a resized cell's nets keep their extracted parasitics; the question was which moves leave the repair's view and the wires apart.

.. list-table::
   :header-rows: 1

   * - Repair
     - The repair's own reading
     - The repaired database on the first route's SPEF
     - After a second route and extraction
   * - As run at ``ba61c2e``: resizing and pin swaps, no estimate source
     - +0.300 ns
     - -0.083 ns
     - -0.095 ns (the release run)
   * - Placement estimates as the source for changed nets (``est::set_parasitics_src placement``)
     - +0.311 ns
     - -0.396 ns (``access_addr[4]`` to ``rdata[7]``)
     - -0.412 ns (second route of the probe, no marker, 28 min)
   * - Resizing only, no pin swaps
     - +0.027 ns
     - +0.027 ns
     - not routed
   * - Resizing only, after the ECO's nets are buffered at half the slew limit and 30% of the capacitance limit (``46a6fa6``)
     - -0.033 ns, with each net that a buffer split still carrying its whole SPEF wire
     - +0.263 ns with each net of a new cell estimated from its placement
     - the release run below

What the probes show:

- A swapped pin is not where its net's SPEF puts it, so the repair read those nets without their wire; resizing alone keeps the repair's reading equal to the wires' (+0.027 ns both ways).
- With a placement source, the resizer replaced the SPEF of each net that it looked at by a Steiner estimate. The ECO's nets are routed round 1.0's wires and carry far more than their estimate (107 fF on ``eco1_264``'s output), so that repair saw slack that was not there.
- The second route moved the worst path by -0.012 ns (``ba61c2e``) and -0.016 ns (the placement-source probe) against the first route's SPEF, although it lays the trunks again and shifts the clock arrival at both ends of the read path by 0.2 to 0.3 ns.
- Resizing stops at +0.027 ns because the read paths run through cells that have no larger size in the library (``nand3_1``, ``nand4_1``) driving 80 to 160 fF. The setup repair, allowed to buffer, inserted none, since a buffer leaves the driver with the whole SPEF wire in its view. ``repair_design`` places its buffers on its own wire model, so the ECO's nets are now buffered for slew and capacitance with margins (109 buffers on 114 nets, 13 cells resized, in the probe); the cell goal is derived again from those counts.
- On a database from a second route (``ba61c2e``), ``repair_timing`` crashed OpenROAD (signal 11, ``grt::GlobalRouter::addDirtyNet`` under ``odb::dbITerm::disconnect``) at its first move, also in a script of only ``read_db``, ``read_spef`` and ``repair_timing``, and also with every net's guides cleared first; it does not crash on a first route's database. It was not looked into further, so there is no repair stage after the second route.

Two own checks changed in the same session:

- The trunk check failed on the one Metal2 piece of ``mixed_leaf_9_net`` at (2,285.18, 135.14) um, 2.94 um long, in ``503f3bb``'s and ``ba61c2e``'s routed databases. The piece runs from the access point of ``mixed_leaf_9``'s output to that of the clock gate ``g_lane[0].u_lane/u_gate.u_cell_clone_12`` in the row above, and lies in neither pin's taper box alone but in their union. The detailed router writes a path piece by piece (``routeNet_postAstarWritePath``): ``splitPathSeg`` narrows a piece up to one grid step past the first box, and narrows the rest as well when that point lies in the second box. The check now counts a narrow piece that the union of its net's taper boxes covers from end to end as taper between pins, listed apart; a piece with a gap between the boxes still fails. Two self-test cases were added (a piece from pin to pin with the boxes meeting passes, 4 um; with a gap it fails, 9 um), and the check before this change fails the first of them. On ``ba61c2e``'s second route the check now passes with 5,293 taper pieces at pins and 1 between pins.
- ``make report-ir-em`` stopped on an ECO's ``report.json``, which names the start database under ``[frozen]`` as well as the layout. It now takes the hash of the configuration's ``[files]`` odb, with ``[vars]`` substituted. On the sign-off output of ``503f3bb`` it gives 0.442% at peak and 0.552% at 1.25 times for ``VDD``; with a configuration whose odb sign-off did not judge, it fails. ``make checks-selftest`` passes 18 of 18 cases on 1.0's release database and sign-off output.

Release run of ``46a6fa6``
==========================

The release run of ``46a6fa6`` (the repair above) started at 05:28 UTC in a fresh clone whose ``build`` held only 1.0's stage results at the release MD5s; 1.0's stages were "inputs unchanged" and every ECO stage started empty. Synthesis, the patch, placement and the first route gave the same results as the run of ``ba61c2e``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Synthesis, patch, placement
     - 109 s, 52 s, 103 s
     - as ``ba61c2e``: 77 endpoints, 603 cells added, 296 removed, 1,203 nets to route
   * - First route, 14 threads
     - 1,951 s (33 min, against the hour of 1.0's full route)
     - markers 11,316 5,624 5,594 690 78 37 23 23 0; 12 antenna nets, cleared in one round; no marker
   * - Extraction, repair
     - 133 s, 162 s
     - setup -0.933 ns and hold -0.014 ns before the repair; 109 buffers on 114 of the ECO's nets and 13 cells resized for slew and capacitance, 2 fanout buffers, one of 1.0's nets with a capacitance miss let go and left as it was, three rounds of resizing, 77 hold buffers; setup +0.263 ns on the first route's SPEF with the new cells' nets estimated (-0.033 ns with the split nets' whole wire)
   * - Second route, 14 threads
     - 1,132 s (19 min)
     - 1,666 nets; no marker after the route, 4 antenna nets cleared in one round
   * - Final extraction and slack gate
     - 138 s
     - **setup +0.282 ns**, hold +0.046 ns: the gate passed
   * - Sign-off (``-j 12``, ``--record``), stopped by hand at 07:10
     - 35 min
     - ``slack`` 60 of 60, ``frozen`` 7 of 7, ``lvs`` 12 of 12, ``gatesim`` 24 of 24, ``ir``, ``routing``, ``mutants`` and 14 more passed; ``electrical`` failed, 25 of 28: ``g_bank[5].u_sram/b_dout[8]`` drives 300.4 fF of 300 at slow in each mode; ``rtl`` failed 4 of 6, as it did again in the release run of ``42d6cb0`` with the machine to itself (below), so the load of a probe and the next run's first route beside it was not the cause; ``drc``, ``equiv``, ``goals`` and ``record`` did not finish

The bank output is one of 1.0's nets: its flop drives a local gate and, through a scan branch of 484 um, the ``SCD`` pin of ``g_tile[2].u_sram/dout[6]``. The flow's extraction of the first route read it at 0.31 pF, the repair let it go, and ``repair_design`` left it as it was, since on its own wire model the net is within its limit. ``42d6cb0`` repairs such nets alone with repeaters every 150 um (3 on this net in a probe on the same first route, with slack unchanged). The run of ``46a6fa6`` was stopped and a new release run started at ``42d6cb0``.

Release run of ``42d6cb0``
==========================

A fresh clone of ``42d6cb0`` whose ``build`` held only the results of 1.0's stages from a fresh clone of release 1.0 (the folder of the 1.0 release run, views left out), started at 06:45 UTC with ``SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record make eco1-signoff``. ``route.odb`` ``945a3655`` and ``final.odb`` ``f208b6bf`` had the release MD5s before the ECO, 1.0's stages were "inputs unchanged", every ECO stage started empty, and ``release-1.0: PASS`` read ``final.odb`` again after the ECO. The run of ``46a6fa6`` (above) had been stopped by hand before this one started. Four runs of ``signoff run --only rtl`` (niced) shared the machine with this run's DRC, after every other check of its sign-off had ended.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Synthesis, patch, placement
     - 108 s, 54 s, 94 s
     - as ``ba61c2e``: 77 endpoints, 603 cells added, 296 removed, 1,203 nets to route
   * - First route, 14 threads
     - 2,154 s (36 min, against the hour of 1.0's full route)
     - markers 11,316 5,624 5,594 690 78 37 23 23 0; 12 antenna nets, cleared in one round; no marker
   * - Extraction, repair
     - 148 s, 198 s
     - setup -0.933 ns and hold -0.014 ns before the repair; 109 buffers on 114 of the ECO's nets, 2 for fanout, 3 repeaters on ``g_bank[5].u_sram/b_dout[8]``, resizing in three rounds, 77 hold buffers; setup +0.263 ns and hold +0.050 ns on the first route's SPEF with the new cells' 361 nets estimated
   * - Second route, 14 threads
     - 1,215 s (20 min)
     - 1,670 nets; no marker after the route, 4 antenna nets cleared in one round
   * - Final extraction and slack gate
     - 140 s
     - setup +0.282 ns, hold +0.047 ns: the gate passed
   * - Sign-off, ``-j 12``, ``--record``
     - 70 min (``drc`` 68 min of it)
     - ``SIGNOFF FAIL rsm_eco1 (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record``

Sign-off's figures: setup +0.311 ns at slow, +2.784 at typical and +3.267 at fast in ``func`` and ``mbist`` (shift +1.093 at slow); hold +0.039 ns at fast, +0.099 at typical, +0.173 at slow (shift +0.039 at fast); 913 cells added, 296 removed, 28 resized, 0 moved, 4,291 nets rerouted; 0 router violations, DRC 0; power 109.5 mW at peak workload; IR drop 0.442% at peak; 105,931 placed cells, 63.1% utilization. Against release 1.0 (sign-off of ``ec8c58f``: +0.257 ns setup at slow, +0.035 ns hold at fast), setup gained 0.054 ns and hold 0.004 ns; the worst paths at slow are 1.0's again.

The ``rtl`` check failed 4 of 6 items: ``registers`` (2,002 of 12,166 registers' next states reported as differing, through 133 registers of the RTL and 51 of the final netlist that it paired with nothing, such as ``u_solver.sum_held[48]``, ``g_bank[0].u_update.sw_rd``, ``meas_rd_addr[7:4]`` and ``u_geometry.dead[0][0]``) and ``macros`` (78 of 2,920 macro inputs, the addresses of ``g_meas[1]`` among them); the note said every difference comes through those registers, and there was no counterexample. The same failure came in the sign-off of ``46a6fa6`` and in a run of ``--only rtl`` on this database. With ``--seed 7`` the check passed 7 of 7 on this database: 11,693 of 12,280 registers proved equal to the RTL, the other 587 over 64 random runs of 20,000 cycles with no difference, all 2,920 macro inputs proved, 142 of 142 outputs. Checks made on the inputs: the patched RTL and ``build/eco1/design.json`` are identical to those of the run of ``503f3bb``, the synthesized netlist has the same MD5 (``66040f08``), and the final netlist has the same register instances as that run's (sizes aside), yet that run's default draw paired every register (``--only rtl`` again there today: 5 of 6, ``bs_wr_en`` only, which that patch had missed). Release 1.0's ``rtl`` passes today as it did. ``equiv`` proved this database's final netlist equal to the synthesized one in every register's next state, clock and reset (6 of 6), and ``gatesim`` passed 24 of 24 on both netlists. The row is ``tool:`` in ``signoff/pending``; the check's pairing was not looked into, since the project does not audit sign-off's checks.

Retry of the rtl check with signoff 1.6d
=========================================

Release 1.1's database was lost with the machine after the run of ``42d6cb0``, and the installed ``signoff`` is now version 1.6d. A fresh clone of ``d9f41cf`` (build inputs identical to ``42d6cb0``'s) whose ``build`` held 1.0's stage results from the first release 1.2 run (``route.odb`` ``945a3655``, ``final.odb`` ``f208b6bf``) ran ``make eco1`` from 21:12 UTC on 2026-12-26 at the lowest priority beside that run, then the ECO's GDS and ``signoff run signoff/rsm_eco1.toml --only lock,design,rtl``. The ECO reproduced the run of ``42d6cb0``: first route markers 11,316 5,624 5,594 690 78 37 23 23 0 and one antenna round, the slack gate at +0.282 ns and +0.047 ns. Its ``final.odb`` has MD5 ``853ab7cd``; the MD5 of ``42d6cb0``'s was not recorded.

``rtl`` in its default draw gave the same result as before: 4 of 6 items, 133 registers of the RTL and 51 of the final netlist without a partner, 2,002 of 12,166 registers' next states and 78 of 2,920 macro inputs reported as differing through them, in 206 s (``SIGNOFF PARTIAL rsm_eco1``, ``rtl`` open on the pending rows). The ``--seed 7`` run was not repeated. The rows stay open as ``tool:`` rows.
