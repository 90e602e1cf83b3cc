===========================================
Release 1.1 ECO: placement and the partial route
===========================================

This record covers the ECO's placement and routing stages (``eco/scripts/place.tcl`` and ``route.tcl``) on the patched database of ``eco1-patch.rst``, in this machine's scratch folder, with 8 threads. It settles the question that release 1.0 left in ``signoff/pending``: whether the detailed router can continue from its own wires read back from disk.

Placement
=========

The fill cells are taken out, every start cell is set ``LOCKED``, and ``detailed_placement`` places the 756 new cells. Only nets that reach a new cell may then be buffered (the others are do-not-touch), ``repair_design`` runs with ``sg13g2_buf_1`` and the delay cells barred, and ``repair_timing -setup`` runs with the start cells do-not-touch. No start cell was resized, so none moved. The fill goes back in, and ``eco/scripts/changed_nets.py`` lists every net that is new or whose pins, or the cells or places of its pins, differ from 1.0's ``final.odb``.

Route, first try
================

``route.tcl`` reads the placed database, runs ``global_route -start_incremental``, takes the wires off the listed nets (852 of the 1,751 listed had wires), runs ``global_route -end_incremental`` and then ``detailed_route`` with 1.0's options. No parasitics are extracted in this session. The router read the 103,873 wires that stayed without an error: no DRT-1010 and no DRT-0206. Its passes::

   [INFO DRT-0199]   Number of violations = 15401.
   [INFO DRT-0199]   Number of violations = 7530.
   [INFO DRT-0199]   Number of violations = 6606.

The third pass was at 5,775 violations when the run was stopped, 47 minutes in, with 1.0's routed database stages running beside it. The report of the second pass put 2,883 of the 6,606 violations in one box of 150 x 100 um around the backscatter table (x = 200 to 350 um, y = 550 to 650 um). There the start's cells fill 10,910 um2 of the 15,000, and the patch had put 291 new cells (2,983 um2) at the mean place of their neighbours, so the box was 93% full.

**Fix.** The patch now gives each new cell the nearest 20 um bin whose start cells and earlier new cells fill less than 60% of it (``--density``). 648 of the 756 cells moved; the box then held 44 new cells (428 um2). Timing into ``rdata`` stayed at +0.36 ns at placement.

Route, second try
=================

The same stage on the spread placement, 1,772 nets listed (920 new, 852 with changed pins; 195 nets of the start are gone with the removed cells)::

   [INFO DRT-0199]   Number of violations = 13298.
   [INFO DRT-0199]   Number of violations = 4319.
   [INFO DRT-0199]   Number of violations = 3997.
   [INFO DRT-0199]   Number of violations = 637.
   [INFO DRT-0199]   Number of violations = 309.
   [INFO DRT-0199]   Number of violations = 184.

The box held 400 violations after the second pass, against 2,883 in the first try. Of the 3,997 violations after the second pass, 3,069 lay on nets that the ECO did not touch, and 2,873 of those were 20 um or more from any new cell. They are Metal2 to Metal5 spacing violations on clock nets with the double-width rule (1,968) and on the nets beside them, in the same numbers in both tries, so they come from reading back the routed wires of nets with a non-default rule, not from the change. The router cleared most of them in its passes 3 and 4 (counted from 0), where it rips up and reroutes the nets around each marker as it does in a first route: after pass 4, 36 violations lay on untouched nets.

The clock port nets
===================

The second try's database could not be timed: its extraction gave ``ring_clk`` a ``*D_NET`` with an empty ``*CONN`` section, which OpenSTA refuses::

   [ERROR STA-1670] /work/main/build/eco1/flow/eco1_route.spef.slow line 552496, syntax error

