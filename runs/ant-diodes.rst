=====================================================
Release 1.0.1: antenna diodes at the SRAM macros
=====================================================

Why
===

An antenna measurement on release 1.0's GDS, with the metal and gates inside the SRAM macros,
found a gate over the kit's ratio of 200 behind an input of ``g_meas[1]``'s SRAM (net
``net23014``, pin ``A_BIST_ADDR[7]``: 261 on Metal3). Sign-off's ``antenna`` and ``routing``
checks, like the flow's ``check_antennas``, work from the router's antenna model, which holds
no metal or gate inside a macro, and they passed release 1.0 (``signoff/pending`` row
``rsm:antenna:gds``).

The own check
=============

``scripts/antenna_gds.sh`` (``make antenna-gds`` on release 1.0's GDS, ``make ant-antenna-gds``
on release 1.0.1's) writes a stricter copy of the kit's KLayout antenna deck into its output
folder at run time: a diode counts for a layer only where that layer's metal joins it, and the
flag that lifts a net with any diode to the diode limit is dropped, so a driver or diode that
only a higher metal joins does not protect the lower layers. ``scripts/antenna_gds.py`` reads
the report: every gate over 200 is listed with its cumulative ratio; a gate up to 220 stands,
as the request allows; one over 220, an item of any other rule, or a report that cannot be
read fails. ``tests/cases/antenna/run.sh`` runs the reader on four small reports cut from a
probe's report (over 220: FAIL; 200 to 220: PASS; no item: PASS; cut off: FAIL), 4 of 4 as
expected at the commit of this record.

The first run of the deck on release 1.0's GDS stopped at its end, because KLayout resolved the
relative report path from the GDS's folder. KLayout exited 0, and the script failed on the
missing report as written. The script now passes absolute paths.

Release 1.0's GDS
-----------------

This session's clone ``/work/r15`` (a fresh clone of ``ad74b30``, build folder empty) rebuilt
1.0's stages with ``make final``: ``route.odb`` ``945a3655`` and ``final.odb`` ``f208b6bf``, the
release MD5s (synth 74 s, grt 1,048 s, drt 1,192 s, eco 1,785 s, eco2 2,155 s, final 104 s).
``make gds`` streamed it. ``make antenna-gds ANTENNA_THREADS=2`` (deck 1,447 s):

.. code-block:: text

   Ant.b_Metal3     4     (Metal4, Metal5, TopMetal1, TopMetal2: the same 4 polygons)
   gate at (202.500, 1556.403) um: 259.4 up to Metal3, first over 200 on Metal3: over 220
   gate at (202.500, 1554.590) um: 259.4 up to Metal3, first over 200 on Metal3: over 220
   gate at (843.380, 1781.043) um: 215.2 up to Metal3, first over 200 on Metal3: stands (200 to 220)
   gate at (843.380, 1779.230) um: 215.2 up to Metal3, first over 200 on Metal3: stands (200 to 220)
   antenna_gds: FAIL 2 gates over 220 (worst 259.4 up to Metal3)

Each gate is two polygons 1.8 um apart. The first lies inside ``g_meas[1].u_sram/u_macro``
(``RM_IHPSG13_1P_512x32_c2_bm_bist``), the second inside ``g_tile[0].u_sram/u_macro``
(``RM_IHPSG13_1P_512x64_c2_bm_bist``), both found by a look-up of the instance whose box holds
the point on ``final.odb``. The reported fault (261 on Metal3) is the first; its figure here is
259.4. So the check fails on the layout that has the fault.

The mend
========

``eco/ant/diodes.tcl`` puts an ``sg13g2_antennanp`` at each input pin of each of the 14 macros
and at each standard-cell input that a macro output drives. ``eco/ant/route.tcl`` runs on 1.0's
``final.odb``: fillers out, incremental global route opened, the diodes inserted, legalised
with every other cell locked, the global route closed, the clock trunks' double-width rule
put back, every wire taken off, fillers back, and a full detailed route; then up to three
antenna rounds as in 1.0's ECO stage. 1.0's own ECO rounds (``flow/scripts/eco.tcl``, twice)
and final stage (``flow/scripts/eco_antenna.tcl``) follow unchanged, in the release's own build
folder (``eco/ant.mk``, ``make ant-flow``). ``signoff/rsm_ant.toml`` has the same locked limits,
a ``[frozen]`` table on 1.0's ``final.odb`` that keeps ports, pins, pin order, outline, clock
tree, placement and logic, and its own goals: no cell moved or removed, at most 4,000 added.

A probe of the frozen check on 1.0's ``final.odb`` with the diodes placed and not routed
(``signoff run --only frozen``, scratch configuration, not committed): 7 of 7 passed, and the
diodes count as no added cell (``cells_added=0``).

The run in ``/work/r15``
========================

The working tree of the commit that adds this record, in the clone above, from 1.0's release
``final.odb``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ``ant_route``
     - 2,920 connected macro inputs and 576 cell inputs behind 576 macro outputs: 3,496 diodes;
       after legalisation a diode lies 21.96 um from its pin on average and 97.45 um at most
       (the macro halo is 10 um); 102,035 wires taken off; the route ended with 0 markers;
       ``check_antennas`` 18 nets; round 1: 0 markers, 1 net; round 2: 0 markers, 0 nets, kept
       (its SPEF lists the pins of every net). 2,087 s on 14 threads.
   * - ``eco`` (1.0's ECO round on that database)
     - extraction: setup +0.275 ns, hold +0.037 ns; the round repaired because of slew or
       capacitance misses (3,204 nets touched) and laid every wire again: 41,083 ... 13 13 1 1
       1 1 1 1 markers over 14 passes, 15 antenna nets. Its first antenna round ended with 1
       marker and 2 antenna nets and was not kept, so ``eco_route.odb`` is the reroute with 1
       marker and 15 antenna nets. 1,784 s.
   * - ``eco2`` (the second round)
     - extraction of ``eco_route.odb``: setup -0.665 ns, hold +0.043 ns; repairing and laying
       every wire again when this record was written
   * - ``final``, views, sign-off
     - not reached in this session

1.0's ECO stage does not look at the markers of its main reroute, and keeps that reroute when
an antenna round leaves a marker; its final stage runs no antenna round. On 1.0's own layout
both rounds ended clean. On the diode layout the first round did not, and its setup fell from
+0.275 to -0.665 ns. Why was not looked into in this session. The release's stages after the
route stage are 1.0's, unchanged, so nothing in them stops on a marker or an antenna net; the
sign-off's ``routing`` and ``antenna`` checks would.

Probes of the strict deck on the route stage
--------------------------------------------

``ant_route.odb`` was streamed by ``make gds`` with ``FINAL_DB`` pointed at a copy of it, in
scratch folders, and ``scripts/antenna_gds.sh`` ran on the GDS.

- Before the antenna rounds (the route's first ``ant_route.odb``): 20 gates over 200, 14 of
  them over 220 (worst 432.5 up to Metal5), all in pairs 1.6 to 2.0 um apart. The same route
  had 18 nets over the ratio in ``check_antennas``, which the rounds then mended; which of the
  gates are those nets was not looked up.
- After the antenna rounds (the route stage's result, ``ant_route.odb`` MD5 ``669b3e29``;
  deck 1,744 s on 4 threads):

  .. code-block:: text

     Ant.b_Metal3     2     (Metal4, Metal5, TopMetal1, TopMetal2: the same 2 polygons)
     gate at (555.690, 807.700) um: 201.8 up to Metal3, first over 200 on Metal3: stands (200 to 220)
     gate at (554.805, 806.100) um: 201.8 up to Metal3, first over 200 on Metal3: stands (200 to 220)
     antenna_gds: PASS no gate over 220, 2 gates between 200 and 220, in .../rsm.gds

  No gate inside a macro is over 200 any more. The one gate left over 200 is the ``D`` input
  of ``g_lane[0].u_lane/doppler_position10[21]`` (``sg13g2_sdfrbpq_1``, net
  ``g_lane[0].u_lane/_00320_``), found by the same look-up; ``check_antennas`` passed it.
  This is the route stage only: the ECO rounds after it lay every wire again, so the release's
  GDS must be measured again.
