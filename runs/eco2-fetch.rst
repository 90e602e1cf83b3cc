==========================================================
Release 1.2: the held read result, and the resets in shift
==========================================================

Release 1.2 mends two faults of the laid-out design in one ECO on release 1.0's layout, on top of release 1.1's change (the ``BS_TABLE`` read-back), which 1.2 carries and supersedes.

The held read result
====================

Rule: interface specification, configuration ring. A fetch returns the result of the last completed read, or ``ERROR`` with zero data when no read has completed since the last fetch; the stored result is cleared when a new read is accepted and by either reset; in the ring node's execution table only an accepted read discards a result not yet fetched.

Fault: ``rsm_ring_node`` loaded ``fetch_hit`` at byte 2 of every frame addressed to it, whatever its operation, and cleared ``read_valid`` at byte 6 of any such frame while ``fetch_hit`` was set. A write, accepted or answered ``BUSY``, or a read answered ``BUSY``, that arrived while a result was held therefore discarded it, and the next fetch returned ``ERROR``. That clear is the only path to the discard, and ``fetch_hit`` feeds nothing else.

Mend (``eco/eco2/rtl.patch``): ``fetch_hit`` is loaded with ``fetch_now & (operation == OP_FETCH)``, so only a fetch's status byte discards the held result.

Tests
-----

``eco/eco2/tb.patch`` adds ``test_fetch_hold`` to the top-level testbench, run after ``test_ring`` in the bench run ``+test=ring`` (sign-off's bench takes at most 12 runs, and release 1.1's configuration already has 12):

- at the functional clocks (``clk`` 8.51 ns, ``ring_clk`` 50 ns, hop count 0, one idle cycle between frames): write ``SPACING`` = 0x1234, read ``SPACING``, 20 idle ring cycles, write ``STEP_LIMIT`` = 0x55, fetch. The fetch must return ``DATA`` with 0x00001234, and a second fetch ``ERROR`` with zero data. The same again with the write at the minimum gap after the read;
- with ``ring_clk`` at 1 ns, so that the end of a read's four-phase handshake outlasts a frame: the smallest gap at which a fetch after a read finds it completed, then reads and writes sent at growing gaps after a completed read. Those answered ``BUSY`` must leave the held result for the next fetch, an accepted write must leave it, and an accepted read must replace it.

Runs (``signoff run signoff/rsm_eco2.toml --only lock,design,bench``, 12 bench runs, development checkout before ``ac4cdfe``):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - Release 1.1 (fault in)
     - ``run/test=ring`` failed with 22 errors: the sequence's fetch returned ``ERROR`` with zero data (``0C 0A 00 00 00 00 02``), and at 1 ns the fetch after each read or write answered ``BUSY`` returned ``ERROR`` (10 reads and 9 writes answered ``BUSY``)
   * - Release 1.2 (mended)
     - 16 of 16 passed; the run ``+test=ring`` took 45 s. At 1 ns a fetch finds the read completed from a gap of 36 ring cycles, and frames at gaps 38 to 56 are answered ``BUSY`` while the result is held

The ring unit test (``tests/unit/ring``) expected ``ERROR`` from a fetch after a read into which a core reset alone had cut. A core reset does not cut the frame: such a read runs once the core is up, and only the discard by the follow-up write (the fault) had hidden its result. ``eco/eco2/unit.patch`` also accepts ``DATA`` with the register's value after the reset there, the specification's "ERROR or the completed value". ``make eco2-unit`` runs that test on the mended ring node with 1.0's register file: 88 of 88 (before the unit patch, "fetch after a cut read gave 08 00000000" in two ratio runs), and the lookup unit test of release 1.1, 16 of 16.

The resets in shift
===================

Rule: the requirements ask for setup and hold in every mode at the slow and fast corners, and a written reason for every timing exception. Specification, clocks and resets: with ``test_mode`` high the reset pins follow the port directly, so scan tests control them.

Fault: ``constraints/rsm.sdc`` cut hold from ``rst_n`` and ``ring_rst_n`` in every mode. In ``shift``, ``rsm_reset_sync`` passes each port straight to the asynchronous reset of every register of its domain, and the tester sets that edge on the scan clock, so removal was untimed there and the integration notes gave the reset pins setup arcs only.

Mend (``eco/eco2/sdc.patch``, applied to a copy by ``make eco2-src``):

- In ``shift`` and in the flow mode each reset port has the tester's input delay on the clock of its domain, like the scan inputs: at most 25% of the period after the edge (10 ns in shift), at least 0. Recovery and removal are then timed at every reset pin. The flow mode times them so, so that removal gets hold repair.
- The one-period bound (``set_max_delay 8.51``) stays outside ``shift``, and the hold false path in ``func`` and ``mbist`` only, where each port is sampled as data by the two-stage synchronizer of its domain.
- In ``shift``, ``rst_n`` also reaches the ring node's synchronizer of the core reset state through the bypass of the core's reset synchronizer. That crossing keeps one core period from the tester's latest edge (``set_max_delay`` of 0.25 x period + 8.51 ns to ``ring_clk``); without it the crossing read -4.085 ns against the 8.51 ns bound counted from the port's 10 ns delay.

