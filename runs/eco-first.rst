=====================================================
ECO stage: reading routed wires back, and a clean run
=====================================================

This record covers the ECO stage (``flow/scripts/eco.tcl``, ``make final``) on the routed database of ``route-second.rst`` (``route.odb``, third route), and the first ``make signoff`` from a fresh clone. All runs were on this machine, 15 cores; the ECO at 7 to 14 threads as named.

Fourth try: the DRT-1010 nets
=============================

``route-second.rst`` ended with the ECO's detailed route stopping on DRT-1010 (a non-orthogonal wire) and a retry that took the wires of the named nets off. The retry log, read again here, shows the same 22 errors with the same coordinates as the first attempt, after those wires were gone, so the router did not read the database again within the session::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(44.24, 1639.79) end=(44.16, 1640.52), layer Metal2 on net net3415

``route.odb`` holds for ``net3415`` (decoded with ``odb.dbWireDecoder`` in a probe)::

   PATH Metal2   POINT_EXT (44240, 1639790, 0)   POINT (44240, 1640520)
   PATH Metal2   POINT (44160, 1640520)          POINT (44240, 1640520)

Both pieces are orthogonal. The router's segment runs from the far end of the first (a truncated end, extension 0, where it entered the tile SRAM's pin off its track) to the far end of the second. Every one of the 77 nets that the two attempts named has that shape: a truncated far end and a turn on the same layer. A probe listed every net of that shape: 2,188 of 101,291 routed nets (13 of them clock nets), all 77 among them. The errors had come only from the first quarter of the router's workers, since the first error stops the pass.

Fifth try: those 2,188 wires off
================================

The ECO took the wires of the listed nets off as well as those of the 929 nets that the repair touched (1,832 more nets), then ran the detailed route (7 threads). No DRT-1010 came, but the first pass reported violations in steps of about 220,000 as its batches finished, and the next two passes did not bring them down::

   [INFO DRT-0199]   Number of violations = 887710.
   Viol/Layer      Metal1   Via1 Metal2 Metal3   Via3 Metal4   Via4 Metal5 To..l1
   Metal Spacing        0      0  35612   6648      0   5609      0    586    584
   Min Area             0      0 230850  35061      0  10744      0    359      0
   Short                0      3  47274 397919      1  48613      3  66247    817
   ...
   [INFO DRT-0199]   Number of violations = 885429.
   [INFO DRT-0199]   Number of violations = 884372.

The run was stopped in its fourth pass. The first route of the same nets had 39,735 violations after its first pass and 834 after its fourth (``drt.log``), so the router misreads far more of its routed wires than the turn shape shows. No cause inside the router was traced.

**Fix.** The ECO stage no longer routes on top of the old wires. After its repair and the incremental global route, it takes every signal and clock wire off and lays them all again from their guides, with the fillers placed first and the same options as ``flow/scripts/drt.tcl``. This costs one more full detailed route (about an hour at 14 threads) but reads no routed wire back. ``signoff help closing`` names the same cure for DRT-1231 ("Destroying every wire and keeping the guides").

Parasitics in the ECO's own timing
==================================

The ECO stage extracted with the platform's nominal rules and gave the same SPEF to both corners. Its timing then read setup -0.692 ns and hold -0.045 ns on ``route.odb``, against -1.339 and -0.064 in sign-off (``signoff-second.rst``). It now extracts once for each corner and scales as the hand-off views do (``flow/scripts/spef.tcl``: resistance 1.17, coupling 1.10, ground 1.15 for slow; 0.83, 0.90, 0.85 for fast). A probe with that extraction on ``route.odb`` read::

   worst slack max -1.367
   worst slack min -0.090

within 0.03 ns of sign-off's setup figure.

Clock tree on the extracted wires
=================================

A probe timed ``route.odb`` with ``views/rsm_slow.spef`` at the slow corner and grouped the clk registers by the clock gate above them. The late registers are behind five kinds of place:

