===========================
Closure, third pass
===========================

Session of 2026-12-24 (evening), after ``make signoff`` at ``bd6bb5d`` (``closure-second.rst``) left four misses: ``structure`` (``ring_out_data[0]``, fixed after that run in ``port_buffers.tcl``), 3 antenna nets, 203.42 ps of clock-pin slew at 2 tile capture pins, and 93 narrow trunk pieces in the project's trunk check. Each change below answers one of them. They were judged together by one ``make signoff`` from a fresh clone with an empty build folder at ``33fcd50``.

Clock-pin slew: flops on a branch net
=====================================

A probe on the release run's ``final.odb`` walked the tree above ``g_tile[0].u_sram/capture``. Its clock pin hangs on ``clknet_5_11_0_clk_regs``, driven by ``clkbuf_5_11_0_clk_regs`` at (666.7, 1,009.3) um in the core band. The same net drives a leaf buffer (``clkbuf_leaf_18_clk_regs``), the tree builder's dummy load and the capture flops of tiles T0 and T2 at (859.2, 1,712.3) and (884.6, 1,617.8) um, 700 um to the north in the tile channel. The net carries no double-width rule, because it drives flops, and the two capture pins at its far end were the two over 150 ps::

   g_tile\[0\].u_sram/capture$_DFF_PN0_ at 859200 1712340 clock net clknet_5_11_0_clk_regs ndr 0
      clkload13 sg13g2_inv_16 A 666720 1020600
      g_tile\[2\].u_sram/capture$_DFF_PN0_ sg13g2_sdfrbpq_1 CLK 884640 1617840
      clkbuf_leaf_18_clk_regs sg13g2_buf_16 A 316800 1617840
      clkbuf_5_11_0_clk_regs sg13g2_buf_16 X 666720 1009260

A second probe counted such nets, which drive both tree cells and clock pins, on the release run's ``cts.odb``: 44, from tile capture flops on level-5 branches to single flops beside leaf buffers. The tree stage (``flow/scripts/cts.tcl``, step "mixed nets") now puts the clock pins of every such net behind a ``sg13g2_buf_8`` of their own, one for each group within 250 um, at the group's centre. A net above a leaf buffer then drives only tree cells and gets the double-width rule. The tree builder's dummy loads (an inverter with no output net) do not count as tree cells.

The stage, run in the checkout's build on the placement with the port-buffer fix::

   mixed nets: 90 branch nets with clock pins, 103 leaf buffers added
   clk sinks 11897, arrival 2.376 to 2.764 ns at the slow corner       (2.288 to 2.714 at bd6bb5d)
   ring_clk sinks 144, arrival 1.085 to 1.182 ns at the slow corner
   clock nets at double width and spacing: 1220                        (1,123 at bd6bb5d)

The stage counts 90 such nets at its point in the script, before the leaf split and the late-branch moves; the probe counted 44 on the finished tree of ``bd6bb5d``, and none on the new ``cts.odb``. The skew estimate fell from 0.426 to 0.388 ns, because the flops that hung high in the tree were the earliest. The next stage (``post_cts``) ended at -0.188 ns in the flow mode, on ``scan_en`` into the clock gates' ``SCE`` pins, which no sign-off mode times (``scan_en`` is held by case analysis in every mode); it had ended at +0.010 ns at ``bd6bb5d``.

Antenna: repeated diode rounds
==============================

The second ECO round's diode round took 18 antenna nets to 3. The ECO now runs up to three rounds in its own session while antenna nets remain, the first with a ratio margin of 10 and the others with 20. A round is kept only if its router ends clean; after the last kept round the session extracts and checks that every SPEF net lists its pins, as before. When a later round fails, the last clean round is kept, and the final stage (``eco_antenna.tcl``) now stops on a SPEF net without pins in its own extraction instead of timing it.

A probe ran the rounds on the release run's ``final.odb`` (read from disk, 8 threads)::

   eco: 3 antenna nets after the reroute
   eco: antenna round 1: 0 router violations, 4 antenna nets
   eco: antenna round 2: 0 router violations, 1 antenna nets

