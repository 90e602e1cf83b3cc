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

What this leaves
================

- The router continues from wires read back from disk, but each such route first pays for the taper markers of the trunks, and the read-back multiplexer's 512 new branches leave a knot of markers in the core of the table that the late passes do not untie. The partial route took longer than a full one.
- Next tries, in order of cost: take the wires off the nets at the markers from the first round on, rather than after a round of 30 passes; keep the new cells and their wires out of the table's core in placement (the 60% bins still let 44 new cells into the hot box of the first try); or, as the ECO may after three well-founded tries, lay every wire again as 1.0's ECO stage does (the probe above), with the goal on rerouted nets raised to match and the reason written.