- ``u_mbist``'s fail gate (2.740 to 3.121 ns): three skew buffers ahead of the gate, and one leaf buffer, ``clkbuf_5_15__f_u_mbist/fail_clk``, that stands at (922.6, 1092.4) um beside a dummy load and drives three fail registers at y = 1686 to 1697 um over 1,940 um of wire (0.556 ns of slew at slow).
- ``u_gn_accum``'s pipe gate (2.625 to 3.046 ns): three skew buffers ahead of the gate.
- ``u_regfile``'s tile_x0 gate (3.052 to 3.060 ns): one delay buffer ahead of it, and four more shared with tile_y0, z of step 2 and the solver's sum gate (2.95 to 2.98 ns).
- ``u_geometry``'s gate (2,691 registers, 2.500 to 3.031 ns): the late leaves sit behind ``wire20751``, ``wire20752`` and ``wire20753``, buffers that the long-wire repair put between a tree buffer and leaf buffers that the leaf placement had moved up to 800 um away. The earliest register of the whole tree (2.500 ns) is behind the same gate, so nothing ahead of the gate can come out.
- Registers hung straight on a tree net among leaf buffers, far from the tree buffer: the two tile capture registers on ``clkbuf_5_26__f_clk_regs`` (0.454 ns of slew), ``u_gn_accum/meas_odd[10]`` (0.309) and ``u_geometry/cosine19[15]`` (0.298).

``flow/scripts/eco_clock.tcl`` acts on these in the ECO stage, before the timing repair:

- ``eco_clock_trim`` takes out skew, delay and long-wire buffers (``skew_*``, ``delaybuf_*``, ``wire*``) on the way to each register later than 2.97 ns, nearest the register first, while no register behind the buffer falls below the earliest register of the tree. A probe on ``route.odb`` with the slow SPEF took out seven::

     eco: clock buffer u_regfile/delaybuf_39_clk comes out, 0.117 ns earlier at 24 registers
     eco: clock buffer u_gn_accum/skew_u_gn_accum_u_gate_pipe_u_cell_220824 comes out, 0.097 ns earlier at 792 registers
     eco: clock buffer wire20751 comes out, 0.186 ns earlier at 19 registers
     eco: clock buffer wire20753 comes out, 0.163 ns earlier at 43 registers
     eco: clock buffer u_mbist/skew_u_mbist_u_fail_gate_u_cell_220833 comes out, 0.098 ns earlier at 121 registers
     eco: clock buffer wire20752 comes out, 0.148 ns earlier at 37 registers
     eco: clock buffer delaybuf_40_clk comes out, 0.143 ns earlier at 112 registers
     eco: 7 clock buffers taken out; earliest register at 2.500 ns

- ``eco_clock_leaves`` moves a leaf buffer whose registers see more than 0.2 ns of slew at slow to the centre of those registers and removes its dummy loads, and gives a register hung on a tree net a ``sg13g2_buf_4`` of its own beside it.

A register that the trim leaves over 2.97 ns is printed. The figures after the ECO come from the final database's SPEF (below).

First make signoff from a fresh clone
=====================================

``git clone`` of ``81924d0`` into a new folder, ``build`` linked to an empty folder outside the checkout, then ``SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record make signoff``. Stage times::

   synth: done in 191 s
   floorplan: done in 8 s
   pdn: done in 13 s
   place_global: done in 124 s
   scan: done in 12 s
   place: done in 230 s
   cts: done in 141 s
   post_cts: done in 99 s
   grt: done in 1005 s

The detailed route repeated the cached run's pass counts exactly (39,735, 12,122 and 11,139 violations after the first three passes, as in ``drt.log`` of ``route.odb``), and then stopped::

   [ERROR ODB-0269] Unable to open /work/rsm-clean/build/flow/reports/drt_violations.rpt-2.rpt to write markers
   drt: FAILED

since no stage before it had made the reports folder. ``make signoff`` then went on to the views and to ``signoff run`` on a missing database (SIGNOFF FAIL, 6 passed) and wrote a ``runs/signoff.csv`` of 7 figures in the clone, which was deleted. Fixes (``d46ed0f``): the stage macro makes ``build/flow/reports``, and ``make signoff`` stops with its verdicts when the build fails. The clean run was started again in the same clone from the detailed route, at ``nice 19`` beside the ECO run below. Its detailed route took 5,934 s (sharing the cores) and passed through the same violation counts as the cached run, pass by pass::

   clean clone: 39735 12122 11139 834 171 83 79 79 26 26 21 20 20 3 3
   cached:      39735 12122 11139 834 171 83 79 79 26 26 21 20 20 3 3

