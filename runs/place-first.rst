=========================================
First placement: logic depth in the units
=========================================

The first placement of the full design (commit ``ade98f8``, ``LANES`` = 2 at the time, Booth mapping off) went through the floorplan, the grid, global placement, scan stitching and detailed placement with electrical repair only. It was timed in every mode at the slow and fast corners with placement-estimated wires and ideal clocks (``make place-report``).

::

   func setup (slow and fast corners): wns max -10.761, tns max -1880.6
   func hold (slow and fast corners): wns min -0.341
   mbist setup (slow and fast corners): wns max -10.761, tns max -1880.6

The floorplan and placement were not the cause. Every failing path stayed inside one unit, and the worst ones crossed far more logic than one period holds:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ns)
     - Cause
   * - Geometry
     - 237
     - -10.76
     - About 100 gate levels from ``nz4`` to ``q5``: a multiply and its sum in one stage
   * - Accumulator
     - 375
     - -5.83
     - A 17 x 17 product in one stage, each operand driving four multipliers
   * - Solver
     - 43
     - -5.29
     - Operand select decoded from the step counter in front of the multiplier
   * - Sequencer
     - 16
     - -4.69
     - Start record decoded straight from the start port's skid buffer
   * - BIST controller
     - 9
     - -4.29
     - Fail vectors of 14 wrappers compared, selected and ORed in one cycle
   * - Lane
     - 130
     - -3.19
     - Walk select driving the projection products and their sum in one stage
   * - Register file
     - 21
     - -1.13
     - Read multiplexer behind the address register
   * - Result port
     - 44
     - -0.97
     - Beat select in front of the output register

The RTL was changed unit by unit, each checked with a unit-level synthesis and timing run at ideal wires against a margin of 1.0 ns for wires, buffering and scan. The geometry moved its first post from 19 to 27 cycles after the start and the lane from 9 to 11 cycles (38 of the 48 cycles allowed). The accumulator now builds its products as Booth rows and squarers in two stages and splits each 43-bit sum, so ``done`` comes 8 cycles after the last bin. The control units register the paths above. Every unit test and every bench run passed again after the change.

.. list-table::
   :header-rows: 1

   * - Unit
     - Unit-level slack before (ns)
     - After (ns)
   * - Geometry
     - -9.25
     - +0.23
   * - Lane
     - +0.11
     - +1.12
   * - Accumulator
     - -7.92
     - +1.70
   * - Solver
     - -3.10
     - -1.84
   * - Sequencer
     - +0.82
     - +4.80
   * - Result port
     - -3.12
     - +3.08

The unit-level figures have no wires and no buffering, so they are a guide only. The placed result after these changes is recorded in the runs table.

The second placement (commit ``385fb9d``, ``LANES`` = 1, Booth mapping on) added setup repair on placement wires after detailed placement. Repair started from -3.68 ns (a fail-log entry register) and ended with one failing endpoint. ``make place-report`` then gave:

::

   func setup (slow and fast corners): wns max -0.296, tns max -0.4
   func hold (slow and fast corners): wns min -0.289
   mbist setup (slow and fast corners): wns max -0.296, tns max -0.4
   shift setup (slow and fast corners): wns max 0.000, tns max 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - Setup WNS, slow, func (ns)
     - -10.761
     - -0.296
   * - Setup TNS (ns)
     - -1,880.6
     - -0.4
   * - Hold WNS, fast, ideal clocks (ns)
     - -0.341
     - -0.289
   * - Placed cells
     - 92,359
     - 95,730
   * - Utilization
     - 57%
     - 58%

The worst path left is in the geometry (``delta11`` to ``correction12``, -0.30 ns), within 5% of the period (0.43 ns). Hold is repaired after the clock tree, which is not built yet, and the misses there are the macro input pins of finding B5. The ring node, the register file and the BIST controller were not held to the south-east corner in either run.