Decoded, the wires of ``clk`` and ``ring_clk`` began in 1.0's ``final.odb`` with a Metal2 segment from the port pin to the first turn (``(2218560, 420, 0)`` to ``(2218560, 1260, 200)`` for ``ring_clk``); in the ECO's database that path kept only its first point, so the stub to the port pin was gone. The router had rerouted both nets while it cleared the trunk markers above. The three other port nets that it rerouted (``pose_data[27]``, ``start_data[14]``, ``start_data[99]``), which have no non-default rule, kept their stubs. This is the fault that 1.0's records met when a router in a session of its own rerouted the port nets (``route-fourth.rst``). ``route.tcl`` now takes the wires of the port nets that carry the double-width rule off before the route, so that the router lays them anew, as it does in a first route.

A rule taken off for the route (probe)
======================================

A probe routed the 140 nets of a hold repair on that database with the double-width rule taken off every trunk for the session and put back before writing. The read-back markers did not go away: the passes gave 1,194, 1,095 and 1,094 violations, and after the second pass 790 of them were minimum-area markers on nets that the repair had not changed, 594 of those on clock nets. The second route (``route.tcl`` again, on the repaired database) therefore keeps the rule, and routes the clock port nets anew like the first.

The release run
===============

``git clone`` of ``6a536cd`` into a new folder with ``build`` linked to an empty folder, then ``make final`` from 10:52 UTC: 1.0's stages, 3 h 5 min beside the development runs of this record. Its ``final.odb`` and ``route.odb`` have the MD5 of release 1.0 (``f208b6bf0e5d40161fe734bc20658674`` and ``945a3655ef4f9145be362d2fc54f623d``). The clone was then moved forward to the ECO's commits, which change no input of 1.0's stages, and ``SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record make eco1-signoff`` ran in it; every 1.0 stage printed ``inputs unchanged``. The ECO stages up to placement repeated the development run exactly (``eco1_place.odb`` with the same MD5, ``65836e0f``, and the same 1,772 nets). The first ECO route was stopped after a few minutes to take in the clock port nets' fix above (``43d83b4``) and started again at 14:03 UTC.

The route of the 1,772 nets, with ``clk`` and ``ring_clk`` laid anew (8 threads, alone on the machine for most of it)::

   eco_route: 1772 changed nets, wires of 852 taken off
   eco_route: wires of the clock port nets taken off: clk ring_clk
   eco_route: 103871 nets keep their wires
   violations after each pass: 13318 4326 3989 718 235 202 185 170 160 159 98 98 44 44 20
   [INFO DRT-0267] cpu time = 05:08:03, elapsed time = 01:19:07
   eco_route: 20 router violations and 11 antenna nets after the route

So the partial route took longer than the first full route of 1.0's stages in the same clone (``drt``, 2,196 s at 14 threads beside the development runs). Its late passes ran on one thread: each left a few workers in one box of 60 x 60 um in the core of the backscatter table (x = 200 to 260 um, y = 560 to 620 um) for minutes. All 98 markers after pass 10 lay there, between table entry nets (each of which now also feeds the read-back multiplexer), the table's clock gate outputs and the geometry unit's clock trunk.

The round after the route, in the same session, first put in 13 diodes for the 11 antenna nets and then gave the router 30 more passes; they went 317, 70, 64, 40, 40, 38, 38, 38, 38, 27, 27, 27, 27 over 13 passes and about an hour, in the same box. The run was still in that round when the session stopped, so the hold repair, the second route, the final extraction, the views, sign-off and the own checks did not run on an ECO database, and the ``rip the nets at the markers`` step of the later rounds was never reached.

A full reroute (probe)
======================

Release 1.0's ECO stage lays every wire again and ended clean (``closure-fourth.rst``). A probe started the same on the release run's ``eco1_place.odb``: all 104,725 routed nets' wires off, the guides of an incremental global route, 14 passes at 12 threads. Its first two passes ended at 46,726 and 13,538 violations (1.0's full reroute: 39,986 and 12,279), beside the release run and CI; it was still routing when the session stopped.

Route, third attempt
====================

The knot was read first (``eco1-knot.rst``): its markers sat on pins of start cells under two double-width clock wires that the router had moved, and on VDD via stacks, where long new branches from the entry flops to the first multiplexer level cross the box. One new cell sat inside the box. The third attempt (``3fbe1e7``) put in the fixes that this justified:

