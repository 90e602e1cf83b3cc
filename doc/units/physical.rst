Physical design
===============

The block is one flat level in a rectangular core of 1.4:1. Fourteen SRAM macros stand in four rows along the north and south edges, and the logic fills the band between them. Synthesis runs in OpenROAD-flow-scripts (``flow/config.mk``). Floorplan, power grid, scan, placement and the later stages are the project's own OpenROAD scripts in ``flow/scripts``, and each saves a database under ``build/flow``.

Outline
-------

The outline was derived once, from the design at the RTL freeze (``c0d75df``), and is fixed since then. The core area was the cell area plus the macro area, divided by a starting utilization of 53%. Cell area excludes the synthesis buffers, which the floorplan removes, and counts each tie cell once for every pin that it will drive. The width is the square root of 1.4 times the area, rounded to the 0.48 um site, and the height is the width over 1.4, rounded to the 3.78 um row. A margin of 10.08 um in x and 11.34 um in y lies between core and die for the pins. Every later netlist is placed in this outline, and the floorplan stage reports the utilization that it gives (``outline:`` in ``floorplan.log``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (``LANES`` = 1)
   * - Core
     - 2,688.00 x 1,920.24 um (508 rows), 5.162 mm²
   * - Die
     - 2,708.16 x 1,942.92 um, 5,261,738 um² (goal at most 5,270,000 um²)
   * - Macro area (4 x 150,102, 2 x 79,720, 8 x 88,482 um²)
     - 1.468 mm²
   * - Cell area that 53% of the core leaves beside the macros
     - 1.268 mm²
   * - Core band between rows N and S
     - 928 um

``scripts/count_cells.tcl`` prints the cell count by unit from the synthesized netlist, and the synthesis step writes it to ``build/flow/cell_count.txt``. Only the lanes change with ``LANES``, so the same table gives the count for 1, 2 and 4 lanes. At the first synthesis of the full RTL it gave about 80,700, 90,000 and 108,500 logic cells for 1, 2 and 4 lanes, and ``LANES`` = 1 is the setting nearest the planned size.

Macro rows
----------

The macros are found by master and by their generate index (``g_tile[i]``, ``g_meas[i]``, ``g_bank[i]``) and placed in rows from the north and south edges inward. A macro in R0 has its pins on its south edge, and in MX on its north edge, so rows A and B face each other across the tile channel, and rows N and S face the core band.

.. list-table::
   :header-rows: 1

   * - Row
     - Height (um)
     - Orientation
     - West to east, with the channel after each macro (um)
   * - A, at the north edge
     - 191.34
     - R0
     - M0 40, T0 40, T1
   * - Tile channel
     - 140
     -
     -
   * - B
     - 191.34
     - MX
     - M1 60, T2 40, T3
   * - Gap
     - 30
     -
     -
   * - N
     - 219.77
     - R0
     - P4 60, P5 40, P6 40, P7
   * - Core band
     - the rest
     -
     -
   * - S, at the south edge
     - 219.77
     - MX
     - P0 40, P1 100, P2 40, P3

The 60 um channels after M1 and P4 line up to form the feed-through that carries tile and measured map read data down to the core band. P4 is set in so that it ends where M1 ends. Row A ends 560 um short of the east edge, which leaves the north-east corner to the tile port, and row S ends 840 um short, which leaves the south-east corner to the ring node, the register file and the BIST controller. The placer is not yet held to that corner. An inclusive region for those units made global placement diverge (GPL-0305), so it was taken out, and in the placements so far the units land in the middle of the core band. The 100 um gap in row S, left of the die middle, takes ``clk`` and ``rst_n``. Macro origins are rounded up to the 0.48 um pitch, so no channel is narrower than planned.

Every macro has a 10 um halo, a hard placement blockage that belongs to the instance, and rows are cut back by the same distance. Row pieces narrower than 110 um, which remain only in the channels between macros of a row and in the clock gap of row S, are removed, because no TopMetal1 strap pair is sure to cross them and cells there would crowd the channel. Soft blockages cover every channel between macros and the gap between rows B and N, so that the global placer keeps out of the channel mouths, while repair and clock buffers may still be placed there.

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal2 on the north and south edges, at least two tracks apart. They are placed within these regions, and the placement is repeated once the cells have a place.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Region
   * - ``map_*``
     - West
     - The west end of the tile channel, 10 um clear of rows A and B
   * - ``tile_*``
     - North
     - East of row A, from 10 um past T1 to 10 um short of the corner
   * - ``start_*``, ``pose_*``
     - East
     - Beside the core band, 10 um clear of rows N and S
   * - ``ring_*``, ``scan_*``, ``test_mode``
     - South
     - East of row S, from 10 um past P3
   * - ``clk``, ``rst_n``
     - South
     - The gap in row S between P1 and P2

Power grid
----------

The grid has Metal1 rails along the rows, Metal5 straps east-west and TopMetal1 straps north-south. TopMetal2 is not used. The straps are sized from the electromigration limit, which is 70% of half the DC current limits of the technology LEF, at the peak-workload current of 0.15 A on each rail.

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF limit
     - Design limit
   * - Metal1
     - 1 mA/um
     - 0.35 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.7 mA/um
   * - TopMetal1
     - 15 mA/um
     - 5.25 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.14 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.49 mA a cut

Each net has five trunks, TopMetal1 straps 20 um wide that run from the north edge to the south edge under the five chip straps of that net. The block supply pins are the trunk ends, 20 x 1.64 um at each edge, so each net has ten feed points of about 15 mA. A trunk needs 15 / 5.25 = 2.9 um for its current. It is made 20 um wide for static drop, because a trunk fed at both ends with 30 mA spread along 1,900 um of 0.021 ohm a square drops I R / 8, which is 8 mV at 20 um.

.. list-table::
   :header-rows: 1

   * - Element
     - Size and pitch
     - Current and limit
   * - TopMetal1 trunks
     - 20 um, five pairs, the middle pair of each group of five
     - 15 mA at a feed point, limit 105 mA
   * - TopMetal1 straps
     - 6 um, VDD and VSS pairs at a 25th of the core width (107.52 um), and one VSS tie at the east end of the tile rows
     - at most 6 mA, limit 31 mA
   * - Metal5 straps, core
     - 1.2 um, VDD and VSS pairs every 15.12 um (four rows)
     - limit 0.84 mA
   * - Metal5 straps, over the macros
     - 2 um, VDD and VSS alternating every 12.6 um
     - limit 1.4 mA each, 15 to 17 straps a macro
   * - Metal1 rails
     - 0.44 um
     - below 20 uA between straps, limit 0.154 mA
   * - Via stacks, Metal1 to TopMetal1
     - at every rail and strap crossing
     - below 40 uA, limit 0.14 mA a cut

The rail current follows from 0.15 A over about 870,000 um of rows. A rail serves two rows, so it collects 0.35 uA for each micrometre, over half the strap pitch on either side of a stack. The supply enters only at the trunk ends, so the current of the 6 um straps reaches the trunks sideways, on the Metal5 straps and the Metal1 rails in parallel. The Metal5 straps are 1.2 um wide every four rows, so that they carry about two thirds of it. A Metal5 strap closer than about 1 um to a rail blocks the via stacks of that rail along the whole row, which limits their width.

The macro grids of tile rows A and B end at the macros' last supply pins, and the core straps east of the rows start at the first strap east of them. The 6 um strap pairs alone left VSS with no tie there, and the tile channel's rails carried the current of the north-east corner to the trunk (1.098 of the limit on one Metal1 rail at the channel's east end, ``runs/ir-em-peak.rst``). One more VSS strap of 6 um lies 12 um inside the east edge of row B. It crosses the east tile's VSS Metal5 and the channel and reaches row A's east strip. The SRAM supply pins VDD!, VDDARRAY! and VSS! run north-south on Metal4 over the whole macro. A macro grid crosses them with Metal5 straps and joins these to TopMetal1. The power stage fails on a supply pin without a net, on a net whose trunk ends are not exactly ten pins at the edges, and on a grid that ``check_power_grid`` does not find connected. Static drop is judged by sign-off against the locked limit of 1.6% at peak-workload power.

Clocking
--------

``clk`` enters through the gap in row S. The targets are an insertion delay of at most 3.0 ns at the slow corner to every flop and macro clock pin and a skew of at most 0.6 ns. The tree stage aims at a latest arrival of 2.8 ns and a skew of 0.4 ns on its own placement estimate, which leaves 0.2 ns for routing in each. Routing at ``3b39874`` took the earliest sinks 0.16 ns earlier than their estimate and left the latest where they were. Clock gates and leaf buffers drive at most eight sinks, because the kit's fanout limit of 8 holds on clock pins too, and no clock buffer is placed over a macro.

A clock gate whose flops spread over more than 900 um (half-perimeter) is cloned before the tree is built. Its flops are first parted wherever 150 um of y pass with no flop, so that no group spans a macro row, and then bisected until each group lies within 900 um. Each group gets a clone of the gate with the same clock and enable inputs, at the group's centre. The geometry unit's gate (2,691 flops from the tile channel's east end to the lane in the west) becomes 25 gates, the lane's 17 and the accumulator pipeline's 10. Before cloning, the geometry subtree was the deepest of the tree, and the tree builder padded every other branch to its depth.

The tree is then built in ``cts.tcl`` by OpenROAD's tree builder from the ``clk`` pin, with ``sg13g2_buf_16`` at the root, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` in the tree, clusters of at most eight sinks within 100 um, and a buffer at least every 400 um. Four corrections follow, each on the slow-corner estimate:

* flops that the tree builder hangs on a branch net beside its buffers go behind a ``sg13g2_buf_8`` of their own, one for each group within 250 um, at the group's centre, so that every net above a leaf buffer drives only tree cells and carries the double-width rule,
* a leaf whose flops spread over more than 250 um is split into groups within 250 um, each on its own buffer at the group's centre,
* every leaf buffer more than 50 um from the centre of its flops is moved there,
* where every sink below a tree cell arrives after 2.35 ns and some after 2.8 ns, the cell's input moves up the tree, inside its own gated domain, to the first net with fewer than eight loads that brings its latest sink to 2.8 ns or less (a padding buffer of the builder with no such net comes out), and
* a gate whose earliest sink lies more than 0.4 ns before 2.8 ns (or before the latest sink, if earlier) gets ``sg13g2_buf_8`` stages ahead of its clock pin, one for each 0.1 ns, as far as its own latest sink allows.

The macro clock pins are balanced with the flops. Their read paths are timed by sign-off with the arrival they have.

Every clock net above the leaves, that is every net of the tree that drives no flop or macro clock pin directly, gets the non-default rule ``clock_double`` with twice the width and spacing on Metal2 to TopMetal1. The tree stage lists these nets. Global routing takes the rule off nets in congested gcells (GRT-0273), so every later stage that routes puts it back on the listed nets before detailed routing. ``ring_clk`` has its own small tree. The repair stage ``post_cts.tcl`` sources the constraints again with ``::clock_tree_built`` set, so that the port budgets count from the mean clock arrival, and then repairs setup and hold.

Routing
-------

Signals and clocks route on Metal2 to TopMetal1. With clocks held to Metal5, a delay net of the tree between two buffers on either side of tile T2 had no vertical layer over the macro, overflowed its gcells by 198 tracks and stopped global routing (GRT-0116). The macros block Metal1 to Metal4, and rows N and B leave only a 60 um channel at x = 427 to 487 um, two 40 um channels and the east strip for the wires between the tile channel and the core band. About 230 nets (BIST fail vectors, measured-map read data, scan connections and clock leaves) have pins on both sides of row B, and most of them lie far from a channel. With signals held to Metal5 the global router kept them on the straight path across the macros, where Metal2 and Metal4 have no capacity, and did not converge. TopMetal1 runs north-south between the supply straps and gives each of them a straight path over the macros.

Global routing (``grt.tcl``) keeps 50% of Metal2 and 35% of Metal3 free for pin access, and 10% of Metal4 and Metal5 and 30% of TopMetal1 for the supply straps. It must end without overflow. The stage then repairs slew, setup and hold on the global routes with incremental routing, and repairs antennas with ``sg13g2_antennanp`` diodes. Placement, global routing and the ECO buffer every net longer than 1.25 mm, the repeater spacing that the resizer reports, because tile read data nets of that length passed the capacitance limit on their estimate and missed it once routed. Filler cells (``sg13g2_fill_8`` down to ``sg13g2_fill_1``, no decap) go in before detailed routing (``drt.tcl``).

The ECO stage (``eco.tcl``) extracts the routed database with the platform's OpenRCX rules. When setup, hold, slew or capacitance is missed, it removes the fillers, repairs on the extracted wires with incremental global routing, and routes every net again, because the router cannot read its own wires back (DRT-1010). Setup is repaired to a margin of 0.25 ns, since the reroute moved weakly driven paths by about 0.2 ns, and hold to 0.05 ns. A second round (``eco2``) runs on the first round's wires, and copies them when they are clean. After each reroute the ECO session runs up to three diode rounds while antenna nets remain, and keeps a round only if its router ends clean and every net of its extraction lists its pins. The final stage writes ``final.odb`` and stops on an extracted net without pins.

Constraints
-----------

``constraints/rsm.sdc`` serves every mode. The variable ``MODE`` selects it, and sign-off passes it for each mode. The flow reads the file with ``MODE`` = ``flow``, which times the functional clocks with ``scan_en`` and ``test_mode`` free, so that repair sees capture and shift paths together.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Case analysis
   * - ``func``
     - 8.51 ns
     - 50 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``mbist``
     - 8.51 ns
     - 50 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``flow``
     - 8.51 ns
     - 50 ns
     - none

The BIST drives the macro BIST pins from registers, so ``mbist`` differs from ``func`` only in the paths that are exercised, and both are timed in full. Port delays follow the interface specification and count from ``at_mean_arrival``. The timing exceptions are listed below, each with its reason in the file.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_max_delay 8.51 -ignore_clock_latency`` from ``rst_n`` and from ``ring_rst_n``, with ``set_false_path -hold``
     - The resets are asynchronous inputs, sampled by the reset synchronizers and, with ``test_mode`` high, driving the reset pins directly
   * - ``set_max_delay 8.51 -ignore_clock_latency`` between ``clk`` and ``ring_clk`` both ways, with ``set_false_path -hold``
     - The clocks are asynchronous, and every crossing ends on a two-stage synchronizer or reads an operand that the handshake holds stable
   * - In the flow mode only, ``set_false_path`` from one clock through ``scan_en`` or ``test_mode`` to the other, with both ports also timed against ``ring_clk``
     - The tester drives these controls on the clock of the chain that it shifts. Every sign-off mode holds them by case analysis, so the paths exist only in the flow mode, which leaves them free to get hold repair on the shift paths

Scan
----

Every flop is replaced by its scan flop in the power stage, before the grid is built, because ``scan_replace`` crashes on this kit once the grid exists, and every scan enable is joined to ``scan_en`` there. The chains are stitched after global placement. The ``clk`` flops are sorted by x into seven stripes of equal count, chains 0 to 6, and the ``ring_clk`` flops form chain 7. Each chain runs north on the west half of its stripe and back south on the east half, so it starts and ends near the south edge. A chain never ends on the first stage of a synchronizer, and the tie cell that drives ``scan_out`` in the RTL is removed.

Flow
----

``make flow-ci`` runs the stages through scan stitching and then ``scripts/check_floorplan.tcl``. A stage runs again only when the sha256 of its inputs changes, and the stamp of the stage before is one of its inputs. ``make place`` continues through detailed placement, ``make place-report`` writes the timing reports of every mode to ``build/flow/reports``, and ``make picture`` writes ``build/flow/layout.png``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Database
     - Time on 8 threads
   * - ``synth``
     - ORFS with ``flow/config.mk``
     - ``synth/results/ihp-sg13g2/rsm/base/1_2_yosys.v``
     - 6 to 8 min
   * - ``floorplan``
     - ``floorplan.tcl``, ``pins.tcl``
     - ``floorplan.odb``
     - 10 s
   * - ``pdn``
     - ``pdn.tcl``
     - ``pdn.odb``
     - 15 s
   * - ``place_global``
     - ``place_global.tcl``
     - ``place_global.odb``
     - 2 to 3 min
   * - ``scan``
     - ``scan.tcl``
     - ``scan.odb``
     - 10 s
   * - ``place``
     - ``place.tcl``
     - ``place.odb``
     - 3 min

Every stage fails when a constraint matches nothing. The scan stage also fails when ``check_setup`` reports an unconstrained endpoint, an unclocked register or a loop. ``check_floorplan.tcl`` holds the databases to the floorplan targets and fails on any miss: utilization at the first floorplan of 53 +-2%, a core ratio of 1.4 +-0.05, the macro rows with their orientation, order, edges and channels, macros inside the core, on the grid and apart, a halo on every macro and soft blockages over the channels, every signal pin on its edge, signal routing on Metal2 to Metal5, the supply grid on TopMetal1 at most with ten trunk-end pins per net, every flop a scan flop, and eight closed chains on one clock each that hold every scan flop and end on no synchronizer first stage.
