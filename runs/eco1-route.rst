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

A probe routed the 140 nets of a hold repair on that database with the double-width rule taken off every trunk for the session and put back before writing. The read-back markers did not go away: the passes gave 1,194, 1,095 and 1,094 violations, and after the second pass 790 of them were minimum-area markers on nets that the repair had not changed, 594 of those on clock nets. The second route (``route2.tcl``) therefore keeps the rule, and routes the clock port nets anew like the first.