- ``place.tcl`` keeps the new cells out of the box x = 195 to 265 um, y = 555 to 625 um (``ECO1_KEEPOUT``), with a placement blockage that holds only while the placer legalizes. Four new cells were inside it before legalization and none after.
- The rounds after the route take the wires off the nets at the markers and every net with a pin inside the markers' box from the first round on, with new guides, and stop when a round ends with no fewer markers than the one before. Each round has 10 passes.

It ran in a fresh clone at ``3fbe1e7`` whose ``build`` held only the results of 1.0's stages from the fresh clone of release 1.0 (``ec8c58f``). ``final.odb`` and ``route.odb`` there have the release MD5, and every 1.0 stage printed ``inputs unchanged``. The route ran at 7 threads, beside the full reroute below::

   eco_route: 1772 changed nets, wires of 852 taken off
   eco_route: wires of the clock port nets taken off: clk ring_clk
   eco_route: 103871 nets keep their wires
   violations after each pass: 13713 4276 3992 744 257 194 193 149 93 93 12 1 1 0
   eco_route: 0 router violations and 5 antenna nets after the route
   [INFO GRT-0015] Inserted 7 diodes.
   violations after each pass of round 1: 124 22 9 3 3 0
   eco_route: round 1: 0 router violations, 0 antenna nets

The detailed route took 48 min and the stage 65 min (3,881 s). Sign-off later showed that this route, like every partial route before it, had left the patch's 920 new nets without a wire (below), so "no marker" covers only the nets that it routed. The markers still gathered in the box (280 of 3,992 after pass 2, then 238, 188, 93 and 12, all of them in the box from pass 8 on), but this time they were gone after pass 13. The second release run had 98, 44 and 20 there after passes 10, 12 and 14. The round only had to place the diodes, so the rip-up around the markers was not used. Two things differ from the second release run, the keep-out (four new cells moved) and the thread count (7 against 8), and this run cannot tell which of them untied the knot.

The full reroute beside it
==========================

``make eco1-reroute`` laid every wire again on the same placement, also at 7 threads::

   eco_route: full reroute, wires of all 104725 routed nets taken off
   violations after each pass: 46279 13648 11923 1009 392 246 147 145 133 132 131 57 57 9
   eco_route: 9 router violations and 27 antenna nets after the route
   [INFO GRT-0015] Inserted 37 diodes.
   eco_route: round 1 takes the wires of 86 nets around the markers off
   violations after each pass of round 1: 1861 383 244 168 164 101 101 97

Its first passes followed 1.0's full reroute (39,986 and 12,279), but its 9 markers after 14 passes (77 min) lay in the same knot (x = 213 to 241 um, y = 597 to 607 um), and its round was at 97 markers after 8 of 10 passes when it was stopped, once the partial route had ended clean. Laying every wire again therefore does not avoid the knot, which comes with the new branches rather than with the read-back wires. This reroute also left the 920 new nets of the patch without a wire (see below). The fallback stays in ``eco1.mk`` as ``make eco1-reroute``, off the release's path.

The second route
================

On the third attempt's database, extraction in a session of its own gave setup +0.155 ns and hold -0.015 ns, and the hold repair added 74 buffers (73 endpoints). Three second routes followed, the first two on a development copy of that database at 7 and 8 threads.

**First try.** ``route.tcl`` took the wires off the 146 nets that the repair had changed and started routing with the other wires read back from disk. After three passes (2,359, 2,234 and 2,241 markers) it stopped::

   Error: clknet_1_1_0_clk_regs 9 pin not visited #guides = 67
   Error: clknet_0_u_geometry\/g_table\[12\].u_gate.gclk 1 pin not visited #guides = 23
   [ERROR DRT-0206] checkConnectivity error.

All 316 nets that it named are clock nets with the double-width rule whose wire the first route had laid. The router reads back 1.0's trunks, and the first route's other wires, but not the trunks that it laid itself in an earlier session.

