=======================================
Flow settings and the tries behind them
=======================================

The flow scripts keep short comments on what each step does. The tries that led to their settings were recounted in those comments until this record took them over. The figures and record names below are as the comments gave them. No stage was run for this record.

Floorplan
=========

The tile channel between rows A and B is 140 um high. At 100 and 112 um its gcells overflowed on Metal3 and Metal5, and global routing took the double-width rule off the clock nets there.

Power grid
==========

The supply enters only at the trunk ends, so the current of the narrow Metal5 straps reaches the trunks sideways through Metal5 and the Metal1 rails in parallel. With 0.8 um straps every seven rows the rails carried about 60% of it and the rail segments beside the trunks reached 1.11 of the electromigration limit (run of ``drt-first.rst``). The 1.2 um straps every four rows carry about two thirds of it. The rails are 3.78 um apart, and the straps stay more than 1 um from them.

Under a 20 um trunk the via stacks from every rail filled Metal2 to Metal5 across the whole trunk width, and the detailed router left 832 shorts to the supply on the cells between them (``drt-first.rst``). Fourteen columns make them as wide as those under the 6 um straps, which routed clean.

Placement
=========

At a global placement density of 0.6 the standard cells packed into clusters that global routing could not clear. The density is 0.52.

The fan-out trees that ``repair_design`` built at placement from ``sg13g2_buf_1`` on the die-wide control and reset nets (the BIST read enable, ``rst_n``) carried 0.2 to 0.43 pF at 1.4 to 2.7 ns of slew after routing, and set the setup and recovery misses of the seventh ECO try (``eco-first.rst``). The smallest buffer is therefore barred from that repair, and slew and capacitance are repaired with margins of 40% and 20% below the Liberty limits (2.507 ns at slow).

Clock tree
==========

Gate cloning was added because the geometry unit's gate drove 2,691 flops from the tile channel's east end to the lane in the west, and its single subtree set the depth to which the tree builder padded every other branch. Clone groups that spanned a macro row sent their clock nets across the macros.

The leaf split was added because one leaf of ``u_mbist``'s fail clock drove two pairs of registers 500 um apart, and its clock pins saw 180 ps of slew once routed (``eco-tenth.rst``).

Without the late-branch step, the long-wire branches of the tree builder in the geometry unit's tree arrive at 3.5 ns.

Wire estimates
==============

With nominal estimates, the third route read +0.002 ns of setup at global route, -0.692 ns once extracted at nominal and -1.367 ns with the slow scaling (``eco-first.rst``), so half of that gap was the corner. The hand-off views and sign-off extract the slow corner with 1.17 times the nominal resistance and 1.10 to 1.15 times its capacitance, and the fast corner with 0.83 and 0.85 to 0.90. Placement, tree and global-route repair therefore estimate the slow corner at 1.17 and 1.15, and the fast corner at 0.83 and 0.85.

Global route
============

.. list-table::
   :header-rows: 1

   * - Layer adjustments
     - Result
   * - Metal2 0.5 and Metal3 0.35 (``drt-first.rst``)
     - Metal4 and Metal5 at 14% of their tracks against 45% and 49% on Metal2 and Metal3 (``grt.log``), detailed route in 2 h 9 min, no overflow
   * - 0.65, 0.5 and 0.15, as ``signoff help closing`` gives for IHP at this size (``route-second.rst``)
     - six gcells of the tile channel overflowed by one horizontal track each after 120 rounds

The layers keep the settings of the route of ``drt-first.rst``. The tile channel's gcells also overflowed on Metal3 and Metal5 by a track or two at the stock adjustments, which is why the channel has region adjustments of its own.

With jumpers allowed, the antenna repair put 247 jumpers on 187 nets, and the incremental route after its diodes stopped on GRT-0232 (congestion too high). With diodes only, its reroute stopped on GRT-0183 (heap underflow) on a tile's capture clock net. With ``-allow_congestion`` it ended at 0 antenna nets in four rounds (442, 15 and 1 diodes), and the detailed router takes what overflow is left (``route-fourth.rst``).

The global route of ``route-fourth.rst`` ran at 7 threads beside another run. Runs repeat exactly only at the same thread count, so the stage keeps 7 threads.

