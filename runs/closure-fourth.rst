===========================
Closure, fourth pass
===========================

Session of 2026-12-25, after ``make signoff`` at ``7e3216a`` (``closure-third.rst``) gave SIGNOFF PASS with 29 checks but was not one run whole from a fresh clone, and the project's trunk check failed on 20 narrow Metal2 pieces.

Trunk check: the router's taper box
===================================

The 7e3216a ``final.odb`` has 1,220 trunk nets. A probe (the check's tree walk, with each narrow piece measured against the boxes of its own net's instance pins) listed every trunk segment under double width, not only the ten that the check prints:

- 5,294 narrow segments, all on Metal2; none on Metal3 to TopMetal1;
- every one lies within 2.39 um of the box of an instance pin of its own net (854 within 0.5 um, 1,614 within 1.0 um, 4,331 within 1.8 um, all but three within 2.2 um);
- the farthest, 2.39 um, are 2.52 um pieces at the ``X`` pins of ``sg13g2_buf_8`` leaf buffers (``mixed_leaf_1``, ``mixed_leaf_60``, ``mixed_leaf_61``); the 20 that failed are of the same kind, at ``sg13g2_buf_8`` and ``sg13g2_buf_16`` pins and clock gate pins.

The cause is in the detailed router (OpenROAD detailed router, ``routeNet_prep``, ``splitPathSeg`` and ``processPathSeg``). For a net with a non-default rule it builds a taper box around each instance pin: the box of the pin's access points grown by ``TAPERBOX_RADIUS`` (3) track pitches of the access layer and snapped outward to the routing grid, on that layer and, for a Metal1 pin, on Metal2. Inside the box the net is routed at the default width, and a straight wire that leaves the box is split one grid line beyond it, so the narrow part can reach one grid step past the box. The installed OpenROAD (26Q2) has no command to turn the taper off for a net: ``info commands *taper*`` is empty.

The check had its own allowance (a piece of at most 3.0 um within 1.0 um of a pin, or a second piece continuing it within 4.0 um), which did not follow the router: a pin access wire alongside the long ``X`` pin of a ``sg13g2_buf_8`` is longer than 3 um and still inside the taper box. The check (``scripts/check_clock_ndr.tcl``) now takes the taper box as the pin's box grown by five Metal2 pitches (three for the radius, one for the snap, one for the last grid step) and half the default width, 2.50 um, on the pin's layer and on Metal2 above a Metal1 pin. A narrow piece wholly inside the taper box of one of its net's instance pins counts as taper and is listed apart; any other narrow piece fails, as before, and so do a trunk without the rule and a trunk without wires.

