=====================================================================
Release 1.3: the held read result's mend and diodes at the SRAMs
=====================================================================

Why
===

Two faults were open in every laid-out release. A write, or a read answered ``BUSY``, between
a ring read and its fetch discarded the read result (interface specification, configuration
ring; mended in release 1.2's RTL, ``runs/eco2-fetch.rst``), and release 1.0's GDS breaks the
kit's antenna rule at a gate inside ``g_meas[1]``'s SRAM (259.4 on Metal3 against 200,
``runs/ant-diodes.rst``). Release 1.2 carries the first mend on a layout that failed sign-off,
and release 1.0.1 the second on a layout without a final database. Release 1.3 puts both into
one layout on release 1.0's final database and signs it off.

What the release is
===================

- RTL and bench: release 1.1's and 1.2's patches (``eco/rtl.patch``, ``eco/tb.patch``,
  ``eco/eco2/rtl.patch``, ``eco/eco2/tb.patch``), unchanged. ``test_fetch_hold`` of the bench run
  ``ring`` fails on release 1.1's RTL and passes on 1.2's (``runs/eco2-fetch.rst``).
- Constraints: release 1.2's ``eco/eco2/sdc.patch`` and, on top, ``eco/eco3/sdc.patch``:
  ``ring_rst_n`` gets the ring ports' budget in ``shift``, 0 to 20 ns, in place of 25% of the
  shift period (10 ns). The locked limits now give ``rst_n`` a window in ``shift`` of 0 to 25%
  of the period, which release 1.2's constraints already had. ``signoff run
  signoff/rsm_eco3.toml --early build/flow/scan.odb`` passed ``sdc`` 30 of 30 (and ``lock``,
  ``exceptions``, ``constrained``) in the run's clone.
- Layout (``eco/eco3.mk``, ``make eco3-flow``): release 1.2's synthesis, patch and placement of
  the new cells run in this release's folder ``build/eco3/flow`` on its own patched copy
  ``build/eco3/src``; the stages after them are the release's own:

  #. ``eco3-grt`` (``eco/eco3/grt.tcl``): every wire taken off; each cell input that the patch
     joined to an input port's own net moved behind the port's buffer; the diodes of release
     1.0.1 (``eco/ant/diodes.tcl``); a full global route with 1.0's layer adjustments; on its
     parasitics, electrical repair of the ECO's nets, setup repair (no buffer removed) and hold
     repair; the repair's cells legalised with every cell of 1.0 and every diode locked, and a
     cell of 1.0 that a repair resized kept in place or set back to its size
     (``eco/scripts/settle.tcl``).
  #. ``eco3-route`` (``eco/eco3/route.tcl``): the detailed route of every net with the clock
     trunks' double-width rule; the stage stops on any marker; up to three antenna rounds,
     each kept only with no marker and with a SPEF that lists every net's pins.
  #. ``eco3-extract``, ``eco3-fix`` (``eco/eco3/fix.tcl``): on that route's extraction, a
     buffer after each driver with an output slew above 0.45 ns on a path within 0.3 ns of
     zero, and one in front of each macro input over its slew limit, driving that pin and its
     diode.
  #. ``eco3-route2`` (``eco/eco3/route2.tcl``): every wire taken off again, a full global route,
     and the detailed route and antenna rounds of ``eco3-route``.
  #. ``eco3-final``: extraction and release 1.2's slack gate; ``final.odb`` is the second
     route's database.

- Sign-off configuration ``signoff/rsm_eco3.toml``: the locked limits, the patched constraints,
  a ``[frozen]`` table on 1.0's ``final.odb`` (ports, pins, pin order, outline, clock tree,
  placement; the 299 cells that the patch removes are listed), and the release's goals: no
  cell moved, at most 299 removed, at most 5,000 added.
- Release 1.2's route, repair and fix stages (``eco2-route`` to ``eco2-final``) and release
  1.0.1's stages (``eco/ant.mk``) are not used.

The run
=======

