=============================================
Fourth route: wires at each corner, ECO, sign-off
=============================================

This session's machine came with an empty build folder, so every stage ran again from the checkout (commits ``cff7ebf`` to ``23bd9e2``), with the changes below put in ahead of the stages that they touch.

Why the third route's timing did not hold
=========================================

The seventh ECO try (``eco-first.rst``) read, on the same design:

- global route (``grt.log`` of ``route-second.rst``): setup +0.002 ns before the antenna diodes;
- the ECO's first extraction of ``route.odb`` at nominal rules: -0.692 ns;
- the same extraction scaled to the slow corner as the views and sign-off take it (1.17 R, 1.10 coupling C, 1.15 ground C): -1.367 ns;
- sign-off on ``route.odb``: -1.339 ns.

So about half of the 1.3 ns lost between global route and sign-off came from the corner: placement, tree and global-route repair estimated every wire with the platform's nominal ``setRC.tcl`` at the slow corner too. The rest came from long, weakly driven nets, the fan-out trees of ``sg13g2_buf_1`` on the die-wide control and reset nets (0.2 to 0.43 pF, 1.4 to 2.7 ns of slew).

Changes
=======

``flow/scripts/wire_rc.tcl`` (sourced by ``open.tcl`` after ``setRC.tcl``) sets every layer, via and wire value of ``setRC.tcl`` again for each corner: 1.17 R and 1.15 C at slow, 0.83 R and 0.85 C at fast, the larger spread of capacitance at each end. The clock wire estimate on Metal4 (``cts.tcl``, ``post_cts.tcl``) takes the same factors.

``place.tcl`` and ``grt.tcl`` bar ``sg13g2_buf_1`` from ``repair_design`` and repair slew and capacitance with margins of 40% and 20% below the Liberty limits.

``grt.tcl`` passes its congestion report path to ``tee`` as a word list. ``tee`` does not substitute a braced script, so the router kept the literal ``$::env(FLOW_BUILD)/reports/grt_congestion.rpt`` and the incremental route after repair stopped on writing its markers there::

   [ERROR ODB-0269] Unable to open $::env(FLOW_BUILD)/reports/grt_congestion.rpt to write markers

(the third route had no congestion at that point, so it never wrote there).

The antenna repair at global route then failed twice on the new netlist: with jumpers it inserted 247 jumpers on 187 nets and stopped on ``[ERROR GRT-0232] Routing congestion too high``; with ``-diode_only`` its reroute stopped on ``[ERROR GRT-0183] Net clknet_1_1_0_g_tile\[0\].u_sram\/capture_clk: heap underflow during 3D maze routing``. With ``-diode_only -allow_congestion`` (run beside the second, at 7 threads, on the same ``post_cts.odb``) it ended at no antenna net::

   [INFO GRT-0012] Found 201 antenna violations.
   [INFO GRT-0015] Inserted 442 diodes.
   [INFO GRT-0012] Found 11 antenna violations.
   [INFO GRT-0015] Inserted 15 diodes.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

That run's ``grt.odb`` and log were put in the build folder with the stamp that ``make`` computes for the committed ``grt.tcl`` of ``23bd9e2``, which is the script of that run, and the stage now runs at 7 threads as that run did.