Probe before the ECO (release 1.0's clock-tree database, placement parasitics, the patched constraints in ``shift``): removal +1.083 ns (``rst_n``) and +0.433 ns (``ring_rst_n``) at fast, +2.539 and +1.071 ns at slow; recovery about +27 ns; the crossing into the ring node's synchronizer +5.915 ns; hold to the synchronizers' ``D`` +0.359 ns (``clk``) and +0.242 ns (``ring_clk``). No repair was needed for these paths there.

The ECO
=======

``make eco2-flow`` runs 1.0's stages, which must rebuild 1.0's ``final.odb`` with the release MD5, and then release 1.1's ECO stages with ``ECO=eco2`` on the patched copy: synthesis of the patched RTL with 1.0's settings, the patch of 1.0's ``final.odb`` (``eco/scripts/patch.py``), placement of the new cells with the start cells locked, a route of the changed nets, extraction, repair, a second route of the repaired nets and the final extraction with its slack gate. The patch holds a third share of its patterns at byte 2 of a frame other than a fetch, with a result held (``ECO2_HOLD`` group 3 in ``eco/eco2.mk``), so that the fetch flag's input reads as changed.

The patch of 1.0's ``final.odb`` (every release run, the same): 78 changed endpoints (release 1.1's 77 and ``u_ring_node/fetch_hit``), 636 cells added (10 of them in the ring node) and 299 removed (release 1.1's 296 and the fetch flag's old input of 3); 1,243 nets to route (748 new, 495 with changed pins).

The first release run, at 6c6a665
---------------------------------

A fresh clone of ``6c6a665`` with an empty ``build`` (2026-12-26 from 18:57 UTC, ``SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record make eco2-signoff``). 1.0's stages rebuilt ``route.odb`` ``945a3655`` and ``final.odb`` ``f208b6bf``, the release MD5s (grt 1,489 s, drt 1,432 s, eco 1,913 s, eco2 2,372 s, final 116 s).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Synthesis, patch, placement
     - 82 s, 50 s, 123 s
     - as above; worst setup -7.456 ns on placement estimates
   * - First route, 14 threads
     - 2,142 s
     - markers 11,483 5,710 5,522 686 87 30 29 29 6 6 6 1 1 0; 14 antenna nets, cleared in one round (853 92 77 4 4 0); no marker
   * - Extraction, repair
     - 122 s, 314 s
     - setup **-7.186 ns** at ``u_ring_node/mine`` and ``read_valid``, hold -0.014 ns; the repair added 101 buffers for slew and capacitance, resized 95, 41 and 39 cells in three setup rounds and added 77 hold buffers, and ended at -6.918 ns; 1,716 nets for the second route
   * - Second route
     - stopped by hand in its fourth pass (markers 10,838 1,440 1,035)
     -

Cause: the patched constraints gave the reset ports the tester's input delay in the flow mode as well as in ``shift``, and the flow mode also keeps the one-period bound (``set_max_delay 8.51`` from the port). For ``ring_rst_n`` the input delay is 25% of the 50 ns ring period, 12.5 ns, so no path from it can meet the bound; through the reset bypass, which the flow mode leaves free, it reaches the ring node's data inputs. The probe before the ECO had read these constraints in ``shift`` only, where the bound does not apply. The repair spent its rounds on those endpoints, and the slack gate of the final stage would have failed on them, so the run was stopped. On the same extraction the worst path of the ECO's own logic was -1.051 ns (``select20[7]`` to ``rdata[4]``), as in release 1.1's runs before their repair.

Fix at ``82bad0a``: the tester's input delay applies in ``shift`` only. The flow mode keeps the functional arrival at the clock edge with the bound, and times hold from the ports, so that removal still gets hold repair. ``func``, ``shift`` and ``mbist`` read the same constraints as before. The run was started again from the changed stage, placement; placement then read -0.782 ns of setup, on the ECO's logic.

The second release run, at 82bad0a
----------------------------------