ECO
===

The resizer times the nets that it makes with wire-load models in the ECO (EST-0027), so it took ``sg13g2_buf_1`` for fan-out trees that then drove 0.2 to 0.43 pF once routed, at 1.4 to 2.7 ns of slew (``eco-first.rst``). With ``sg13g2_buf_2`` barred as well, it took the delay cells as the weakest buffers left. Eight ``sg13g2_dlygate4sd`` cells, 1 to 2 ns each, went on the scan enable and reset trees, and setup fell to -4.195 ns (``route-fourth.rst``). The smallest buffer and the delay cells are now barred from the electrical and setup repair, as in placement.

In the tenth try an electrical repair resized ``hold23549``, a global-route ``sg13g2_dlygate4sd3_1``, to ``sg13g2_buf_2``, and its path then missed hold by 0.0006 ns in sign-off (``eco-tenth.rst``). Barring the delay cells as targets did not stop a delay cell from being the one resized, so the delay cells are set do-not-touch around the electrical repairs.

With a hold margin of 0.03 ns one endpoint missed by 0.002 ns at fast in sign-off (ninth try, ``route-fourth.rst``), so the margin is 0.05 ns. In the ninth try nine hold buffers' nets drove over 300 fF at slow in sign-off (``hold23465/X`` 389.8 fF), because they are estimated in the ECO and grew in the reroute. The second electrical repair with margins was added for that.

On ``route.odb``, with only the touched nets' wires off, the router first joined the two far ends of a truncated end and a turn into one non-orthogonal segment (DRT-1010 on 77 nets). With the wires of those 2,188 nets off as well, its first pass reported 887,710 violations (shorts and minimum areas on every layer) and its next two passes did not bring them down (``eco-first.rst``). Every signal and clock wire is therefore laid again from its guides, as the first route did. Release 1.1 found the reason given for this wrong: with no extraction in its session the router continued from 1.0's wires read back from disk (``eco-first.rst``, last section, and ``eco1-route.rst``).

Extraction orders the wires again and drops the router's minimum-area patches. There were 147,254 in ``route.odb``, none in a ``final.odb`` written after extraction, and 16,383 Metal2 minimum-area misses in sign-off's routing check (``eco-first.rst``).

The full reroute leaves the global route's diodes off the new wires (44 antenna nets in the ninth try). The antenna round in a session of its own, reading ``eco_route.odb``, rewrote the clock ports' nets so that they could not be extracted (``ODB-0395 cannot order clk``, an empty ``*CONN`` for ``clk`` in the SPEF, which OpenSTA refused, ``route-fourth.rst``). In the tenth try the round, now in the ECO's session, put diodes on ``ring_clk``, an antenna net itself, so its wire changes by right. The round's database is therefore written beside the first and kept only when every SPEF net lists its pins.

Final antenna stage
===================

The ECO lays every wire again from the guides, so the diodes that the global-route stage placed no longer match the wires. The seventh ECO try ended with 73 antenna nets in sign-off (``eco-first.rst``). In ``route-fourth.rst`` the diode round of this stage added 67 diodes on 45 nets, and the router ended with no violation and 8 antenna nets. It had laid the wires of ``clk`` and ``ring_clk`` again, so that extraction could not order them (``ODB-0395 cannot order clk``, ``RCX-0114 Net clk does not start from an iterm or a bterm``), and the SPEF written then had an empty ``*CONN`` for ``clk``, which OpenSTA refused (STA-1670). The ECO's database extracts without those warnings, so the round is off unless ``RSM_ECO_ANTENNA=1`` is set.

Outline check
=============

The clock trace of the outline check goes up to 64 cells deep. With the tree builder's delay and skew buffers, the ninth ECO try's ``clk`` reached some registers through more than 20, and a limit of 20 counted 745 flops of chains 0 to 3 as on another clock (``route-fourth.rst``).

Not checked
===========

Only comments changed in the flow scripts, the make files and the outline check. With comment and blank lines stripped, every changed file is identical to its previous version. No flow stage was run. The stage stamps change with the script content, so the next run repeats every stage from the floorplan on.
