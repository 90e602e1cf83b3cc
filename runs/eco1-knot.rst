===============================================
Release 1.1: the route knot in the table core
===============================================

The partial route of release 1.1 ended after 14 passes with 20 markers, and the first repair round left 27 after 12 more passes. Every one of them lies in a patch of 30 x 27 um (x = 212.7 to 242.5 um, y = 589.5 to 616.8 um) in the core of the backscatter table, next to the root of the geometry unit's clock trunk. All 20 markers of the route are still in the round's report, with the same coordinates and nets, so after 12 passes of the round none of them was gone and 7 more were there. This record sorts those markers by net and rule and measures the placement and the wiring around them.

What was read
=============

The route's marker report and its reports after passes 2 to 14, the round's reports after passes 2 to 12, the list of 1,772 changed nets and the cell counts of the patch report were read. ``eco1_place.odb`` and ``eco1_droute.odb`` were opened with the ``odb`` Python module. Cells do not move in the route (all 280,331 instances have the same place in both), so the places below hold for both databases. Because the route session takes the wires off the changed nets, ``eco1_place.odb`` still has release 1.0's wires on every net, and a start net counts as moved by the router when its wire shapes differ between the two databases. Release 1.0's ``final.odb`` was not opened, the round's own database does not exist, and no router, extraction or timing was run. The nets of the 7 markers that only the round reports were therefore looked at in ``eco1_droute.odb``.

The markers
===========

Four groups make up the knot. No marker touches a pin of a new cell.

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Layer
     - Nets
     - Route
     - Round 1
   * - x = 212.4 to 214.8, y = 606.3 to 607.8, on the pins of start cell ``u_geometry/_45687_`` (``sg13g2_a221oi_1``)
     - Metal2
     - inputs ``g_table[32].entry[6]`` (A1), ``net17630`` (A2), ``g_table[11].entry[6]`` (B1) and ``net17652`` (B2) against the output of table clock gate 60
     - 6
     - 10
   * - x = 237.2 to 238.2, y = 599.0 to 599.5, on pins ``g_table[43].u_gate.u_cell/SCE`` and ``_45834_/A``
     - Metal2
     - ``net19987`` and ``select20[37]`` against the trunk net ``clknet_0_u_geometry\/gclk``
     - 6
     - 9
   * - x = 240.4 to 242.5, at y = 589.7, 604.8 and 612.4
     - Metal2, Metal4
     - ``g_table[16].entry[6]``, ``g_table[39].entry[4]``, ``g_table[47].entry[7]``, ``g_table[52].entry[3]`` and ``_13909_`` against VDD
     - 7
     - 7
   * - x = 239.5, y = 616.7
     - Metal2
     - ``g_table[16].entry[6]`` alone
     - 1
     - 1

The first two groups are pin access under a double-width wire that the router moved. Clock gate 60's output (``u_geometry/g_table[60].u_gate.gclk``, two pins) turned east in release 1.0 at y = 604.6 to 605.0 um, below ``_45687_``, on its 0.4 um Metal2 wire. After the route 5 of its 8 shapes are replaced by 8 new ones, and the wire goes straight up at x = 212.68 to 213.08 um from y = 605.4 to 608.4 um, over the B pins of ``_45687_`` and then past its A pins. The trunk net from ``clkbuf_0_u_geometry\/gclk`` (``sg13g2_buf_16`` at x = 227.5 to 239.5, y = 585.9 to 589.7 um) has 39 of its 88 shapes replaced. In release 1.0 it crossed the second group's row on Metal3 (x = 237.4 to 237.8, y = 597.9 to 600.4 um). After the route it stays on Metal2 there and jogs east to x = 238.04 um, over the pins. Both nets carry ``clock_double``, and neither ran over these pins in release 1.0.

The third group sits under the 20 um TopMetal1 VDD stripe at x = 232 to 252 um. Its via stacks, 5.62 um wide (x = 239.19 to 244.81 um), stand on every VDD rail (every 7.56 um in y) and take Metal2 to Metal4 over that width. Vertical Metal2 and Metal4 wires of four entry nets and one start net were laid inside that width, across the stacks.

An excerpt of the route's report::

   violation type: Metal Spacing
   	srcs: net:u_geometry/g_table\[11\].entry\[6\] net:u_geometry/g_table\[60\].u_gate.gclk
   	bbox = (213.0800, 606.3350) - (213.4950, 606.6250) on Layer Metal2
   violation type: Short
   	srcs: net:u_geometry/net19987 net:clknet_0_u_geometry\/gclk
   	bbox = (237.9800, 599.1950) - (238.0400, 599.5050) on Layer Metal2
   violation type: Short
   	srcs: net:u_geometry/g_table\[52\].entry\[3\] net:VDD
   	bbox = (241.3400, 604.6550) - (241.5400, 604.9450) on Layer Metal4