and its ``route.odb`` has the same md5 sum as the cached one: every stage from synthesis to the detailed route rebuilds from a clean checkout to the same database. The clean run was stopped in its ECO stage once the patch loss below was found, since that stage ran the ``eco.tcl`` of ``d46ed0f``.

Sixth try: full detailed route in the ECO (``31fd92b`` with ``d46ed0f``)
========================================================================

``make final`` at 14 threads on ``route.odb``, 3,521 s in all. In its own timing, with the scaled parasitics of each corner (flow mode, both corners)::

   worst slack max -1.367
   worst slack min -0.090
   tns max -63.069

The clock changes were those of the probe above: the same seven buffers taken out, the two ``u_mbist`` leaf buffers moved (609 um and 23 um, one dummy load removed), and four ``sg13g2_buf_4`` added beside the far registers (``eco_clkbuf_0`` to ``eco_clkbuf_3``). Then ``repair_design`` (64 slew, 98 capacitance and 13 fanout misses; 71 buffers, 8 resized), ``repair_timing -setup`` (134 endpoints from -1.461 ns to +0.002 in its own timing, by 36 upsized cells and 13 pin swaps) and ``repair_timing -hold`` (55 endpoints, 52 hold buffers, -0.090 to +0.030). The resizer warned ``EST-0027 no estimated parasitics. Using wire load models.`` for the nets that it changed, so its +0.002 rests on wire-load estimates there. 1,429 nets were touched; then all 99,987 routed wires came off and the router laid them again::

   violations after each pass: 39986 12279 11368 915 261 157 140 69 63 25 2 2 0
   [INFO DRT-0267] cpu time = 08:31:41, elapsed time = 00:46:31

so the final database has no router violation (the first route ended at 3). Its own timing on the new wires::

   worst slack max -3.002
   worst slack min -0.059
   tns max -1015.535
   [INFO ANT-0002] Found 67 net violations.

A probe timed ``final.odb`` in ``func`` with the stage's scaled SPEF (``eco.spef.slow``, ``eco.spef.fast``). The worst clk path is the BIST read enable into a tile SRAM, -1.283 ns::

   u_mbist/mb_read$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)         3.207
   fanout15149/X (sg13g2_buf_1)    0.333 pF  2.087 slew   4.818
   fanout15147/X (sg13g2_buf_1)    0.217 pF  1.369 slew   6.336
   fanout15143/X (sg13g2_buf_1)    0.193 pF  1.218 slew   7.563
   fanout22491/X (sg13g2_buf_1)    0.214 pF  1.346 slew   8.862
   fanout15139/X (sg13g2_buf_1)    0.153 pF  0.971 slew   9.959
   ...
   g_tile[1].u_sram/u_macro/A_BIST_MEN                     11.632   slack -1.283

and the reset tree fails recovery by 0.375 ns in the same way (``fanout22472``, ``fanout22471``, ``fanout14320``: ``sg13g2_buf_1`` at 0.23 to 0.43 pF, 1.4 to 2.7 ns of slew). The fan-out trees that placement built from ``sg13g2_buf_1`` on these die-wide control nets are the cause; the ECO's repair resized cells on the paths but, with wire-load estimates on the changed nets and ``RSZ-0075 makeBufferedNet failed`` on several drivers, did not rebuild those trees. The next step is to rebuild them before routing (upsizing every ``fanout*`` buffer on a net over about 0.1 pF at the slow corner), where global-route parasitics are at hand, rather than in the ECO.

Sign-off of that database, and the lost patches
===============================================

``SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record make signoff`` in this checkout (stages cached up to ``final``) ran ``signoff run`` on that ``final.odb``. It was stopped after 58 minutes, with every check but DRC reported, once the routing check showed what follows; no ``report.json`` or ``runs/signoff.csv`` was kept from it. Its lines (log ``main-signoff-final1.out``, not committed)::

   FAIL  slack        54 of 60 items passed, 505 s
           fail recovery/shift/slow_1p08V_125C: -1.9178 ns (at least 0), rst_n to u_geometry/valid[3]$_DFF_PN0_/RESET_B; 142 of 1203 endpoints miss
           fail setup/func/slow_1p08V_125C: -0.36432 ns (at least 0), u_mbist/mb_read$_DFF_PN0_/Q to g_tile[1].u_sram/u_macro/A_BIST_MEN; 19 of 25476 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.030731 ns (at least 0), u_tile_store/write_data[44]$_DFF_P_/Q to g_tile[0].u_sram/u_macro/A_DIN[44]; 2 of 25396 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.007424 ns (at least 0), u_meas_store/rd_data[26]$_DFF_P_/Q to u_gn_accum/meas_odd[10]$_DFF_P_/D; 1 of 23876 endpoints miss
   OPEN  electrical   9 of 28 items passed
           fail slew/func/slow_1p08V_125C: 104 pins over; worst u_gn_accum/wire12912/A 3.801 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 101 pins over; worst fanout22479/X 442.3 fF (at most 300)
   OPEN  clocks       21 of 24 items passed
           fail slew/func/typ_1p20V_25C: 267.2 ps (at most 150), u_geometry/post_data[8]$_DFF_P_/CLK; 4 of 11876 pins over
   OPEN  antenna      0 of 1 items passed: 67 nets
   OPEN  routing      5 of 9 items passed
           fail rules/Min_Area/Metal2: 16383
           fail rules/Min_Area/Metal3: 2170
           fail rules/Min_Area/Metal4: 767
           fail rules/Metal_Spacing/Metal2: 24
   FAIL  lvs          12 of 13 items passed (only the stale pending row: no short, no open)
   PASS  gatesim, equiv, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, coverage, mutants, bench, size, design, lock

Against ``route.odb`` (``signoff-second.rst``): setup -1.339 to -0.364 ns (134 to 19 endpoints), hold at fast -0.064 to -0.031 ns, clock-pin slew at typical 408.5 ps at 10 pins to 267.2 ps at 4, LVS clean (the two Metal5 shorts are gone), but recovery in ``shift`` now misses by 1.918 ns behind the ECO's new ``sg13g2_buf_1`` fan-out buffers on the reset tree (``fanout22471`` to ``fanout22480``), and the routing check finds 19,320 minimum-area misses.