The round's router moves neighbouring wires, so round 1 mended the three nets and broke three others (``tile_din[11]`` at 246.83 on Metal3, ``tile_din[16]``, ``g_bank[0].u_update`` ``net16413``); round 2 mended those. One net stayed at exactly the same figure through both rounds: ``u_gn_accum/net12311``, Metal2 ratio 201.89 at the ``D`` pin of ``u_gn_accum/g_product[4].g_multiply.left[10]``. Its wire, decoded from the probe's database, runs 222 um of Metal2 from the flop's pin north to Metal3, and its four diodes (one from global route, one from each round) stand 4 to 38 um south of the flop, joined to the net through a Metal4 hop::

   Metal2 848.06 448.04 848.26 460.0        (the run from the D pin, on to y = 670)
   Metal4 846.62 417.38 846.82 444.88       (to the diodes at x = 845.76, y = 408 to 442)

A diode joined above Metal2 does not protect the Metal2 run, so every further diode round leaves the ratio as it is. The probe was stopped during its third round.

A second probe on the round-2 database took the four diodes out, took the net's wire off and ran the detailed router again, so that the net would be laid anew. The router read the routed database back from disk with 1,991 violations in its first pass, ended its passes near 1,990 and stopped with ``[ERROR DRT-0206] checkConnectivity error``, the same read-back fault that makes the ECO lay every wire again (``eco-first.rst``). Rerouting one net is therefore possible only inside the ECO's session, after its full reroute, and was not tried there. The pending row stays with this cause.

Trunk check: the router's pin jog
=================================

A probe on the release run's ``final.odb`` decoded three of the 93 narrow pieces. Each is the second piece of the router's jog off a pin's ``Via1``: a 1.64 um piece that touches the via, then a 1.68 to 2.1 um piece at a right angle whose near edge lies 1.04 um from the pin's box, just beyond the check's reach of 1.0 um::

   delaynet_180_clk, pin clkbuf_regs_0_clk/A box 1444.98 999.85 1446.16 1000.18
      Via1_XY  1445.135 999.875
      Metal2   1443.74 999.92 1445.38 1000.12      (touches the via: pin access)
      Metal2   1443.74 998.24 1443.94 1000.12      (1.04 um from the pin box: counted narrow)

The check (``scripts/check_clock_ndr.tcl``) now also takes as pin access a piece of at most 3.0 um that touches a pin-access piece on the same layer, as long as the two together are at most 4.0 um long. On the same database it counts 16 narrow pieces instead of 93: Metal2 pin jogs of 3.0 to 3.8 um and three short pieces (0.26, 0.72 and 1.68 um) away from the pins. These stay listed. ``make checks-selftest`` passes 13 of 13 cases, the narrow trunk among them. Two of its cases (``ndr_tiny_good`` and ``ndr_tiny_narrow``) had failed since the check began to require the rule on TopMetal1, because the small test design created it only up to Metal5; the test design now creates it up to TopMetal1.

Run at 33fcd50, from a fresh clone
==================================