Counts
======

.. list-table:: Markers by rule
   :header-rows: 1

   * - Rule
     - Layer
     - Route (20)
     - Round 1 (27)
   * - Short
     - Metal2
     - 11
     - 15
   * - Short
     - Metal4
     - 4
     - 4
   * - Metal Spacing
     - Metal2
     - 5
     - 8

.. list-table:: Markers by the kinds of net they name
   :header-rows: 1

   * - Nets
     - Route
     - Round 1
   * - changed entry net and VDD
     - 6
     - 6
   * - other start net and trunk
     - 6
     - 8
   * - table clock gate output and other start net
     - 4
     - 6
   * - changed entry net and table clock gate output
     - 1
     - 3
   * - changed entry net alone
     - 2
     - 2
   * - other start net and VDD
     - 1
     - 1
   * - other start net alone
     - 0
     - 1

.. list-table:: Nets at the markers
   :header-rows: 1

   * - Kind
     - Nets
     - In the changed list
     - Rule
     - Moved by the router
     - Markers, route
     - Markers, round 1
   * - changed entry net
     - 6
     - yes
     - default
     - laid anew
     - 9
     - 11
   * - table clock gate output
     - 1
     - no
     - ``clock_double``
     - yes
     - 5
     - 9
   * - trunk
     - 1
     - no
     - ``clock_double``
     - yes
     - 6
     - 8
   * - supply (VDD)
     - 1
     - no
     - special net
     - no
     - 7
     - 7
   * - other start net
     - 3 (5 in round 1)
     - no
     - default
     - yes, every one
     - 11
     - 16

The other start nets are ``net17652``, ``net19987`` and ``_13909_`` in the route, and also ``net17630`` and ``select20[37]`` in the round. None of the nets at a marker except the six entry nets is on the changed list.

The new branches
================

Every one of the 512 entry nets got exactly one new pin, the A2 input (256 nets) or the B1 input (256 nets) of a new ``sg13g2_a22oi_1``. The six at the markers are these (cell centres, routed length of the whole net, which also reaches a scan input and a start gate):

.. list-table::
   :header-rows: 1

   * - Entry net
     - Flop at (um)
     - New cell
     - Cell at (um)
     - Distance (um)
     - Routed (um)
   * - ``g_table[11].entry[6]``
     - 198.5, 610.5
     - ``eco1_573``
     - 341.8, 459.3
     - 294.5
     - 373.7
   * - ``g_table[16].entry[6]``
     - 183.6, 606.7
     - ``eco1_607``
     - 261.6, 455.5
     - 229.2
     - 264.9
   * - ``g_table[32].entry[6]``
     - 207.1, 602.9
     - ``eco1_582``
     - 277.4, 746.5
     - 214.0
     - 353.3
   * - ``g_table[39].entry[4]``
     - 151.9, 576.5
     - ``eco1_450``
     - 400.8, 727.6
     - 400.1
     - 445.5
   * - ``g_table[47].entry[7]``
     - 233.0, 655.8
     - ``eco1_704``
     - 394.1, 463.1
     - 353.8
     - 458.5
   * - ``g_table[52].entry[3]``
     - 93.4, 493.3
     - ``eco1_377``
     - 237.6, 723.9
     - 374.8
     - 457.5

Distances are Manhattan, flop to new cell. Each of these branches climbs or drops 144 to 231 um of the table's 230 um height, to a new cell beyond the top or bottom row of entry flops. Of the 320 new ``sg13g2_a22oi_1`` cells in ``u_geometry``, 183 lie outside the rows of the entry flops (54 below y = 478.2 um and 129 above y = 708.8 um), and 35 lie in the rows of the knot box. Over all 512 entry nets, the distance from flop to new cell has a median of 233 um, a 90th percentile of 397 um and a maximum of 546 um.

The knot box
============

The box of x = 195 to 265 um and y = 555 to 625 um holds the markers, the trunk root buffer, 8 of the 64 table clock gates and 27 of the 512 entry flops.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - new cells with their centre in the box
     - 1 (``u_geometry/eco1_96``, ``sg13g2_a22oi_1``), 4 touch it
   * - changed nets with a pin in the box
     - 68 (59 entry nets)
   * - changed nets whose pin bounding box overlaps the box
     - 280 (243 entry nets)
   * - entry nets with wire in the box, before and after the route
     - 73 and 140
   * - entry nets with wire in the box that have neither flop nor new cell there
     - 111
   * - placed cell area without fill
     - 4,319 of 4,900 um2 (88.1%)
   * - connected signal pins
     - 495, or 10.1 per 10 x 10 um