**Cause of the minimum-area misses.** A probe counted the ``RECT`` opcodes (the router's patches) in each database's wires: 147,254 in ``route.odb`` and none in ``final.odb``. A second probe read ``route.odb``, ran ``extract_parasitics`` and wrote the database again: it too held no patch. Extraction orders every wire again and drops the patches, and ``eco.tcl`` had written ``final.odb`` after its last extraction. The hand-off views extract in sessions of their own and never write the database, so only the ECO was hit. The same reordering was in place, from the ECO's first extraction, in the fourth and fifth tries above, where the router read the wires back; that it caused their DRT-1010 and 887,710 violations is likely but was not tested.

Seventh try
===========

``eco.tcl`` now writes ``final.odb`` before its last extraction (and copies ``route.odb`` when no repair is needed), and bars ``sg13g2_buf_1`` and ``sg13g2_buf_2`` from its electrical and setup repair, so that fan-out trees built on wire-load estimates are not made of the weakest buffers.

``make final`` at 14 threads, 2,969 s, commit ``9fc5a96``. The clock changes were the same as in the sixth try. ``repair_design`` inserted 71 buffers in 175 nets, ``repair_timing -setup`` upsized 46 cells and swapped pins on 14 (to +0.002 in its own timing), and hold repair inserted 52 buffers; 1,442 nets were touched and all 99,974 routed wires came off. The detailed route took 38 min 32 s::

   violations after each pass: 39894 11991 10957 616 114 80 21 21 2 2 1 0

``final.odb`` holds 147,202 patches (probe as above). Own timing after the route, flow mode: setup -2.786 ns, hold +0.017 ns, 73 antenna nets.

Sign-off of the seventh try
===========================

``signoff run signoff/rsm.toml -j 13 --record --only`` with every check but ``coverage`` and ``mutants`` (the RTL and bench are unchanged since they last passed, in the run of the sixth try's database the same day) and ``drc`` (two hours, left for the next session), with the hand-off views built beside it. 23 minutes::

   SIGNOFF FAIL rsm (not signed off): 21 passed; failed: slack; open: rtl, antenna, clocks, electrical; not applicable: record; not run: coverage, mutants, frozen, drc, rebuilt, levels, faults

   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  gatesim      18 of 18 items passed
   FAIL  slack        55 of 60 items passed
           fail recovery/shift/slow_1p08V_125C: -1.839 ns, rst_n to u_geometry/valid[3]$_DFF_PN0_/RESET_B; 173 of 1203 endpoints miss, by 93.83 ns in all
           fail setup/func/slow_1p08V_125C: -1.7893 ns, u_gn_accum/sw_addr[2]$_DFF_P_/Q to g_bank[3].u_update/add_from_write$_DFF_P_/D; 26 of 25476 endpoints miss, by 10.31 ns in all
           fail hold/func/fast_1p32V_m40C: -0.001587 ns, g_bank[6].u_update/b_addr[4]$_DFF_P_/Q to g_bank[6].u_sram/u_macro/B_ADDR[4]; 1 of 25396 endpoints miss
   OPEN  electrical   12 of 28 items passed (85 slew and 97 capacitance misses at slow)
   OPEN  clocks       21 of 24 items passed (279.84 ps at 4 of 11,876 pins at typical)
   OPEN  antenna      73 nets
   power_mw=92.551, ir_drop_pct=0.4035 (4.842 mV)

The project's checks on ``final.odb`` and its views (``make checks check-outline scan-shift xcheck``)::

   clock clk: insertion min 2.487 ns, max 3.004 ns (limit 3.00); skew 0.516 ns (limit 0.60)
   clock ring_clk: insertion min 1.187 ns, max 1.310 ns; skew 0.123 ns
   clock tree: FAIL clk insertion 3.004 ns over 3.00 at u_geometry/select20[55]$_DFF_P_/CLK
   em: PASS worst segment 0.752 (VSS Metal1), via 0.292 (VDD TopVia1)
   clock trunks: FAIL 3 trunks without clock_double, 167 trunk segments under double width
   check_floorplan: 0 failed
   scan-shift: PASS 8 chains (44 macro enables watched over 1932 shifts, 0 found not low)
   xcheck: PASS rtl and netlist (6 control outputs known for 1200 cycles after reset)

Against ``route.odb``: the router's violations (3) and the two LVS shorts are gone, the clock skew now meets its target (0.621 to 0.516 ns) and insertion misses by 4 ps instead of 121, clock-pin slew misses at 4 pins instead of 10, setup misses at 26 endpoints instead of 134 but by more at the worst (-1.789 against -1.339 ns), hold by 0.002 ns at one endpoint, and recovery in ``shift`` is a new miss of 1.839 ns. The ECO's repair works in a timing whose changed nets have only wire-load estimates, and the full reroute that follows moves every wire, so what it repairs does not hold. The cures for the next session: the fan-out trees of the die-wide control and reset nets rebuilt before routing (at global route, with its parasitics), the ECO back to an incremental route now that the wire reordering is known (untested), and a repair round after the reroute.

Correction from release 1.1
===========================

The cause named above for laying every wire again, that the router cannot continue from its own wires read back from disk, was wrong. Release 1.1's ECO (``eco1-route.rst``) read 1.0's ``final.odb`` from disk in a session with no extraction, took the wires off the changed nets only, and the router read the rest without DRT-1010 or DRT-0206::

   eco_route: 1772 changed nets, wires of 852 taken off
   eco_route: wires of the clock port nets taken off: clk ring_clk
   eco_route: 103871 nets keep their wires

and routed on them. The tries recorded here had extracted parasitics in the routing session before the router read the wires, which is consistent with extraction's reordering being the cause of their DRT-1010; that was not tried again with an extraction. Wires read back from disk do show two faults of their own, recorded in ``eco1-route.rst``: the tapers of the double-width trunks read as spacing markers until the router reroutes those trunks, and a rerouted clock port net loses its stub to the port pin. 1.0's ECO stages are left as they are, since changing them would change the released database.