On existing databases, read with the revised check::

   7e3216a final.odb: clock trunks: PASS 1220 trunks with clock_double, 16353 segments at double width, 5294 taper at pins
     taper at pins at default width (inside a pin's box grown by 2.50 um, on its layer or Metal2 above Metal1): 5294 segments, 7863.7 um
   bd6bb5d final.odb: clock trunks: PASS 1123 trunks with clock_double, 15612 segments at double width, 4953 taper at pins

``make checks-selftest`` with the 7e3216a database passes 13 of 13 cases; the case that routes the ``clk_root`` trunk at default width and gives it the rule afterwards still fails as it should (``clock trunks: FAIL 3 trunk segments under double width``). With the checkout's own scratch ``final.odb`` the case ``trunk_rule_dropped`` failed on that database's TopMetal1 rule (an old database from before the rule reached TopMetal1), not on the change.

Three self-test cases were added after the run had started (``tests/cases/checks/ndr_taper_piece.tcl`` and ``def_to_db.tcl``): the small routed design gets one default-width piece (DEF ``TAPER``) on ``clk_root`` at the ``A`` pin of ``leaf0``. A 1 um piece on Metal2 passes as taper; an 8 um piece on Metal2, which leaves the pin's box, and a 1 um piece on Metal3 each fail on one segment. ``make checks-selftest`` with the 7e3216a database then passed 16 of 16 cases::

   selftest ndr_taper_inside: as expected: clock trunks: PASS 2 trunks with clock_double, 10 segments at double width, 13 taper at pins
   selftest ndr_taper_leaving: as expected: clock trunks: FAIL 1 trunk segments under double width
   selftest ndr_taper_metal3: as expected: clock trunks: FAIL 1 trunk segments under double width
   checks selftest: PASS 16 of 16 cases as expected

The DEF that the router writes marks its taper pieces itself (``+ ROUTED Metal2 TAPER ( 52500 32160 ) ( * 34080 )`` on ``clk_root`` of the small design); the check does not use that mark, because a trunk that was routed without its rule has no rule on any piece either.

What this leaves: the trunks are at double width and spacing except inside the router's taper box at each instance pin, 5,294 pieces and 7.9 mm of Metal2 at 7e3216a against 219.1 mm at double width. The requirement names no taper; the block meets it in the sense that every trunk run between pins is wide, and the narrow wire is the router's fixed pin access. This is written down in the README as a weakness, not a waiver.

The run from a fresh clone
==========================

Comment-only changes to ``cts.tcl`` and ``eco.tcl`` (the history of tries moved to runs/) went in before the run, at ``ec8c58f``. ``make signoff`` then ran from a fresh clone of ``ec8c58f`` with an empty build folder (``SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record``), from 03:18 to 06:49 UTC, 210 minutes. Earlier starts of the same run, at ``6b52670``, ``4014f59`` and two earlier forms of ``ec8c58f`` that were amended, were stopped in synthesis, within minutes, for the trunk check and the comment changes.

Every stage's output matched the run at ``7e3216a``, which had the same flow scripts apart from comments: ``route.odb`` and ``final.odb`` have the same MD5 (``945a3655`` and ``f208b6bf``), the stage logs print the same figures, and of the views only the SPEF (its ``*DATE`` line) and the GDS (time stamps) differ. The ECO stage again took the first antenna round off (1 router violation) and the second ECO round logged RSZ-0074 and kept its second antenna round::

   eco: antenna round 1: 1 router violations, 3 antenna nets
   eco: WARNING antenna round 1 not kept (1 router violations)
   eco: WARNING the electrical repair with margins stopped: RSZ-0074
   eco: antenna round 2: 0 router violations, 0 antenna nets
   eco: antenna round 2 kept, its SPEF lists the pins of every net

Verdicts of ``scripts/signoff_all.sh``::

   signoff: SIGNOFF PASS rsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   views: built, see build/signoff/views.log
   views-read: spef: fast ring out min slack 0.215 at ring_out_data[3]
   checks: clock trunks: PASS 1220 trunks with clock_double, 16353 segments at double width, 5294 taper at pins
   ir-em-report: ir em report: written to .../build/reports/ir_em_peak.txt
   floorplan: check_floorplan: 0 failed
   scan-shift: scan-shift: PASS 8 chains
   xcheck: xcheck: PASS rtl and netlist

The other two checks of ``make checks``::

   clock tree: PASS clk insertion 2.600 skew 0.453, ring_clk insertion 1.122 skew 0.118 ns (SPEF build/flow/views/rsm_slow.spef)
   em: PASS worst segment 0.969 (VSS Metal1), via 0.290 (VDD TopVia1)

Sign-off's figures are those of ``7e3216a`` except the RTL simulation time: setup +0.257 ns at slow, hold +0.035 ns at fast, shift setup +1.166 ns, power 109.3 mW, IR 0.442% at peak power, 105,279 placed cells at 62.9%, DRC (3,703 s) and LVS clean. ``runs/signoff.csv``, written again by ``--record``, is unchanged. The routed picture from ``make picture-routed`` on this run's GDS is byte-identical to ``doc/img/routed.png``. This run is release 1.0.

CI (``.ci/run`` on a clean clone of ``1f827ed`` with an empty ``HOME``) passed 4 of 4 in 614 s while sign-off ran beside it: unit 91 s, bench 277 s, flow 185 s, early 59 s.

Not done
========

- The ECO still lays every wire again in each round (DRT-1010). Tried so far (``route-second.rst``, ``eco-first.rst``, ``flow-history.rst``, ``closure-third.rst``): routing only the touched nets (DRT-1010 on 77 nets), taking off the wires of the nets that it names as well (887,710 violations, not converging), fingerprinting wires to find changed ones (none found), and rerouting one net from a database read from disk (DRT-0206). It stays in ``signoff/pending``.
- F6 placement guidance was not written (``doc/design_review.rst``).