The ECO is split into two stages: ``eco`` (``eco.tcl``, as before, now writing ``eco_route.odb``) and ``final`` (``eco_antenna.tcl``), which reads that database in a session of its own, adds diodes on the routed wires as the stock flow does after its detailed route, routes again, and writes ``final.odb`` only if the router ends with no violation (else the ECO's database stays, with a warning). Extraction for its timing report runs after ``final.odb`` is written.

Stages
======

Slow corner and fast corner in the flow mode, with the corner-scaled estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (the stage's own log)
   * - Placement (``place.log``)
     - electrical repair: 1,112 slew, 1,908 fan-out and 175 capacitance misses, 9,789 buffers in 2,863 nets, 364 cells resized (+4.1% area); setup repair: 31 endpoints, to +0.014 ns
   * - Clock tree and repair (``post_cts.log``)
     - setup -1.744 ns after the tree, +0.018 after repair; hold -0.442 ns, +0.050 after 1,391 hold buffers
   * - Global route (``grt.log``)
     - no overflow (Metal2 44.9%, Metal3 51.1%, Metal4 12.2%, Metal5 13.4%, TopMetal1 0.6%); repair: 40 buffers in 54 nets, setup to -0.007 ns at 1 endpoint (RSZ-0062), 155 hold buffers; after 458 antenna diodes: setup -0.210 ns, hold -0.213 ns, setup TNS -0.9 ns; the router took the double-width rule off 8 clock nets (GRT-0273)
   * - Detailed route (``drt.log``)
     - 1,500 s at 14 threads; violations after each pass: 40392 11847 11271 831 215 84 0 (the third route needed 14 passes, 55 min, and ended at 3)

ECO, eighth try (scripts of ``23bd9e2``)
========================================

The ECO's first extraction of ``route.odb`` (the views' corner scaling), flow mode::

   worst slack max 0.114
   worst slack min -0.074
   tns max 0.000

against -1.367 ns setup for the third route's ``route.odb``: with corner-scaled estimates the repair before routing now holds on the routed wires.

The clock trim took out 44 buffers (``skew_*`` of the tree builder's latency balancing, two ``wire*``), to bring the latest register under 2.97 ns, the earliest at 2.425 ns; four ``sg13g2_buf_4`` went beside far registers and two ``u_mbist`` leaf buffers moved (25 and 609 um). The repair then found 754 setup endpoints (the trim moves capture edges earlier), 1 slew, 11 capacitance and 22 fan-out misses: 30 buffers in 33 nets, 15 cells upsized, 144 hold buffers. 1,318 nets were touched and all 101,769 routed wires came off; the route took 27 min::

   violations after each pass: 40443 11918 11139 703 298 188 168 142 94 62 26 24 24 1 1

and ended at 1 violation (Metal4 spacing between VDD and ``clknet_3_3_0_u_mbist/fail_clk``).

The antenna round (``eco_antenna.tcl``, new session on ``eco_route.odb``) found 45 antenna nets, put in 67 diodes and routed in 7 min 50 s to no violation and 8 antenna nets::

   violations after each pass: 3614 2920 2916 241 16 1 1 0

but extraction of its database then warned::

   [WARNING ODB-0395] cannot order clk
   [WARNING ODB-0395] cannot order ring_clk
   [WARNING RCX-0114] Net 1618 clk does not start from an iterm or a bterm.
   [ERROR STA-1670] /work/main/build/flow/eco.spef.slow line 497134, syntax error

The router of that session had laid the two clock ports' nets again (``clk`` from 170 to 191 um, ``ring_clk`` from 1,097 to 799 um of wire) in a form whose extraction has an empty ``*CONN`` section, which OpenSTA refuses. A probe extracted ``eco_route.odb`` in a session of its own without either warning. The round is therefore off (``RSM_ECO_ANTENNA=1`` runs it for a probe), and ``final.odb`` is the ECO's database. A probe that decoded the ``clk`` wire found that the round's version begins with a Metal2 path of a single point before its first real segment, where the ECO's version begins with a Metal4 segment; why a router in a new session writes the port nets so was not traced further; it is the second sign, after the DRT-1010 read-back of ``eco-first.rst``, that a detailed route on a routed database read from disk is not safe here.

With the antenna round off, the final stage timed the ECO's database::

   worst slack max -4.195
   worst slack min 0.015
   tns max -12763.362

A probe (``report_checks`` on ``final.odb`` with the stage's scaled SPEF, flow mode) showed the cause: ``scan_en`` into the clock gates' SCE pins and the reset trees ran through delay cells used as fan-out buffers::

   scan_en (in)                                  0.284    5.317
   fanout24053/X (sg13g2_dlygate4sd2_1)   1.577  1.498    6.815
   fanout24052/X (sg13g2_dlygate4sd3_1)   0.911  1.691    8.506
   ...
   fanout24051/X (sg13g2_dlygate4sd3_1)   2.279  2.164   11.459
   ...
   u_start_port.u_skid/u_gate0.u_cell/SCE                 14.181   slack -4.195

A count of the masters: ``route.odb`` had 1,541 ``sg13g2_dlygate4sd3_1``, all hold buffers; the ECO added 30 more named ``fanout*``. With ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred, ``repair_design`` took the delay cells as the weakest buffers left, and its setup repair, which sees the new nets through wire-load models only (EST-0027), did not take them out. The seventh try had the same bar; whether it made the same trees was not checked.

Fix (``0c8ff5c``): the ECO bars ``sg13g2_buf_1`` and the three delay cells from electrical and setup repair, as placement bars ``sg13g2_buf_1``, and lets ``sg13g2_buf_2`` back. The ECO then ran again from the same ``route.odb``.

ECO, ninth try (``0c8ff5c``)
============================

``make signoff`` (below) ran the ECO again from the same ``route.odb``. The clock changes were those of the eighth try. The repair found 1 slew, 10 capacitance and 22 fan-out misses (30 buffers in 33 nets, 1 cell resized, now of ``sg13g2_buf_2`` and larger), then 2 setup endpoints (3 cells upsized; the eighth try's 754 came from its delay-cell trees) and hold (145 buffers). 1,314 nets were touched and all 101,774 routed wires came off; the route took 1,710 s for the stage::

   violations after each pass: 40012 12077 11299 863 247 91 60 53 53 6 6 0

The final stage (antenna round off) found 44 antenna nets and timed ``final.odb`` in the flow mode::

   worst slack max -1.682
   worst slack min 0.010
   tns max -733.043

The flow mode leaves ``scan_en`` free at the functional period, and its worst path is ``scan_en`` into the clock gates' SCE pins through the scan-enable fan-out tree (11.552 ns against 9.870 required, probe on ``final.odb`` with the stage's SPEF). Sign-off's modes hold ``scan_en`` at 0 in ``func`` and ``mbist`` and time it at 40 ns in ``shift``, so this path is not a sign-off path; sign-off below met setup everywhere.

``make signoff`` from the new checkout
======================================

This session's checkout was laid anew and its build folder started empty. ``SIGNOFF_JOBS=12 SIGNOFF_ARGS="--record --only <every check but drc, coverage and mutants>" make signoff`` at commit ``0c8ff5c`` ran the ECO and final stages (the detailed route had been built by this session's first ``make signoff``, which went on to the eighth ECO try and stopped in its final stage; the stages before by ``make``'s stage targets from commits ``cff7ebf`` to ``23bd9e2``, whose stage inputs are the same, global route as told above), streamed the GDS, ran sign-off with the views built beside it, then the own checks. Sign-off (``build/signoff/rsm``, 15 min)::

   SIGNOFF FAIL rsm (not signed off): 21 passed; failed: slack; open: rtl, antenna, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: coverage, mutants, drc

   FAIL  slack        57 of 62 items passed
           fail pending/setup/*: nothing fails under the pending row rsm:slack:setup/*: remove the row
           fail pending/recovery/*: nothing fails under the pending row rsm:slack:recovery/*: remove the row
           fail hold/func/fast_1p32V_m40C: -0.001993 ns, u_gn_accum/g_product[3].partial_carry[28]$_DFF_P_/Q to u_gn_accum/g_product[3].sum_low[2]$_DFF_P_/SCD; 1 of 25396 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.002015 ns, the same path; 1 of 23876 endpoints miss
           fail hold/mbist/fast_1p32V_m40C: -0.001993 ns, the same path
   OPEN  electrical   18 of 28 items passed
           fail capacitance/*/slow_1p08V_125C: 9 pins over; worst hold23465/X 389.8 fF (at most 300), hold23549/X 371.4 fF
           fail capacitance/*/typ_1p20V_25C: 6 pins over; fail capacitance/*/fast_1p32V_m40C: 1 pin over
           fail port_buffers: 166 ports meet logic with no buffer or pad between: map_last, map_ready, map_valid, pose_data[0], pose_data[100] and 161 more
   OPEN  clocks       21 of 24 items passed: slew at typical 360.75 ps (at most 150), u_geometry/lit19$_DFF_P_/CLK; 2 of 11876 pins over
   OPEN  antenna      44 nets: _173_ on Metal4 (ratio 222.39), _180_ (541.06), _181_ (536.14) and 41 more
   OPEN  rtl          155 of 12161 registers' next states differ from the RTL (u_gn_accum.capture_map and more)
   PASS  lock, design, size, placement, structure, bench, grid, equiv, crossings, parasitics, corners, macros, gatesim, power, constrained, exceptions, sdc, ir, routing, lvs, goals

Figures (``report.json``; ``runs/signoff.csv`` was written by this run with ``--record``)::

   setup_slack_func_slow 0.059804    setup_slack_shift_slow 0.867505    setup_slack_mbist_slow 0.059804
   hold_slack_func_fast -0.001993    hold_slack_func_slow 0.08846       hold_slack_func_typ 0.0554
   clock_skew_ns 0.532  clock_slew_ps 360.753  power_mw 97.489  ir_drop_pct 0.4266 (5.119 mV)
   utilisation_pct 62.40  placed_cells 103273  router_violations 0  wire_length_um 6,158,344

Against the seventh try (``eco-first.rst``): setup -1.789 ns at 26 endpoints to +0.060 ns; recovery in ``shift`` -1.839 ns to met; hold -0.0016 to -0.0020 ns at one endpoint; slew misses 85 to 0 and capacitance misses 97 to 9; clock-pin slew 4 pins at 279.8 ps to 2 at 360.8 ps; antenna nets 73 to 44; power 92.55 to 97.49 mW (more buffers, corner-scaled repair); IR 0.40% to 0.43%. ``port_buffers`` is not named in the records of earlier runs; whether it failed there was not checked.

The own checks of that run (``build/signoff/*.log``)::

   clock clk: insertion min 2.437 ns, max 3.014 ns (limit 3.00); skew 0.577 ns (limit 0.60)
   clock ring_clk: insertion min 1.214 ns, max 1.331 ns; skew 0.118 ns
   clock tree: FAIL clk insertion 3.014 ns over 3.00 at u_geometry/select20[41]$_DFF_P_/CLK
   em: PASS worst segment 0.870 (VSS Metal1), via 0.302 (VDD TopVia1)
   clock trunks: FAIL 3 trunks without clock_double, 192 trunk segments under double width
   check_floorplan: 4 failed
   scan-shift: PASS 8 chains (44 macro enables watched over 1932 shifts, 0 found not low)
   xcheck: PASS rtl and netlist (6 control outputs known for 1200 cycles after reset)

The clock tree check also printed 638 lines ``[WARNING STA-0101] object 'NULL' not found``; by reading ``scripts/check_clock_tree.tcl``, they come from its pass over unannotated drivers, where a driver with no net (an open output) gives ``NULL`` to ``get_pins -of_objects``; the driver is then skipped, as intended. Which 638 drivers those are was not listed. The trunk check lists two antenna diodes from the global-route repair as loads on clock nets.

``check_floorplan`` failed on its chain check only::

   FAIL chain 0: 1676 flops on clk from scan_in to scan_out (516 on another clock)
   FAIL chain 1: 1676 flops on clk from scan_in to scan_out (85 on another clock)
   FAIL chain 2: 1676 flops on clk from scan_in to scan_out (95 on another clock)
   FAIL chain 3: 1676 flops on clk from scan_in to scan_out (49 on another clock)

Its ``clock_root`` walked back from each clock pin through at most 20 cells. Here ``clk`` reaches some registers through more: in the probe above, the launch clock passes 17 cells from the port to its register (``delaybuf_*`` cells of the tree builder's balancing among them), and gates with up to four ``skew_*`` buffers ahead of them add more. The seventh try's tree, built on nominal wire estimates, had fewer. With the limit at 64, ``make check-outline`` on the same ``final.odb`` reports ``0 failed`` (run by hand after ``make signoff``, at the commit that raised it). The project's failure was in its check, not in the chains; the scan-shift simulation had passed through all eight chains in the same run.

DRC of the same GDS
===================

``signoff run signoff/rsm.toml -j 3 --only drc --out build/signoff/drc``, started once ``make signoff`` had streamed the GDS, beside the rest of that run::

   PASS  drc          3 of 3 items passed, 3742 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL rsm (not signed off): 1 passed

The main and extra rule decks found no marker on the GDS of ``final.odb``.

Coverage and mutants
====================

``signoff run signoff/rsm.toml -j 12 --only coverage,mutants --out build/signoff/cov`` at ``2b39a54`` (RTL and bench as at the RTL freeze)::

   PASS  coverage     9 of 9 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 265 s
           note: survivor 7 (all): rtl/rsm_sequencer.sv:261: bit 3 of the value after 'if (!geo_start && !geo_busy) begin' inverted, in the logic of u_sequencer.drain
           note: survivor 26 (all): rtl/rsm_mbist_log.sv:116: u_mbist_log.stage_second[5] stuck at 1
           note: survivor 90 (control): rtl/rsm_bank_update.sv:99: g_bank[5].u_update.access_valid is never reset
           note: survivor 110 (control): rtl/rsm_reset_sync.sv:26: u_core_reset.hold_q stuck at 0 in 'stage2 | hold_q'

So every check of ``signoff run`` has run on this ``final.odb``, its GDS and the frozen RTL, in three runs rather than one.

Open after this run
===================

- one hold endpoint at -0.002 ns and 9 capacitance pins (hold buffers) after the ECO's full reroute, with no repair after it;
- port buffers (166 ports): a ``buffer_ports`` step before the electrical repair of placement. A probe of ``place.tcl`` with ``buffer_ports -inputs -outputs`` ahead of ``repair_design``, on this session's ``scan.odb`` in a scratch folder, inserted 289 input and 150 output buffers (``sg13g2_buf_1``), and its setup repair still ended at +0.019 ns (147 endpoints, 10 cells upsized). Whether the later setup repairs take those buffers out again (their move list starts with ``UnbufferMove``) was not tried;
- 44 antenna nets, with the ECO's antenna round off;
- clock insertion 3.014 ns (14 ps over), 2 clock pins at 361 ps of slew at typical, 3 trunk nets and 192 segments without the double-width rule;
- ``rtl`` register naming (``capture_map``);
- a whole ``make signoff`` with drc, coverage and mutants in one sign-off run.
