=====================================
First synthesis and the LANES decision
=====================================

The full RTL was synthesized by ORFS on the commit that follows ``673114c`` (all units in, geometry and lanes already narrowed), with ``LANES`` = 2, ``ABC_AREA`` = 1 and hierarchy kept by size. Cells were counted from ``1_2_yosys.v`` by ``scripts/count_cells.tcl``, which leaves out buffers, tie cells and macros. Two runs were made, the second with Yosys's Booth multiplier mapping (``SYNTH_ARGS = -booth``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells, plain
     - Cells, Booth
     - Area, Booth (um2)
   * - Geometry
     - 1
     - 24,766
     - 24,196
     - 321,388
   * - Accumulator
     - 1
     - 24,184
     - 19,977
     - 231,438
   * - Splat lanes
     - 2
     - 18,593
     - 16,434
     - 211,350
   * - Solver
     - 1
     - 6,824
     - 6,827
     - 92,600
   * - Bank update units
     - 8
     - 3,792
     - 3,792
     - 73,766
   * - BIST and log
     - 1
     - 2,811
     - 2,810
     - 53,854
   * - SRAM wrappers
     - 14
     - 2,376
     - 2,376
     - 47,044
   * - Result and start ports
     - 1
     - 2,174
     - 2,174
     - 49,077
   * - Register file and ring node
     - 1
     - 1,593
     - 1,548
     - 39,938
   * - Tile and map stores
     - 1
     - 1,553
     - 1,553
     - 37,705
   * - Crossbar, sequencer, resets, top
     - 1
     - 1,290
     - 1,290
     - 28,902
   * - Total, 2 lanes
     -
     - 89,956
     - 82,977
     - 1,187,062

Synthesis took 8.5 minutes without Booth mapping and 5.7 with it, on one core for ABC.

The count at 1, 2 and 4 lanes follows from the lane's share: about 74,800, 83,000 and 99,400 logic cells with Booth mapping. One lane comes nearest the customer's estimate of 32,000 placed cells, so ``LANES`` is set to 1. An iteration then takes at most 17,688 cycles (limit 17,700), and a frame of 16 starts 9.6 ms of the 10 ms allowed.

The block is still far above 32,000 cells. The geometry and the accumulator each hold about ten products of 12 to 17 bits a cycle, which the plan costed at roughly a third of what synthesis maps. The narrowing of the geometry and lane arithmetic, done before this run, halved those two units (geometry 35,800 to 18,500 cells and a lane 10,600 to 6,600 in a quick Yosys mapping), and further cuts each cost accuracy that the bins need. Following the plan, no function is cut or added to meet the figure: the planned size is corrected to about 75,000 logic cells, about 1.08 mm2 of cell area before scan, buffering and clock tree, and the outline is recomputed from this area at 53% utilization. Booth mapping is kept, since it saves 8% of the cells and a third of the synthesis time.