The clone of the first run, pulled to ``82bad0a`` and started again at 22:09 UTC with the same command. 1.0's stages, synthesis and the patch were "inputs unchanged"; every stage from placement ran anew.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Placement
     - 135 s
     - worst setup -0.782 ns, hold -0.065 ns on placement estimates (the ECO's logic)
   * - First route, 14 threads
     - 4,249 s (71 min) with four rounds
     - markers 11,608 5,666 5,443 744 149 37 6 2 2 2 2 1 1 1; 14 antenna nets, cleared in round 1; **one marker left after each of the four rounds** (1, 1, 1, 1, 1), with the wires of 31, 57, 116 and 169 nets around it taken off and laid again
   * - Choice of the route
     - 
     - ``choose_route: FAIL no route ended with no marker and no antenna net``; the run stopped there, so there was no repair, second route, final database, sign-off or own check

The marker is a Metal4 short between ``VDD`` and the clock trunk ``clknet_0_u_regfile/g_step[1].u_z_gate.gclk`` at (1,967.8 to 1,968.2, 672.695 to 672.985) um. The trunk is one of 1.0's nets, not among the 1,243 changed nets, and carries the double-width rule. The supply there is the via stack from the Metal1 rail at y = 672.84 um up to a TopMetal1 strap, whose Metal2 to Metal4 pads span x = 1,966.51 to 1,972.13 um. In 1.0's ``final.odb`` the trunk runs from its buffer's pin at (1,971.36, 674.94) on Metal3 west to x = 1,965.6 um and then south, clear of the stack. The ECO's router, which also lays again wires of nets beside changed ones, took it south at x = 1,968.0 um, straight through the stack's Metal4 pad (read from ``eco2_route_detailed.odb`` with ``odb.dbWireDecoder``), and laid it there again in every round. The first run's route, whose placement differed only by the sizes that its placement repair chose, had ended with no marker.

A try at ``2a941db``
--------------------

``eco/scripts/route.tcl`` read 1.0's ``final.odb`` into the routing session and, before each round, put the start wire back on every net that a marker names, that is not a changed or clock port net and whose instance terminals (names and ids) are those of the start, and kept such nets out of the round's rip list. In a session of its own on ``eco2_route.odb`` of the run of ``82bad0a`` it put the trunk's start wire back (241 wire entries, as in 1.0).

The run (the same clone, ``make eco2-routed``, from 23:33 UTC; the patch and placement ran again because ``eco/eco2.mk`` had changed, with the same results) ended its main passes as before (11,608 ... 1 1 1), put the trunk's start wire back, took the wires of 30 nets around the marker off, and ended round 1 with the same marker at the same place (899 115 85 7 2 2 1 1 1 1). The router therefore laid the trunk on the via stack again; why it does so, and why its own passes do not clear a short that it reports, was not found. The run was stopped in round 2 and the change reverted at ``06b1980``. Release 1.2 stays without a layout. Left to try: route the trunk with the detailed router's guides taken from 1.0's wire, or cut the trunk's double-width rule to the router's default width for that one net and write the exception down, or avoid the move by routing the changed nets with 1.0's trunks held as special wires (the flow notes' method for holding wires).

Why the router moved 1.0's trunks
---------------------------------

The ECO's route keeps the wires of every net that it does not change, and the detailed router reads them back from the database. It reads each wire segment at its layer's default width: the wire's non-default rule gives no width to the shapes that it reads (OpenROAD detailed router, ``io::Parser::updateNetRouting``, read for this; the wire's ``RULE`` entries are skipped, and a segment without an explicit width gets the layer's). Every trunk that keeps its wire is therefore half as wide in the router's model as on the layout. The router marks such a wire against itself and lays pieces of it again:

- at the second pass of the run of ``82bad0a``, 1,289 Metal2, 137 Metal3 and 30 Metal4 spacing markers named one trunk net each, and 437 more a trunk and an unchanged net (``reports/eco2_route_drt_violations.rpt-2.rpt``, counted by kind of net);
- in the routed database of the run of ``6c6a665``, 78 of the 1,220 trunks still had 1.0's wire; the router had laid the others again, in part or whole.

``clknet_0_u_regfile/g_step[1].u_z_gate.gclk`` was one of those trunks, and the piece that the router laid again ran through the via stack.

The mend: 1.0's trunks held
---------------------------

``eco/scripts/hold_trunks.tcl``, which ``eco/scripts/route.tcl`` runs when ``ECO_HOLD_TRUNKS=1`` (``eco/eco2.mk`` sets it for both routes; release 1.1's stages do not):

- Trunks beside the changed nets' pins are laid again: the wires of every trunk with a Metal2 shape, or a via down to Metal1 or Metal2, within 0.6 um of a pin of a changed net are taken off inside the incremental global route, so that the router lays them from new guides with the rule, like the changed nets (93 trunks on ``eco2_place.odb``).
- Every other trunk that keeps its wire is held for the detailed route as a special net whose special wire is its own shapes at their true width (1,125 trunks, 18,830 shapes, 12,332 vias). The router neither reads its wire nor routes it, and routes the other nets against its true shapes. Held nets lose their global-route guides, since the router stops with DRT-0218 on a special net with guides.
- Each repair round first gives the held trunks back (the wire of the input database, opcode for opcode), does its antenna repair, and takes the wires off the nets around the markers, including every trunk with a wire shape in the markers' box. A trunk that it gave back and whose wire the antenna repair took off, with its pins unmoved, gets its input wire again. The rest are held again before the round's detailed route. After the last round every held trunk gets its input wire back, and the stage checks that its entries and length equal the input's.
- ``ECO_HOLD_SPACING=1`` also covers each double-width segment of a held trunk on its layer with an obstruction wider on every side by the rule's spacing less the layer's (0.21 um on Metal2), so that a new wire keeps the rule's spacing from it; on Metal2 the obstruction stays 0.1 um clear of other nets' instance pins (13,827 obstructions; 2,791 vertical segments cut over a pin, 1,331 horizontal ones without one). It is off in ``eco/eco2.mk``: with it, the routes below kept shorts between ``VDD`` and ``net23637`` through their rounds.
- ``make eco2-trunk-spacing`` (``eco/scripts/trunk_spacing.py``, also run by ``eco/signoff.sh`` for release 1.2) measures, on every layer of the rule, the distance from each double-width segment of a trunk whose wire is 1.0's to each shape of a net whose wire is not 1.0's, and fails below the rule's spacing. On the routed database of the run of ``6c6a665`` it failed: ``2 shapes of laid nets closer to a kept trunk than the rule's spacing`` (0.321 um against 0.420 um, ``u_geometry/gclk_clone_14`` beside ``clknet_0_u_geometry/g_table[2].u_gate.gclk``), with 78 trunks kept.

A probe of holding and giving back on ``eco2_place.odb`` without a route: 1,220 trunks held and given back in under 10 s, after which all 104,621 wires were equal to the input's, opcode for opcode.

Routes of the held trunks
-------------------------

Each of these routes ran in the clone of the earlier runs, pulled to the commit named, from the route stage; synthesis, the patch and placement were "inputs unchanged", or ran again with the same results where ``eco/eco2.mk`` had changed. Up to ``233ba36`` two settings ran side by side: the checkout's, with the spacing obstructions, on 10 threads, and without them on 5 threads, in a second clone of the same commit with a local change of ``eco/eco2.mk`` and a copy of the first clone's build folder. ``436bf54`` turns the obstructions off; both clones then ran the checkout's setting, on 10 and on 5 threads, their passes agreed marker for marker as far as both ran (8,955 2,429 2,261 345 58 16), and the 5-thread run was stopped.

.. list-table::
   :header-rows: 1

   * - Commit
     - With obstructions
     - Without obstructions
     - What it showed
   * - ``c287933``, every trunk held
     - 8,123 3,052 2,942 796 439 411 394, stopped
     - 7,681 2,482 2,312 627 221 185 174 167, stopped
     - No marker named a trunk alone (0 of 2,942 at the second pass). Cells that the ECO placed under held Metal2 trunks kept shorts and spacing markers against them (94 with obstructions and 91 without at the sixth pass), and 135 shorts joined changed nets to obstructions. The try before, at ``3604067``, had stopped at once with DRT-0218 on a held trunk that kept its guides.
   * - ``6318e4b``, trunks beside the changed pins laid again
     - 9,296 2,627 2,480 293 108 52 17 16 16 2 2 1 1 1; 16 antenna nets
     - 8,955 2,429 2,261 345 58 16 16 2 0; 14 antenna nets
     - Both stopped in round 1 with DPL-0033: the placement check after the antenna repair counted 10,337 cells under held special wires as blocked (DPL-0010)
   * - ``b33d82e``, trunks given back for each round's edits
     - the same passes; round 1: 1,067 167 156 46 4 4 4 4 (four shorts between ``VDD`` and ``net23637`` in the geometry unit), stopped in round 2
     - the same passes; round 1: 507 32 19 0 and no antenna net; then ``8 nets with two pins or more have no wire``
     - Eight trunks came out of the antenna repair without a wire and, their guides cleared, were not routed
   * - ``233ba36``, guides put back on given-back trunks, and a round's knot takes every trunk in its box
     - the same passes; round 1 stopped at once with DRT-0053 (``updateGCWorker cannot find frNet in DRWorker``)
     - the same passes; the same stop in round 1
     - Guides put back on given-back trunks stop the router; ``436bf54`` gives such a trunk its input wire instead
   * - ``436bf54``, the checkout's setting: no obstructions
     -
     - 8,955 2,429 2,261 345 58 16 16 2 0 and 14 antenna nets; round 1: the eight trunks' input wires put back, 501 32 19 0, no antenna net; 1,931 s on 10 threads
     - **The first route ended with no marker.** 1,131 of the 1,220 trunks keep 1.0's wire. ``make eco2-trunk-spacing``'s script on ``eco2_routed.odb``: ``FAIL 23 shapes of laid nets closer to a kept trunk than the rule's spacing``, each at 0.216 um against 0.420 um (on Metal2 and Metal3, for example ``net23554`` beside ``clknet_0_u_geometry/g_table[21].u_gate.gclk`` at (274.46, 663.92))

The run of ``436bf54`` after its first route
--------------------------------------------

The same run went on through the ECO's stages (``make eco2-flow`` in the clone, from 04:05 UTC on 2026-12-27; the patch 70 s and placement 160 s ran again because ``eco/eco2.mk`` had changed, with the same patch):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - First route, 10 threads
     - 1,931 s
     - no marker and no antenna net (above); 1,131 trunks keep 1.0's wire
   * - Extraction
     - 155 s
     - setup **-1.077 ns** (``u_geometry/select20[7]`` to ``u_regfile/rdata[4]``, the table read-back path of release 1.1, as in the runs before), hold +0.045 ns
   * - Repair
     - 325 s
     - 95 buffers in 111 of the ECO's nets and 3 on one of 1.0's nets for slew and capacitance; setup resizing in three rounds (92 endpoints at first; 42, 34 and 6 cells sized up; start cells went back to their size for want of room 43 times and were resized in place 65 times) ended at -1.018 ns in the repair's own view and **-0.369 ns** on the first route's parasitics with the 188 nets of new cells estimated; hold +0.045 ns, so no hold buffer; 432 nets for the second route (343 changed, 89 trunks not on 1.0's wire)
   * - Second route, 10 threads
     - 21 min
     - markers 3,528 481 307 16 1 1 0 and one antenna net; round 1: 82 1 1 0; then ``eco_route: 73 nets with two pins or more have no wire``, and the stage failed
   * - Final extraction, sign-off, own checks
     -
     - not run

The 73 nets without a wire are the trunks that the second route took off beside the pins of the repair's nets (``eco_route: wires of 73 trunks beside the changed nets' pins taken off``). In its database after the main passes (``eco2_route2_detailed.odb``) none of them has a wire or a global-route guide, so the router never laid them: the incremental global route gave no guide to these nets, whose wires were taken off inside it. In the first route the same step laid all 93 such trunks; why the two differ was not found. The stage's own comment already says that the incremental global route plans only the nets that change inside its window, which is why it runs a full global route first.

Fix at ``7b8d5e0``: those trunks lose their wires before the full global route. A probe ran the second route with that ``route.tcl`` on the run's ``eco2_repair.odb`` (a copy outside the run's folder, 14 threads, the same environment as ``make eco2-route2``), then the final stage's extraction and slack gate by hand:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Second route
     - 73 trunks taken off before the full global route, 1,058 held; markers 4,666 811 470 65 8 6 6 0 and 6 antenna nets; round 1 ended with no marker and 1 antenna net, round 2 with neither; every net wired; 30 min
   * - Extraction and slack gate
     - setup **-0.561 ns** (``u_geometry/select20[7]`` to ``u_regfile/rdata[4]``), TNS -0.905 ns; hold +0.037 ns; ``slack_gate: FAIL negative slack on the extracted wires``
   * - ``trunk_spacing.py`` on that database
     - ``FAIL 23 shapes of laid nets closer to a kept trunk than the rule's spacing`` (0.216 um against 0.420 um, the same places as after the first route)

The spacing to the held trunks
------------------------------

Cause: the detailed router keeps a net's double spacing only from the shapes that it lays itself. In its spacing check a net's non-default spacing counts only for a shape that is not fixed (OpenROAD detailed router, ``FlexGC``, ``checkMetalSpacing_prl``, read for this), and a held trunk is a special wire, whose shapes are fixed. Without obstructions a new wire could therefore come to the layer's spacing of a held trunk, 0.21 um on Metal2 and Metal3, which is what the 23 shapes at 0.216 um are.

Mend at ``96473b5`` (``eco/scripts/hold_trunks.tcl``, ``eco/scripts/route.tcl``, ``ECO_HOLD_SPACING=1`` in ``eco/eco2.mk``):

- The obstructions are on again. Each held segment at double width is covered on its layer by an obstruction wider on every side by the rule's spacing less the layer's, from which the router keeps the layer's spacing. Beside another net's Metal2 pin the obstruction is cut along the segment, now in both orientations (the try of ``b33d82e`` left horizontal segments beside a pin without one).
- After the route and after each round, ``spacing_misses`` names the trunk and net pairs that still come closer than the rule's spacing, for the nets that the route lays and for those whose wire in the route's input is not 1.0's (compared entry for entry with 1.0's ``final.odb``, ``ECO_START``). The next round lays both again, the trunk with its rule, which the router keeps from every other shape because the trunk's shapes are then its own.
- A round that lays a trunk again takes the wires off and then runs the full global route. Inside the incremental global route a trunk whose wire comes off gets no guide and is never laid (the development run below, and the 73 trunks of ``436bf54``).
- ``eco/scripts/trunk_spacing.py`` also measures every trunk that the ECO laid again, against the shapes of every other net, and names each trunk in its list as kept or laid again. On the probe database of ``7b8d5e0`` it still fails with the same 23 shapes (1,065 trunks kept, 155 laid again).

The setup fix stage
-------------------

Cause: the paths that miss after the second route are chains of cells with no larger size in the library (``nand4_1``, ``a221oi_1``) or one size up (``nor4_2``, ``a21oi_2``) driving 30 to 170 fF of routed wire, with output slews of 0.57 to 1.20 ns at the slow corner. The repair stage resizes for setup and cannot shorten them. Its buffering judges a split net with the whole extracted wire still on the driver, and its view is the first route's, so the second route's extraction read 0.19 ns worse than its record view.

Mend at ``96473b5``: three stages after the second route (``eco/eco2.mk``):

- ``eco2-check2``: the second route's extraction, in a session of its own.
- ``eco2-fix`` (``eco/scripts/fix.tcl``): on those parasitics, every driver on a path within 0.15 ns whose output slew is above 0.45 ns gets a buffer beside it (``sg13g2_buf_4``, or ``sg13g2_buf_8`` above 80 fF), which takes over the whole load, in up to three passes. The two nets of each split are estimated from their placement, and the other nets keep their extracted parasitics. The new buffers are legalized with every other cell locked. The stage does not resize: ``repair_timing`` on the second route's database stopped with signal 11 in the global router's callback (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``), with the guides cleared and without.
- ``eco2-route3``: the nets whose pins the fix changed are routed with the same route stage. The final stage extracts that route and applies the slack gate.

On the probe's second-route database (``7b8d5e0``, a copy outside the run), the fix found 3 paths within the margin and 16 drivers above the slew limit. It added 12 ``sg13g2_buf_4`` and 4 ``sg13g2_buf_8`` in one pass, with a largest legalization move of 14.5 um, and took the worst setup from -0.561 ns to **+0.264 ns** in its own view (hold +0.037 ns). It changed 32 nets (16 new, 16 with a new driver). A third route of that probe database was started and stopped: that database was laid without the obstructions, and its main passes ended with 214 markers, 202 of them between obstructions and wires that the earlier routes had laid without them, so it shows nothing about the pipeline.

Development runs of the mend
----------------------------

These ran in the clone of the earlier runs, whose build folder holds 1.0's stages and the ECO's stages of ``436bf54``, on cores of their own beside the release run below (10 threads on 7 cores, so their times are long).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - First route with the obstructions cut in both orientations, before the spacing rounds (uncommitted state before ``96473b5``)
     - markers 8,900 2,570 2,345 202 36 10 10 0 and 13 antenna nets; rounds 654 59 48 0 (1 antenna net, ``bs_wr_addr[2]``), 82 14 4 0 (1 antenna net, ``bs_wr_addr[3]``) and 118 13 3 0 (none); no short; 5,530 s. ``trunk_spacing.py``: FAIL 24 shapes, all beside trunks that keep 1.0's wire: 7 at 0.216 to 0.337 um, 17 at 0.415 um, where the rule asks for 0.420 um. 1,129 trunks keep 1.0's wire and 91 were laid again
   * - Extraction and repair on that route
     - setup -1.006 ns, hold +0.035 ns; 465 nets for the second route
   * - Second route with the spacing rounds, the rounds' incremental global route
     - markers 4,768 588 477 63 5 5 ... 0 and 7 antenna nets; 2,154 nets of the input laid by the first route; 18 trunk and net pairs under the rule's spacing; round 1 took the wires of 36 nets off and ended with no marker, no antenna net and no pair, but ``eco_route: 18 nets with two pins or more have no wire``: the 18 trunks, which the incremental global route gave no guide
   * - Second route with the full global route in a round that lays a trunk (``96473b5``)
     - the same main passes, pairs and antenna nets; round 1 took the wires of the 36 nets off before a full global route, and its detailed route stopped at once with ``DRT-0053`` (``updateGCWorker cannot find frNet in DRWorker``), as at ``233ba36``. Both stops name a net that the router had held as a special net in the session's first call and was to lay in a later one
   * - A session of its own on the first route's database (``eco2_routed.odb``) with the 20 trunks and 20 nets of its 24 spacing misses as the list, the trunks' wires taken off before the full global route
     - markers 707 188 116 10 4 4 0, then the router stopped with signal 11 while it wrote its result (``odb::dbITerm::setAccessPoint`` from ``drt::io::Writer::updateDbAccessPoints``); no database

Where the 24 misses of the first route lie, read from ``eco2_routed.odb`` and 1.0's ``final.odb`` for two of them: each is an access via of a net that the router laid again as a neighbour of the changed nets (not one of the 1,243), on an instance pin beside a kept trunk's Metal2 segment, where the obstruction was cut for that pin. ``g_lane[0].u_lane/inverse[0][29]``, on the ``D`` pin beside ``clknet_0_g_lane[0].u_lane/gclk_clone_9``: 1.0 has a ``Via1_YY`` there at 0.420 um from the segment; the ECO's route put a ``Via2_YX`` on the same place, whose Metal2 pad is 5 nm wider on that side, at 0.415 um. ``g_lane[0].u_lane/hyp[3][1]``, on the ``SCD`` pin beside ``split_102352_0_net22120``: 1.0's via lies 0.527 um from the trunk, the ECO's 0.21 um higher at 0.337 um, with a Metal2 piece at 0.216 um. The cut was made for every pin within 0.31 um of a segment (4,122 segments), also where the pin leaves room for a via at the rule's spacing, as both of these do.

A probe without those cuts (``hold_trunks.tcl`` changed in a copy of the scripts, not committed: a pin keeps the obstruction when a via fits on it at the rule's spacing, so 3 segments are cut), first route from the same ``eco2_place.odb`` at the lowest priority beside the release run: 14,055 obstructions; markers 9,020 2,656 2,399 255 45 3 2 2 0 and 13 antenna nets; round 1 677 98 58 1 1 0 with 1 antenna net; round 2 84 4 1 0 with 1 antenna net; round 3 123 7 3 0 with none: no marker and no antenna net. ``trunk_spacing.py`` on its ``eco2_route.odb``: **PASS**, no laid shape within the rule's spacing of a trunk's double-width segment (1,129 trunks keep 1.0's wire, 91 laid again, 21,364 double-width segments; 2,205 nets laid). The rule is in ``eco/scripts/hold_trunks.tcl`` from ``3bcb27f`` (below); no second route, sign-off or full run has used it yet.

``a02fbf4`` therefore leaves the trunks of the spacing pairs and of the markers' boxes alone: the route stage counts the pairs after the route and after each round and writes them to its result, and ``make eco2-trunk-spacing`` judges the final database. It also takes the wires of the trunks in a route's list off before the full global route, and runs the routes on 14 threads. ``3b156b2`` adds ``ECO2_GATE=report`` to the final stage (the best routed database becomes ``final.odb`` when the slack gate fails, and the log keeps the gate's FAIL), for the case that the issue names.


The release run at ``3b156b2``
------------------------------

A fresh clone of ``91ae1c2`` with an empty ``build`` built 1.0's stages (``make final``, from 07:25 UTC on 2026-12-27, beside the development runs above); they rebuilt ``route.odb`` ``945a3655`` and ``final.odb`` ``f208b6bf``, the release MD5s (grt 1,858 s, drt 3,144 s, eco 4,528 s, eco2 4,283 s, final 162 s, on 8 cores and later 15 shared with the development runs). No input of 1.0's stages changed after ``91ae1c2``. The clone was then pulled to ``3b156b2`` and ``SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record make eco2-signoff`` started at 11:29 UTC; its ``eco2-flow`` found 1.0's stages "inputs unchanged".

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Synthesis, patch, placement
     - 122 s, 62 s, 160 s
     - the same patch as every run (636 cells added, 299 removed, 1,243 nets); worst setup -0.782 ns, hold -0.065 ns on placement estimates
   * - First route, 14 threads
     - 2,673 s
     - markers 8,900 2,570 2,345 202 36 10 10 0 and 13 antenna nets; rounds 654 59 48 0 (1 antenna net), 82 14 4 0 (1 antenna net), 118 13 3 0 (none): no marker, no antenna net, the same passes as the development run. The stage's own count of spacing pairs read 0, since in the first route it covers only the nets of its list, and the router had laid 1.0's neighbours again as well; ``trunk_spacing.py`` on ``eco2_routed.odb``: FAIL 24 shapes, as in the development run
   * - Extraction, repair
     - 154 s, 381 s
     - setup -1.006 ns, hold +0.035 ns; the repair added 92 buffers in 111 of the ECO's nets and 3 on one of 1.0's nets for slew and capacitance, resized 113 of the ECO's cells for setup, and read -0.326 ns on the first route's parasitics (181 nets of new cells estimated); 465 nets for the second route
   * - Second route, 14 threads
     - 2,045 s
     - 465 nets, 91 of them trunks laid again in the first route, whose wires came off before the full global route; 1,053 trunks held; markers 4,822 688 515 73 20 20 0 and 4 antenna nets; round 1 423 27 13 0 and no antenna net. The stage's count, which now takes the 2,154 nets that the first route laid: 17 trunk and net pairs under the rule's spacing after the route and after round 1
   * - Extraction of the second route (``eco2-check2``)
     - 174 s
     - setup **-0.501 ns**, TNS -0.608 ns, hold +0.030 ns
   * - Setup fix (``eco2-fix``)
     - 80 s
     - 2 paths within 0.15 ns; 12 buffers (10 ``sg13g2_buf_4``, 2 ``sg13g2_buf_8``) after drivers with slews of 0.47 to 1.17 ns, 6 of them on 1.0's nets in the geometry unit (``_45799_``, ``_45805_``, ``_45869_``, ``_46002_``, ``_46013_``, ``_46035_``) and 6 on the patch's read-back nets in the register file; +0.162 ns in the stage's own view, hold +0.030 ns; 24 nets for the third route
   * - Third route, 14 threads
     - about 11 min, to the stop
     - 24 nets; markers 40 18 16 16 13 13 13 13 13 and, as the router wrote its result, ``[ERROR DRT-0300] Preferred access point is not found``; the stage failed at 13:17 UTC, and with it ``eco2-flow`` and the sign-off target (``build: FAILED``). No final extraction, GDS, view, sign-off or own check ran

Cause of the stop, as far as found: the router's writer found an instance pin whose chosen access point had no stored counterpart (OpenROAD detailed router, ``io::Writer::updateDbAccessPoints``, read for this). This route, like the session of its own on the first route's database that stopped with signal 11 at the same place (``dbITerm::setAccessPoint``), started from a database on which an earlier route session had stored pin access for its cells; the route stages that worked started from the patch's database or from the repair's. Why the stored access breaks the writer was not found.

Mends after the release run
---------------------------

Both went into ``eco/scripts/hold_trunks.tcl`` and ``eco/scripts/route.tcl`` at ``3bcb27f``, each after a probe of one route; the second was withdrawn at ``e374924``. No run of ``make eco2-signoff`` has used the first.

- The obstruction beside another net's Metal2 pin is cut only where the pin has no room for a via at the rule's spacing from the segment (the pin reaches less than the rule's spacing plus the layer's width from it). The probe above (first route from the release run's placement): 3 segments cut instead of 4,122, no marker and no antenna net after three rounds, and ``trunk_spacing.py`` passes.
- The route cleared the pin access that earlier sessions stored (``dbMaster::clearPinAccess`` for every index in use, ``dbITerm::clearPrefAccessPoints`` on every instance pin) before its detailed route. A probe of the third route on the release run's ``eco2_fix.odb`` (a folder of its own, ``hold_trunks.tcl`` of ``3b156b2``, 14 threads): pin access cleared on 57 masters; markers 40 18 16 16 13 13 ... 13 over the 14 passes, and the router wrote its result. 13 markers stayed after round 1: 9 between obstructions and nets (``u_mbist_log/_0497_``, ``u_solver/net20983``, ``u_gn_accum/_00184_``, ``net20963`` and the leaf net ``clknet_3_4__leaf_u_mbist_log/g_entry[2].entry_clk``) and 4 between the nets of two of the fix stage's buffers (``eco2_fix3``, ``eco2_fix12``) and their neighbours. The same 13 stayed after rounds 2, 3 and 4. But the later calls of the session dropped wires: round 2 found only 523 of the 36,283 nets around its markers with a wire, and the stage ended with ``eco_route: 37106 nets with two pins or more have no wire``. The release run's routes, whose rounds ran without the clearing, kept every wire. The clearing was withdrawn at ``e374924``; the route stage is again that of ``3b156b2`` apart from the narrower cut.

What is left for release 1.2
----------------------------

- A run of the ECO's stages with the narrower cut, from the route stage, a way past the third route's stop, and then the release run through ``make eco2-signoff``.
- Whether the fix stage's +0.162 ns holds on an extraction: its buffers have not been through a finished route.
- A run of the ECO's stages with the narrower cut was started in the release run's clone at ``e374924`` from the route stage and stopped in its first pass, to leave the machine to a last probe: the fix stage again on the release run's second route without clearing the guides (the same 12 buffers, +0.162 ns), then the third route of ``e374924`` with ``hold_trunks.tcl`` of ``3b156b2``. Its main passes ended with no marker (163 21 18 0), and the router stopped again with ``DRT-0300`` as it wrote its result. The guides are therefore not the cause of the stop.
- Why a route on a database with stored pin access from an earlier route stops the writer (``DRT-0300``, signal 11) was not found, and the one workaround tried broke the session's later calls. Until it is found, the third route cannot run on the fix stage's database.
- The 13 markers of the third route with the pin access cleared (the last probe, which kept the guides, had none): whether the narrower cut removes the 9 against obstructions was not tried. The third route, unlike the second, holds the trunks that the earlier routes laid again (the second route's list takes every trunk not on 1.0's wire); giving the third route the same list is the other step not yet tried.