The other 70 x 70 um tiles across the table are filled to between 57.6% and 80.4%, and hold 7.3 to 14.4 pins per 10 x 10 um. The box is the fullest tile of the table, while its pin density is ordinary. The 140 branches that lay wire in the box have a median flop-to-cell distance of 280 um, the other 372 one of 214 um, and 87 of the 140 run north.

.. list-table:: Wire in the box (um)
   :header-rows: 1

   * - Nets
     - Before the route
     - After the route
   * - changed entry nets
     - 3,364
     - 10,712
   * - start nets with ``clock_double``
     - 2,131
     - 1,986
   * - other start nets
     - 10,988
     - 11,230
   * - Metal2, every net
     - 3,152
     - 5,132
   * - Metal4, every net
     - 3,575
     - 6,846
   * - total
     - 16,482
     - 23,929

"Before" is release 1.0's wiring as kept in ``eco1_place.odb``. The entry nets' wire on the two lower vertical layers went from 366 to 5,602 um. At a 0.48 um pitch a 70 um box has about 10,200 um of track on each vertical layer, before pins and the VDD and VSS stacks take their share. Metal2 is now at half of that and Metal4 at two thirds. The router also changed the wires of 50 of the 51 start nets with ``clock_double`` and 127 of the 249 other start nets that have wire in the box. Some of those changes may come from the read-back trunk markers of passes 3 and 4 rather than from the knot, which this comparison cannot tell apart.

The markers after each reported pass, in the whole block and in the box:

.. list-table::
   :header-rows: 1

   * - Pass
     - 2
     - 4
     - 6
     - 8
     - 10
     - 12
     - 14
   * - Route, whole block
     - 3,989
     - 235
     - 185
     - 160
     - 98
     - 44
     - 20
   * - Route, in the box
     - 273
     - 195
     - 165
     - 159
     - 97
     - 44
     - 20
   * - Round 1, whole block
     - 64
     - 40
     - 38
     - no report
     - 38
     - 27
     - no report
   * - Round 1, in the box
     - 42
     - 40
     - 38
     - no report
     - 38
     - 27
     - no report

.. image:: eco1-knot.png

The picture shows x = 180 to 280 um and y = 540 to 640 um of ``eco1_droute.odb``. Cells are grey outlines, new cells orange, wires of changed nets green, wires of double-width clock nets blue, the supply via stacks purple outlines and the 20 markers red boxes (drawn at least 1.6 um wide). TopMetal1 is not drawn.

The third attempt
=================

The data points to wire crossing and moved clock wires, not to pin access among locked new cells. Only one new cell sits in the box, and every marker but the lone spacing marker at y = 616.7 um is on a pin of a start cell, on a double-width wire that the router moved, or on a VDD via stack. The knot is fed by long branches from the entry flops to a first multiplexer level that lies mostly beyond the table's top and bottom rows, and 111 of them only pass through the box. Their wire raised the vertical layers in the box to a half (Metal2) and two thirds (Metal4) of the track.

After twelve more passes all 20 markers were still in place, so a rip-up of the nets at the markers should take these 13 nets together: the six entry nets above, ``g_table[60].u_gate.gclk`` and ``clknet_0_u_geometry\/gclk``, and the start nets ``net17652``, ``net17630``, ``net19987``, ``select20[37]`` and ``_13909_``. The two ``clock_double`` nets did not run over these pins in release 1.0, so laying their wires back as they were, before the others are rerouted, is the first thing to try. Whether that is enough, or whether the branches must also be kept out of the box by placing the first multiplexer level next to its flops, was not tested.

What the third attempt did
==========================

The third attempt kept every new cell out of x = 195 to 265 um, y = 555 to 625 um, and gave the rounds after the route a rip-up of every net around the markers from the first round on (``eco1-route.rst``). Its route, at 7 threads, still gathered its markers in this box, and had none left after pass 13. Laying the clock wires back as they were in release 1.0 was not tried, because the route ended clean before any round needed the rip-up. The full reroute that ran beside it ended its 14 passes with 9 markers in the same place, so the knot does not come from the wires read back. Sign-off later found that none of these routes had laid the patch's 920 new nets, the multiplexer's own nets between its new cells (``eco1-route.rst``). The entry nets, whose new branches make the knot, were routed. The knot may look different once the new nets are routed too.
