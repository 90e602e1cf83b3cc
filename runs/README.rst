====
Runs
====

Each run that decided something has a record here. The table lists every run of the flow with the stage it reached. Up to placement, timing is at the slow corner in ``func`` with placement-estimated wires and ideal clocks, and hold at the fast corner before the clock tree. From the clock tree on, it is the flow mode at both corners with propagated clocks, on placement or global-route estimates as named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2), utilization
   * - First synthesis (``synth-first.rst``)
     - ``673114c`` and after
     - Synthesis
     -
     -
     -
     -
     -
     - 1,187,062 of logic cells at two lanes, 82,977 cells
   * - First placement (``place-first.rst``)
     - ``ade98f8``
     - Detailed placement, electrical repair only
     - -10.761
     - -1,880.6
     - -0.341
     - not routed
     - not routed
     - 57%, 92,359 placed cells
   * - Second placement (``place-first.rst``, last table)
     - ``385fb9d``
     - Detailed placement with setup repair
     - -0.296
     - -0.4
     - -0.289
     - not routed
     - not routed
     - 2,979,888 with macros, 58%, 95,730 placed cells
   * - First clock tree (``cts-first.rst``), placement density 0.6
     - ``a9302c2`` and scripts after it
     - Clock tree and repair
     - 0.001 after repair
     - 0.0
     - 0.050 after 943 hold buffers
     - global route stopped unconverged after 23 iterations
     - not routed
     - 58%
   * - First global route (``grt-first.rst``), density 0.52, signals to Metal5
     - ``0ef48e6`` scripts, before the layer change
     - Global route, stopped
     - 0.005 after the tree
     -
     - 0.050
     - 1,847 after 3 iterations (run D)
     - not routed
     - 61%
   * - Global route with signals to TopMetal1 (``grt-first.rst``, run G settings)
     - ``0ef48e6`` and after
     - Global route, repair and antennas
     - -0.159 after the antenna diodes (0.002 before)
     - -3.2
     - -0.175 after the diodes
     - 0
     - not routed
     - 61.2%, fillers aside
   * - Second detailed route (``drt-first.rst``), Metal2 and Metal3 at 0.5 and 0.35
     - ``1202618``
     - Detailed route, 14 iterations; sign-off in parts (``signoff-first.rst``)
     - -1.50 (sign-off, slow, extracted)
     - 51.5 over 99 endpoints
     - -0.064 (sign-off, fast)
     - 0
     - 840 router violations
     - 61.2%, fillers aside
   * - Third route (``route-second.rst``): narrow trunk via stacks, denser Metal5 straps, leaf placement; sign-off in one run (``signoff-second.rst``)
     - ``0162dfc``
     - Detailed route, 14 iterations in 55 min; ECO stage stopped (DRT-1010)
     - -1.339 (sign-off, slow, extracted)
     - 59.9 over 134 endpoints
     - -0.064 (sign-off, fast)
     - 0
     - 3 router violations, 2 Metal5 shorts in sign-off
     - 61.2%, fillers aside
   * - ECO, sixth try (``eco-first.rst``): clock trim and leaf fixes, repair, full detailed route
     - ``31fd92b`` with ``d46ed0f``
     - ``final.odb``, router 0 violations; written after extraction, so without the router's patches
     - -0.364 (sign-off, slow, extracted)
     - 2.3 over 19 endpoints
     - -0.031 (sign-off, fast)
     - 0
     - 19,320 minimum-area misses in sign-off's routing check (patches lost); LVS clean
     - not measured
   * - ECO, seventh try (``eco-first.rst``): patches kept, smallest buffers barred from repair; sign-off without drc
     - ``9fc5a96``
     - ``final.odb``, router 0 violations in 38 min
     - -1.789 (sign-off, slow, extracted); recovery in ``shift`` -1.839
     - 10.3 over 26 endpoints
     - -0.002 (sign-off, fast)
     - 0
     - routing check and LVS clean; DRC not run
     - outline check passed
   * - Fourth route (``route-fourth.rst``): wires estimated at each corner, margins in electrical repair; rebuilt from an empty build folder
     - ``cff7ebf`` to ``23bd9e2``
     - Detailed route, 7 passes in 25 min
     - +0.114 (ECO's extraction of ``route.odb``, slow scaling)
     - 0.0
     - -0.074 (same)
     - 0
     - 0 router violations
     - 62.4%, fillers aside
   * - ECO, eighth try (``route-fourth.rst``): delay cells taken as fan-out buffers; antenna round
     - ``23bd9e2``
     - ``final.odb`` not kept: the antenna round broke the clock ports' extraction, and without it setup was -4.195 (own timing)
     - -4.195 (own timing, flow mode)
     - -12,763
     - 0.015 (own timing)
     - 0
     - 1 router violation after the ECO route, 0 after the antenna round
     - not measured
   * - ECO, ninth try (``route-fourth.rst``): ``make signoff`` from the new checkout; sign-off without drc, coverage and mutants
     - ``0c8ff5c``
     - ``final.odb``, router 0 violations
     - +0.060 (sign-off, slow, every mode); recovery met
     - 0.0
     - -0.002 (sign-off, fast, 1 endpoint)
     - 0
     - routing check and LVS clean; DRC clean in a run of its own on the same GDS
     - 62.4%; outline check passed with the deeper clock trace
   * - ECO, tenth try (``eco-tenth.rst``): port buffers, hold margin 0.05 ns, long-wire clock buffers kept, antenna round in the ECO's session; whole ``make signoff``
     - ``ee3e1de``
     - ``final.odb``, router 0 violations, 0 antenna nets; sign-off with every check: SIGNOFF FAIL, 24 passed
     - +0.054 (sign-off, slow, every mode); recovery met
     - 0.0
     - -0.0006 (sign-off, fast, 1 endpoint)
     - 0
     - routing, LVS and DRC clean in the same sign-off run
     - 62.5%; outline check passed
   * - ECO, eleventh try (``eco-tenth.rst``): hold delay cells held from the electrical repairs; whole ``make signoff`` on a probe's ECO database
     - ``a6402cd``
     - ``final.odb``, router 0 violations, 0 antenna nets; sign-off with every check: SIGNOFF FAIL, 25 passed (slack only for its stale hold row)
     - +0.045 (sign-off, slow, every mode); recovery met
     - 0.0
     - +0.006 (sign-off, fast)
     - 0
     - routing and LVS clean; DRC clean in the same sign-off run
     - 62.5%; outline check passed
   * - Pose refinement (``pose-refinement.rst``): post split over two Doppler bins, odd Doppler rows in the next bank pair; RTL, model and bench only
     - ``8241836``
     - Not run through the flow. ``signoff run --only design,bench`` and coverage pass, iteration 17,648 cycles as before
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - RTL naming for the netlist comparison (``rtl-naming.rst``): packed ``capture_map`` and ``issue_pick``, constant sum bits not registered
     - ``8acb261``
     - Synthesis and floorplan; ``rtl`` check passes (it failed with 155 registers before)
     - not timed
     -
     -
     - not routed
     - not routed
     - 75,165 logic cells (74,922 before), 11,876 flops
   * - Surviving mutants answered (``mutants-survivors.rst``): ``signoff run --only design,bench,mutants``
     - this record's commit
     - RTL bench and mutants, no flow stage
     -
     -
     -
     -
     -
     - mutants 30 of 30 and 20 of 20 control caught, no survivor
   * - Closure, first pass (``closure-first.rst``): merged RTL, frozen outline, port buffers at placement, gate cloning, ECO in two rounds
     - ``3b39874``
     - ``make signoff`` whole: SIGNOFF FAIL, 25 passed
     - -0.188
     - -0.188
     - +0.024
     - 0 (19 clock nets lost the double-width rule)
     - 0
     - 1,774,866 um2 of cells, 62.8%, 105,356 placed cells
   * - Flow history (``flow-history.rst``): tries recounted in the flow scripts' comments, moved out of the code
     - this record's commit
     - No flow stage, comments only
     -
     -
     -
     -
     -
     -
   * - Crossbar row parity (``rtl-xbar-parity.rst``): the constant row parity bit rebuilt from the slot
     - ``dc6b8f6``
     - Synthesis and floorplan, ``rtl`` check only
     -
     -
     -
     -
     -
     - ``rtl`` passes on the synthesized netlist
   * - Closure, second pass (``closure-second.rst``): ECO setup margin, long-net buffering, clock rule put back, clocks on TopMetal1, VSS tie strap, no channel region adjustment
     - ``bd6bb5d``
     - ``make signoff`` whole from a fresh clone: SIGNOFF FAIL, 24 passed
     - +0.226
     - 0.000
     - +0.019
     - 0 (rule dropped on 1 net and put back)
     - 0
     - 1,778,923 um2 of cells, 62.9%, 105,211 placed cells
   * - Closure, third pass (``closure-third.rst``): flops on branch nets behind leaf buffers, repeated ECO antenna rounds, trunk pin jogs
     - ``33fcd50``
     - ``make signoff`` from a fresh clone: stopped in the second ECO round (RSZ-0074)
     - +0.289 (first ECO round, flow mode)
     -
     - +0.050
     - 0 (rule dropped on 1 net and put back)
     - 0 after detailed routing
     -
   * - Closure, third pass, continued (``closure-third.rst``): RSZ-0074 logged in the ECO's margin repair, antenna rounds with 30 router passes
     - ``7e3216a``
     - ``make signoff`` in the clone of the ``33fcd50`` run, ``eco`` on: SIGNOFF PASS, 29 passed
     - +0.257
     - 0.000
     - +0.035
     - 0 (rule dropped on 1 net and put back)
     - 0
     - 62.9%, 105,279 placed cells
   * - Closure, fourth pass and release 1.0 (``closure-fourth.rst``): trunk check follows the router's taper box; style pass on the flow scripts
     - ``ec8c58f``
     - ``make signoff`` whole from a fresh clone: SIGNOFF PASS, 29 passed; every own check passed
     - +0.257
     - 0.000
     - +0.035
     - 0 (rule dropped on 1 net and put back)
     - 0
     - 1,780,612 um2 of cells, 62.9%, 105,279 placed cells
   * - Release 1.1 ECO, development route, first try (``eco1-route.rst``): new cells at the mean place of their neighbours
     - ``29bdd22`` scripts before the spreading
     - Partial route of 1,751 nets, stopped in its third pass
     - -0.782 at placement (a start path); read-back +0.36
     -
     - -0.065 at placement
     - not printed by the incremental global route
     - 15,401, 7,530, 6,606 after the first three passes; 2,883 in one box of 150 x 100 um
     - 756 cells added, 195 removed
   * - Release 1.1 ECO, development route, second try (``eco1-route.rst``): new cells spread below 60% of a 20 um bin
     - ``29bdd22``
     - Partial route of 1,772 nets: 5 router markers and 11 antenna nets, then an antenna round stopped at 10; clock port stubs lost
     - +0.155 (extracted, clock port nets unannotated)
     - 0.000
     - -0.015 (70 scan-path endpoints)
     - not printed by the incremental global route
     - 5 after 14 passes
     - 920 cells added, 195 removed, 0 start cells moved; sign-off ``equiv``, ``rtl``, ``frozen`` and goals passed
   * - Release 1.1 run from a fresh clone (``eco1-route.rst``): 1.0's stages at ``6a536cd``, the ECO at ``43d83b4`` and after
     - ``43d83b4``
     - 1.0's ``final.odb`` rebuilt with the release MD5; partial route: 20 router markers and 11 antenna nets, repair round at 27 after 13 of 30 passes when the session stopped
     - not extracted
     -
     -
     - not printed by the incremental global route
     - 20 after 14 passes, all in the table's core
     - 920 cells added, 195 removed
   * - Release 1.1, third attempt, fresh clone with 1.0's stage results (``eco1-route.rst``, ``eco1-knot.rst``): new cells kept out of the knot box, 7 threads
     - ``3fbe1e7``
     - Partial route of 1,772 nets ended with no marker (5 antenna nets mended by 7 diodes in one round), but the patch's 920 new nets had no wire; hold repair of 74 buffers; the second route stopped with DRT-0206 on trunks that the first route had laid
     - +0.155 (extracted)
     - 0.000
     - -0.015
     - not printed by the incremental global route
     - 0 after 13 passes; round 1 at 0
     - 920 cells added, 195 removed
   * - Release 1.1 full reroute beside the third attempt (``eco1-route.rst``)
     - ``3fbe1e7``
     - Every wire laid again at 7 threads: 9 markers after 14 passes in the same knot, round 1 at 97 after 8 passes when stopped
     - not extracted
     -
     -
     - not printed by the incremental global route
     - 46,279, 13,648 ... 57, 9
     - 37 diodes in its round
   * - Release 1.1 run in a fresh clone, ECO from empty at ``245033e``, moved to ``79e2ef8`` after the first route (``eco1-route.rst``)
     - ``79e2ef8``
     - First route as in the third attempt; second route of 1,293 nets (hold-buffer nets and the first route's trunks) with no marker; sign-off stopped after ``parasitics`` failed: 995 nets without a wire
     - +0.231 (extracted, new nets unannotated)
     - 0.000
     - +0.048
     - not printed by the incremental global route
     - 0 after 10 passes; round 1 at 0
     - ``frozen`` and 16 more checks passed before the stop
   * - Release 1.1 redesigned, development copy (``eco1-redesign.rst``): the read-back through the table lookup
     - ``ff650da``
     - First route, repair and second route; final extraction
     - -0.394 (extracted)
     - -3.358
     - +0.045
     - not printed by the incremental global route
     - first route 10,541 ... 6, 0 after 9 passes; second route 0
     - 4 start cells moved by the repairs (frozen check on a hand copy)
   * - Release 1.1 redesigned, release run (``eco1-redesign.rst``)
     - ``503f3bb``
     - Both routes; slack gate failed at the final extraction
     - -0.768 (extracted)
     -
     - +0.044
     - not printed by the incremental global route
     - first route 0 after 9 passes and 3 antenna rounds; second route 0
     - sign-off of a hand copy of its routed database: 25 passed; slack, electrical, equiv, rtl, gatesim and record failed
   * - Release 1.1 redesigned, release run (``eco1-redesign.rst``)
     - ``fd0f9e9``
     - First route with 4 markers left; stopped
     - not extracted
     -
     -
     - not printed by the incremental global route
     - 11,114 ... 2 after 14 passes; round 1 at 4
     -
   * - Release 1.1 redesigned, release run (``eco1-redesign.rst``)
     - ``ba61c2e``
     - Both routes; slack gate failed at the final extraction
     - -0.095 (extracted, eight new paths)
     -
     - +0.050
     - not printed by the incremental global route
     - first route 0 after 9 passes and 1 antenna round; second route 0
     - 603 cells added and 296 removed by the patch
   * - Release 1.1 repair probes on the first route of ``ba61c2e`` (``eco1-redesign.rst``): the repair's view against its own wires
     - ``b8158d7`` to ``42d6cb0``
     - Repair stage by hand, each repaired database read on the first route's SPEF; one second route
     - -0.083 with pin swaps (read +0.300); -0.396 with a placement source (read +0.311; -0.412 after its second route); +0.027 resizing only; +0.263 with the ECO's nets buffered
     -
     - +0.050
     - not printed by the incremental global route
     - second route of the placement-source probe 0
     - ``repair_timing`` on a second route's database crashes OpenROAD (signal 11)
   * - Release 1.1 redesigned, release run (``eco1-redesign.rst``)
     - ``46a6fa6``
     - Both routes (33 and 19 min); slack gate passed; sign-off stopped by hand after ``electrical`` failed
     - +0.282 (extracted)
     -
     - +0.046
     - not printed by the incremental global route
     - first route 0 after 9 passes and 1 antenna round; second route 0 and 1 antenna round
     - sign-off: ``slack`` 60 of 60, ``frozen``, ``lvs``, ``gatesim`` passed; ``electrical`` failed on one of 1.0's nets (300.4 fF of 300)
   * - Release 1.1 redesigned, release run (``eco1-redesign.rst``): fresh clone with 1.0's stage results, every ECO stage from empty
     - ``42d6cb0``
     - Both routes, slack gate, views, sign-off and own checks: SIGNOFF FAIL, 29 passed, ``rtl`` failed in its default draw (7 of 7 with ``--seed 7``); every own check passed
     - +0.311 (sign-off, slow)
     - 0.000
     - +0.039 (sign-off, fast)
     - not printed by the incremental global route
     - first route 0 after 9 passes and 1 antenna round; second route 0 and 1 antenna round; DRC 0
     - 1,789,240 um2 of cells, 63.1%, 105,931 placed cells; 913 cells added, 296 removed, 0 moved
   * - Release 1.1 rebuilt for the retry of ``rtl`` with signoff 1.6d (``eco1-redesign.rst``): fresh clone, 1.0's stage results at the release MD5s, lowest priority beside release 1.2's runs
     - ``d9f41cf``
     - Both routes and the slack gate; GDS; ``signoff --only lock,design,rtl``: ``rtl`` open, 4 of 6, as at ``42d6cb0``
     - +0.282 (slack gate)
     -
     - +0.047 (slack gate)
     - not printed by the incremental global route
     - first route 11,316 ... 23 23 0 after 9 passes and 1 antenna round; second route 0
     - ``final.odb`` MD5 ``853ab7cd``
   * - Release 1.2, first release run (``eco2-fetch.rst``): fresh clone, empty ``build``
     - ``6c6a665``
     - 1.0's stages at the release MD5s; ECO first route, extraction and repair; stopped by hand in the second route
     - -7.186 (extracted, ``u_ring_node/mine``, a flow-mode constraint that no path meets); -1.051 on the ECO's logic
     -
     - -0.014 (extracted); +0.050 after the repair
     - not printed by the incremental global route
     - first route 11,483 ... 1 1 0 after 14 passes and 1 antenna round
     - 636 cells added and 299 removed by the patch; 1,243 nets routed
   * - Release 1.2, release run (``eco2-fetch.rst``): the same clone, from placement
     - ``82bad0a``
     - First route; ``choose_route`` failed on one marker left after four rounds; no sign-off
     - -0.782 (placement estimates)
     -
     - -0.065 (placement estimates)
     - not printed by the incremental global route
     - 11,608 ... 1 1 1 after 14 passes; 1 after each of four rounds (Metal4 short of a moved 1.0 clock trunk with a ``VDD`` via stack)
     - 4,249 s for the route
   * - Release 1.2, route stage with 1.0's wire put back on the moved trunk (``eco2-fetch.rst``)
     - ``2a941db`` (reverted at ``06b1980``)
     - First route; stopped in its second round
     - not extracted
     -
     -
     - not printed by the incremental global route
     - 11,608 ... 1 1 1 after 14 passes; round 1: 899 115 85 7 2 2 1 1 1 1, the same short
     - the start wire was put back before round 1
   * - Release 1.2, route stages holding 1.0's trunks, tries (``eco2-fetch.rst``): the clone of the release runs, from the route stage, two settings side by side
     - ``3604067`` to ``233ba36``
     - First route; each stopped (DRT-0218; 394 and 167 markers after seven and eight passes; DPL-0033 in round 1; four shorts with ``VDD``, or eight trunks without a wire, in round 1; DRT-0053)
     - not extracted
     -
     -
     - not printed by the incremental global route
     - best: 8,955 2,429 2,261 345 58 16 16 2 0, then round 1 without a wire on eight trunks
     - no marker named a trunk alone once the trunks were held
   * - Release 1.2, route stages holding 1.0's trunks (``eco2-fetch.rst``): the same clone, from the route stage
     - ``436bf54``
     - First route, extraction, repair; the second route ended with 73 trunks without a wire; no final database, no sign-off
     - -1.077 (extracted first route, ``select20[7]`` to ``rdata[4]``); -0.369 after the repair on its record view
     -
     - +0.045 (extracted first route)
     - not printed by the incremental global route
     - first route 8,955 ... 2 0 after 9 passes, round 1 501 32 19 0 (antenna); second route 3,528 ... 1 0, round 1 82 1 1 0
     - 1,131 of 1,220 trunks on 1.0's wire; 23 laid shapes at 0.216 um from kept trunks (rule 0.420 um)
   * - Release 1.2, probe of the second route with the trunks beside the repair's pins taken off before the full global route (``eco2-fetch.rst``): on the repair database of the run of ``436bf54``, outside its folder
     - ``7b8d5e0``
     - Second route and the final extraction by hand; the slack gate failed
     - -0.561 (extracted, ``select20[7]`` to ``rdata[4]``), TNS -0.905
     -
     - +0.037 (extracted)
     - not printed by the incremental global route
     - 4,666 811 470 65 8 6 6 0 after 8 passes; round 1 ... 15 0 (antenna), round 2 0
     - every net wired; 23 laid shapes at 0.216 um from kept trunks (rule 0.420 um)
   * - Release 1.2, development runs of the spacing obstructions and the fix stage (``eco2-fetch.rst``): the clone of the earlier runs, on cores of their own beside the release run
     - before ``96473b5``, ``96473b5``
     - First route, extraction, repair; second route stopped twice (18 trunks without a wire, then ``DRT-0053``); a session of its own on the first route stopped with signal 11
     - -1.006 (extracted first route); the fix stage on the probe database of ``7b8d5e0``: -0.561 to +0.264 in its own view
     -
     - +0.035 (extracted first route)
     - not printed by the incremental global route
     - first route 8,900 2,570 2,345 202 36 10 10 0, rounds to 0 (antenna)
     - 24 laid shapes under the rule's spacing beside kept trunks (0.216 to 0.415 um, rule 0.420 um)
   * - Release 1.2, release run (``eco2-fetch.rst``): fresh clone of ``91ae1c2`` for 1.0's stages, pulled to ``3b156b2`` for the ECO's
     - ``3b156b2``
     - First route, extraction, repair, second route, extraction, fix; the third route stopped with ``DRT-0300`` (13 markers); no final database, no sign-off
     - -1.006 (extracted first route); -0.501 (extracted second route); +0.162 in the fix stage's own view
     - -0.608 (extracted second route)
     - +0.030 (extracted second route)
     - not printed by the incremental global route
     - first route 8,900 ... 0 and rounds to 0; second route 4,822 688 515 73 20 20 0 and 4 antenna nets, round 1 423 27 13 0
     - 24 laid shapes under the rule's spacing after the first route; the second route's own count 17 pairs
   * - Release 1.2, probes after the release run (``eco2-fetch.rst``): the first route with the obstructions cut only beside pins without room, on the run's placement; the third route with the pin access cleared, on the run's fix database
     - after ``3b156b2``
     - one route each
     -
     -
     -
     - not printed by the incremental global route
     - first route 9,020 2,656 2,399 255 45 3 2 2 0, rounds to 0 (antenna); third route 40 18 16 16 13 ... 13, four rounds at 13, and 37,106 nets left without a wire by the later calls
     - first route: trunk spacing PASS
   * - Release 1.2, release run (``eco2-fetch.rst``): a fresh clone, 1.0's stages at the release MD5s, then ``make eco2-signoff ECO2_GATE=report``
     - ``cc55a54`` up to the second route's extraction, ``2d44e7b`` from the fix stage
     - Final database, GDS, views and sign-off: ``SIGNOFF FAIL rsm_eco2: 25 passed; failed: routing, drc, electrical, sdc``
     - +0.172 (final extraction); +0.217 in sign-off
     - 0
     - +0.041 (final extraction); +0.020 in sign-off
     - not printed by the incremental global route
     - first route 9,020 ... 0, rounds to 0; second 4,821 ... 0, round 1 to 0; third 2,590 360 226 63 40 40 0. Sign-off: 10 spacing places at clock trunks (``routing``, ``drc`` M2.b and M4.b)
     - trunk spacing PASS; the third route at ``c6e1285`` stopped (24 markers, and its round left 11,517 nets without a wire, with the guides cleared)
   * - Release 1.0.1 (``ant-diodes.rst``): a fresh clone of ``ad74b30``, 1.0's stages at the release MD5s, then the diode and route stage and 1.0's first ECO round from the working tree of the record's commit
     - the commit that adds ``ant-diodes.rst``
     - Route stage with 3,496 diodes; 1.0's first ECO round; the second running at the session's end; no final database, no sign-off
     - +0.275 (extraction of the route stage)
     -
     - +0.037 (same)
     - not printed by the incremental global route
     - route stage: 0 at the end, ``check_antennas`` 18, 1, 0 over two rounds with no marker; first ECO round's reroute 41,083 ... 1 after 14 passes, 15 antenna nets, its antenna round not kept (1 marker); setup -0.665 on its extraction
     - strict antenna deck on 1.0's GDS: FAIL, 259.4 on Metal3 inside ``g_meas[1]``'s SRAM
   * - Release 1.3 (``eco3-release.rst``): one clone, 1.0's stages at the release MD5s, release 1.3's stages pulled forward from ``758588a`` to ``bd7a0f6``, then ``make eco3-signoff`` with ``ECO3_LAST=eco3_route2``
     - ``bd7a0f6``
     - Three full routes; final database the second; GDS, views, sign-off: SIGNOFF FAIL rsm_eco3 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
     - -0.461 (first route), +0.252 (second, final extraction)
     - -1.965, then 0
     - +0.017, then +0.029
     - none at the end of the global routes
     - first route 38,656 ... 0, antenna rounds to 0; second 39,060 ... 0, rounds to 0; third 38,882 ... 1, the short stayed through two marker rounds
     - strict antenna deck PASS on the release GDS; electrical misses at five pins of 1.0's nets at the SRAMs