A clone of ``main`` at ``758588a`` and its later commits (pulled into the same clone; each
stage's stamp is the hash of its inputs' contents, so a stage ran again only where an input
changed), with 1.0's stage results copied from the clone of the release-1.0.1 run, whose
``route.odb`` and ``final.odb`` have the release MD5s ``945a3655`` and ``f208b6bf``. Routes on
14 threads, other stages on 8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, patch, placement of the new cells (release 1.2's)
     - 74 s, 47 s, 111 s
     - 636 cells added and 299 removed, as in every run of release 1.2; setup -0.782 ns and hold
       -0.065 ns on placement estimates (the ECO's logic), as in release 1.2's runs
   * - ``eco3-grt``
     - 571 s
     - 748 cells of the ECO (the patch's and placement's); ``u_ring_node/eco2_635/B`` moved from
       the port ``ring_in_valid`` to ``port_net_209`` behind ``port_buffer_209``, the only such
       pin; 3,496 diodes, on average 21.98 um and at most 97.45 um from their pins. Global
       route: no overflow at the end. Before the repair setup -0.275 ns
       (``u_regfile/cfg_range_scale[7]`` to ``g_lane[0].u_lane/position7[25]``), hold -0.004 ns.
       Repair: 58 buffers in 63 of the ECO's nets; setup 70 buffers, 151 cells sized up and 80
       pin swaps in its own view (+0.208 ns), then 86 of 1.0's resized cells set back to their
       size for want of room; 54 hold buffers. After: setup -0.044 ns, hold +0.036 ns on the
       global routes; the router kept the double-width rule on every clock net
   * - ``eco3-route``
     - 2,146 s
     - markers 38,656 ... 10 10 0 after 8 passes; 104 antenna nets; round 1: no marker, 2 antenna
       nets; round 2: no marker, 0 antenna nets, kept
   * - Extraction of that route
     - 110 s
     - setup **-0.461 ns** (``u_regfile/rdata[4]``), TNS -1.965 ns, hold +0.017 ns. All 14
       endpoints below zero are the ECO's table read-back (``u_regfile/rdata``,
       ``u_geometry/select20``). Slew: ``A_BIST_ADDR[6]`` of ``g_tile[1]``'s and
       ``g_tile[3]``'s SRAMs at 0.65 ns against 0.60 (both on ``net16000``, one of 1.0's
       nets, lengthened by the diodes' branches). Fanout: 62 of 1.0's nets over 8, each only
       by the diodes at its macro inputs, which OpenSTA counts and sign-off does not
       (``runs/eco1-redesign.rst``)
   * - ``eco3-fix``
     - 56 s
     - 2 buffers in front of the two ``A_BIST_ADDR[6]`` pins and their diodes; 32 buffers after
       drivers with slews of 0.45 to 1.57 ns on 62 paths within 0.3 ns (``nand4_1``,
       ``a221oi_1``, ``nand3_1`` and others of the ECO and of 1.0's geometry unit); setup
       +0.262 ns and hold +0.017 ns in its own view, the split nets estimated
   * - ``eco3-route2``
     - 2,327 s
     - the stage's own full global route (no overflow; the router dropped the double-width rule
       on ``clknet_4_7__leaf_clk`` for its own planning, and the database kept it); markers
       39,060 ... 1 1 0 after 12 passes; 64 antenna nets; round 1: no marker, 1 antenna net;
       round 2: no marker, none, kept. A first start of this stage was stopped in its global
       route: the output's name was set before ``flow/scripts/open.tcl``, whose own global
       ``name`` replaced it, so the stage would have written ``Metal5.odb``
   * - Extraction and slack gate of the second route
     - 116 s
     - setup **+0.252 ns**, hold **+0.029 ns**, ``slack_gate: PASS``. Slew: ``A_BIST_WEN`` of
       ``g_tile[1]``'s SRAM at 0.845 ns against 0.595, the inputs of ``wire15125`` and
       ``wire15070`` at 2.58 and 2.57 ns against 2.51. Capacitance: ``hold22604/X`` 0.393 pF,
       ``hold23150/X`` 0.373 pF and ``u_mbist/bank_fail[2]`` 0.364 pF against 0.300; many
       SRAM outputs within 0.01 pF of their 0.064 pF (``g_tile[2]``'s ``A_DOUT[56]`` at 0.0636).
       All on 1.0's nets at the SRAMs (BIST controls, tile write data behind hold buffers, a BIST fail flag). ``signoff run signoff/rsm_eco3.toml --only
       electrical`` on this database: failed on the same pins (slew and capacitance in every
       mode and corner); ``port_buffers`` passed; its note: "antenna diodes count as
       capacitance, and not as fanout"
   * - ``eco3-extract2``, ``eco3-fix2``
     - 57 s (fix)
     - 21 pins within 15% of their slew limit and 18 drivers within 15% of their capacitance
       limit: 8 ``sg13g2_buf_8`` after drivers (the three over their limits, the weak drivers
       of ``g_meas[1]``'s address inputs and of a BIST enable, and one of 1.0's flops), 13
       ``sg13g2_buf_4`` after SRAM outputs near their limit, each with a diode at its input,
       and 5 ``sg13g2_buf_4`` in front of BIST inputs of ``g_tile[1]`` and ``g_tile[3]``
       whose drivers are already ``sg13g2_buf_8``: 28 buffers, 13 diodes; setup +0.252 ns and
       hold +0.029 ns in the stage's view
   * - ``eco3-route3``, first form (``route2.tcl``)
     - about 1,700 s
     - markers 38,882 ... 17 17 1 1 1 1 after 14 passes: one short between ``VDD`` and
       ``net23637`` on Metal3 at (358.94, 619.82) um, at a supply via stack over the row
       boundary beside the ECO's ``u_geometry/eco2_318``. The stage stopped on it. The same net
       kept a short against ``VDD`` through release 1.2's routes with obstructions
       (``runs/eco2-fetch.rst``); ``eco3-route`` and ``eco3-route2`` laid it clean
   * - ``eco3-route3`` with marker rounds that take off the marker's own net
     - stopped
     - the main passes as above; round 1 took ``net23637``'s wire off and the router laid it
       onto the same short (16 6 4 1 ... 1); round 2 the same; stopped in round 3
   * - ``eco3-route3`` with marker rounds over boxes of 10, 25 and 50 um (``bd7a0f6``'s
       ``route3.tcl``)
     - about 2,400 s, stopped
     - the main passes as above (the same input, so the same route); round 1 took the wires of
       84 nets within 10 um of the marker off (303 47 28 1 ... 1), round 2 those of 243 nets
       within 25 um (523 57 53 1 ... 1): the same short at the same place each time. Stopped in
       round 3 (615 nets within 50 um), to leave the time for the release run of the best
       routed database. Why the router lays this net onto the via stack after the electrical
       fix, and not before it, was not found

The best routed database
========================

The three attempts at a route that meets every target (the first route, the second after the
setup and slew fix, the third after the electrical fix with margins) each left a miss. The
second route is the best routed database: no marker, no antenna net, setup and hold met on its
extraction; its misses are slews and loads over their limits on 1.0's nets at the SRAMs. The
third route's database meets those limits in the fix stage's view but has a short between a
signal net and ``VDD``. The release run therefore judges the second route
(``ECO3_LAST=eco3_route2``, ``eco/eco3.mk``); the fix2 and third-route stages stay in the
release's stages, and ``make eco3-flow`` without ``ECO3_LAST`` runs them.

The release run
===============

``ECO3_LAST=eco3_route2 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record ANTENNA_THREADS=4 make
eco3-signoff`` in the same clone at ``bd7a0f6``, from 20:49 UTC. The clone was cloned at
``e1a39f8`` with 1.0's stage results copied in and pulled forward to each commit named above;
no stage ran from inputs other than those of ``bd7a0f6`` (each stamp is the hash of the
inputs' contents). The final stage extracted the second route again (112 s) and its slack gate
passed; ``final.odb`` is ``eco3_route2.odb`` (MD5 ``a89e2511``).

- ``release-1.0: PASS final.odb f208b6bf0e5d40161fe734bc20658674 as released``.
- GDS (19 s) and the strict antenna deck on it: ``antenna_gds: PASS no gate over 220, 0
  gates between 200 and 220`` (1,118 s on 4 threads); every rule of the deck has 0 items.
- Sign-off (``build/signoff/rsm_eco3``): SIGNOFF FAIL rsm_eco3 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record.
  ``electrical`` failed 18 of 28 items, slew and capacitance in every mode at every corner, at
  the pins listed above (``A_BIST_WEN`` of ``g_tile[1]``'s SRAM 0.737 ns against 0.595 at slow,
  0.634 against 0.476 at typical, 0.541 against 0.38 at fast; ``wire15125/A`` 2.531 ns against
  2.507; ``hold22604/X`` 389.3 fF, ``hold23150/X`` 369.2 fF and ``u_mbist/bank_fail[2]`` over
  300 fF); fanout and ``port_buffers`` passed. ``slack`` 63 of 63, ``sdc`` 30 of 30,
  ``frozen`` 7 of 7, ``routing`` 6 of 6, ``antenna``, ``lvs`` 12 of 12, ``rtl`` 7 of 7,
  ``equiv`` 6 of 6, ``gatesim`` 24 of 24, ``bench`` 16 of 16, ``coverage`` 9 of 9,
  ``mutants`` 2 of 2, ``crossings`` 8 of 8, ``clocks`` 24 of 24, ``power`` 4 of 4, ``ir`` 2 of
  2 passed.
- Own checks on the same database, run by hand with the commands of ``eco/signoff.sh`` while
  sign-off's ``drc`` ran (logs in the clone's ``build/own``): ``clock tree: PASS clk insertion
  2.670 skew 0.450, ring_clk insertion 1.128 skew 0.117 ns``; ``em: PASS worst segment 0.968
  (VSS Metal1), via 0.290 (VDD TopVia1)``; ``clock trunks: PASS 1220 trunks with
  clock_double, 17433 segments at double width, 5311 taper at pins, 0 taper between pins``;
  ``check_floorplan: 0 failed``; ``scan-shift: PASS 8 chains``; ``xcheck: PASS rtl and
  netlist``; the view readers ran to their end with no error. The IR and EM report, run by
  ``make eco3-signoff`` after sign-off: ``VDD`` 5.308 mV (0.442%) at peak power and 0.553% at
  1.25 times, ``VSS`` 0.385% and 0.481%, both met. ``make eco3-signoff`` runs the same own
  checks again after sign-off; their verdicts there were not all in when this record was
  written.
- Recovery and removal from the reset pins in ``shift`` on the views' SPEF (``make
  eco3-reset-paths``): removal +0.563 ns (``rst_n``, ``g_bank[3].u_update/sat``) and +0.320 ns
  (``ring_rst_n``, ``u_ring_node/u_core_sync.stage1``) at fast, +1.645 and +0.965 ns at slow;
  recovery +24.490 and +17.677 ns at slow, +27.808 and +18.959 ns at fast.
- Table read-back paths (``make eco3-new-paths``): setup +0.601 ns at slow (select to read
  hold), worst of the views +0.252 ns; hold at fast at least +0.362 ns (to the select
  register), worst of the views +0.038 ns.