**Second try.** The wires came off every net that is new, whose pins changed, or whose wire is not 1.0's (``eco/scripts/rerouted_nets.py``): 3,999 nets (994 new, 926 with changed pins, 2,079 with a wire that the first route laid), so that only 1.0's wires were read back. That is the first route again with the hold buffers in, and it knotted again in the table core::

   violations after each pass: 19399 2147 1425 525 337 269 254 214 208 191 180 179 178 131

190 of the 254 markers after pass 6 lay in the knot box. The run was stopped after pass 13, before its rounds.

**Third try** (``79e2ef8``, in the release run's folder). The wires came off the 146 nets that the repair changed and off every double-width net whose wire is not 1.0's (1,147 trunks), 1,293 nets in all. The first route's other wires, the branches through the knot among them, were read back and kept. At 14 threads::

   eco_route: 1293 changed nets, wires of 1219 taken off
   violations after each pass: 8039 999 682 117 77 70 70 23 23 0
   eco_route: 0 router violations and 1 antenna nets after the route
   violations after each pass of round 1: 50 10 4 0
   eco_route: round 1: 0 router violations, 0 antenna nets

The stage took 2,798 s, and the final extraction gave setup +0.231 ns and hold +0.048 ns in the flow mode. The goal on ``nets_rerouted`` is 8,000, twice the 3,999 nets that the two routes lay again together.

Nets that no route laid
=======================

Sign-off on that database (``79e2ef8``) failed ``parasitics`` at every corner::

   fail slow_1p08V_125C: 995 of 105719 loaded nets have no or partial parasitics (unrouted or open?):
     g_bank\[2\].u_update/net23729, g_lane\[0\].u_lane/net23730, g_bank\[2\].u_sram/net23731, ...

``eco1_route.odb`` had 920 nets of two pins or more without a wire, all of them new nets of the patch, and ``final.odb`` had 994 (those, the 74 hold-buffer nets and a diode net). ``global_route -start_incremental`` and ``-end_incremental`` plan only the nets that change inside the window, such as those whose wires are taken off there. A net that an earlier session made has no wire and no guide, so it is not planned, and the detailed router then skips it without a message. Taking a pin off and putting it back inside the window, or creating and destroying an empty wire there, gave those nets no guide either (probe on ``eco1_place.odb``). A full ``global_route`` before the window gave all 920 a guide. ``route.tcl`` now runs one (about 20 s), and the stage fails if a net of two pins or more is left without a wire (``1eeb41e``).

This holds for every ECO route of the records above, the second release run's included: their markers and pass counts are those of the changed nets, without the new nets of the multiplexer, which lie mostly outside the knot box. The run was stopped during sign-off. Up to then ``lock``, ``design``, ``size``, ``structure``, ``placement``, ``antenna``, ``bench``, ``grid``, ``electrical``, ``corners``, ``crossings``, ``slack``, ``frozen``, ``coverage``, ``equiv``, ``macros`` and ``gatesim`` had passed, on a database in which the new nets had no parasitics.

What this leaves
================

- The router continues from 1.0's wires read back from disk, but it does not continue from its own wires of an earlier ECO session. Each ECO route first pays for the taper markers of the trunks.
- The knot at the trunk root of the geometry unit comes with the read-back multiplexer's long branches, in the partial route and in the full reroute alike. The third attempt ended without markers, but which of its two changes did it is not known, and it did not route the 920 new nets.
- The release run at ``1eeb41e`` (every ECO stage from empty in a fresh clone, with 1.0's stage results) started at 21:00 UTC. Its first route, now with the 920 new nets, went 21,767, 8,468, 7,806, 2,865, 1,824, 1,147, 771, 621, 496, 339, 147 and 115 over passes 0 to 11 at 14 threads (87 min), about twice the markers of the third attempt at each pass. After pass 10, 137 of its 147 markers lay over the table (x = 100 to 500 um, y = 450 to 800 um), 93 of them in the knot box. The session stopped during pass 12, so whether it ends clean, and the hold repair, second route, views, sign-off and own checks, are open.