``make signoff`` (``SIGNOFF_JOBS=13``, ``--record``) from a fresh clone with an empty build folder at ``33fcd50``, started at 21:45. The stages::

   cts:     mixed nets: 90 branch nets with clock pins, 103 leaf buffers added
            clk sinks 11897, arrival 2.376 to 2.764 ns at the slow corner (estimate)
   grt:     first route 00:01:23, overflow 0, rule dropped on 1 net (clknet_4_7__leaf_clk) and put back
            286 diodes; after repair on global routes: setup -0.264 ns, hold -0.017 ns (flow mode)
   drt:     0 violations, 1,761 s
   eco:     route.odb extracted: setup -0.149 ns, hold -0.040 ns; repaired to +0.289 and +0.050, full reroute
            29 antenna nets after the reroute
            antenna round 1: 2 router violations after 14 passes, 3 antenna nets; round not kept
   eco2:    eco_route.odb extracted: setup -0.106 ns (u_gn_accum/u_gate_pipe.u_cell_clone_7/SCE), hold +0.044 ns
            repaired to +0.289 and +0.050 (10 hold buffers)
            [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_geometry/_41347_/Y' and
            net 'u_geometry/_09630_' at grid (2458800, 536400): found route to 1 pins, expected 2
            eco2: FAILED

The second round stopped in its electrical repair with margins, which runs after hold repair: hold repair had just buffered the net, and the resizer found its global route reaching only one of its two pins. The first round had passed the same step. Two changes followed at ``3edb13a``: that repair pass, a margin pass only, now logs such a failure and the round goes on, and the antenna rounds give the router 30 passes instead of 14, because a round works only around its new diodes and the first round had ended with 2 violations. Both change ``eco.tcl``, so the ``eco`` stage runs again.

The run was continued in the same clone at ``280be7b`` (``3edb13a`` and this record) with ``make signoff``. The stages from synthesis to detailed routing found their inputs unchanged by content (their stamps are the sha256 of their inputs) and were kept; ``eco`` and every stage after it ran again. The result is therefore not that of one run whole from a fresh clone.

In the continued run the ``eco`` stage repeated the first try's figures up to the reroute (29 antenna nets). Its antenna round, now with 30 passes, ended with 1 violation and was again not kept. The last report (``eco_antenna1_drt_violations.rpt``) has one Metal2 short between a clock net at double width and the ground rail::

   violation type: Short
     srcs: net:u_regfile/g_step\[0\].u_z_gate.gclk net:VSS
     bbox = (1907.3950, 668.9150) - (1907.5950, 669.2050) on Layer Metal2

The router's passes went 4, 2 (eleven times), then 1 (eight times). Extra passes do not clear it; the round's router has to lay that clock net again beside the diodes with the double-width rule restored, and finds no room at the rail.

The second round (``eco2``) of the continued run::

   eco2:    eco_route.odb extracted: setup -0.106 ns (SCE pin, flow mode), hold +0.044 ns
            eco: WARNING the electrical repair with margins stopped: RSZ-0074
            56 nets touched, full reroute, 35 antenna nets after it
            antenna round 1: 0 router violations, 2 antenna nets
            antenna round 2: 0 router violations, 0 antenna nets
            antenna round 2 kept, its SPEF lists the pins of every net
   final:   0 nets over the antenna ratio; setup +0.230 ns, hold +0.041 ns (flow mode, extracted)

The antenna row of ``signoff/pending`` was removed at ``7e3216a`` after the second round reported 0 antenna nets, before the sign-off run read the list (the clone was brought to ``7e3216a`` while the final stage ran; no flow stage reads the list).

Sign-off and own checks at 7e3216a
==================================

``make signoff`` at ``7e3216a`` (``SIGNOFF_JOBS=13``, ``--record``), ``eco`` and every stage after it run again, sign-off from 01:29, ``drc`` the longest at 4,222 s::

   SIGNOFF PASS rsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of its report: setup +0.257 ns (slow, ``func`` and ``mbist``), hold +0.035 ns (fast), ``shift`` setup +1.166 ns, power 109.3 mW, IR 0.442% at peak power, 105,279 placed cells at 62.9%, coverage 99.89% and 99.86%, mutants 100% and 100%. Sign-off ``clocks`` passed 24 of 24 items, so no clock pin is over 150 ps, and ``antenna`` passed.

The own checks, run by hand in the clone beside sign-off on the same databases: ``check-clock-tree`` PASS (``clk`` insertion up to 2.600 ns, skew 0.453 ns; ``ring_clk`` 1.122 ns, 0.118 ns), ``check-em`` PASS (0.969, VSS Metal1; via 0.290), ``check-clock-ndr`` FAIL (20 narrow pieces), ``scan-shift`` PASS (8 chains), ``xcheck`` PASS (RTL and netlist), ``check-outline`` 0 failed. The script's own pass over them, after sign-off, and ``make report-ir-em`` were still running when this record was written, so the IR figure at 1.25 times peak power is not given here.

Not done
--------

- No run whole from a fresh clone with an empty build folder has these fixes; the stages up to detailed routing came from the fresh clone at ``33fcd50`` and were kept by their content stamps.
- The trunk check fails on 20 narrow pieces.
- The ECO still lays every wire again in each round.
