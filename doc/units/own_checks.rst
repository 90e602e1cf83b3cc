Own physical checks
===================

Sign-off does not measure three of the physical targets of ``rsm``: the insertion delay and skew of the clock trees, the current density in the supply grid, and the width of the clock trunks. Three short scripts measure them on the final routed database, and ``scripts/checks.mk`` runs them. Each prints its figures and ends on one line that starts with ``PASS`` or ``FAIL`` after its name. A check that cannot read one of its inputs fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Reads
     - Limit
     - Source of the limit
   * - Clock insertion and skew (``scripts/check_clock_tree.tcl``)
     - Routed database, slow Liberty of the cells and the three SRAMs, ``constraints/rsm.sdc`` in ``func``, slow SPEF
     - Insertion delay at most 3.0 ns and skew at most 0.6 ns over every flop and macro clock pin of ``clk`` and of ``ring_clk``
     - Physical design, Clocking
   * - Supply current density (``scripts/check_em.py``)
     - ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the sign-off run, the routed database, the technology LEF
     - Every grid segment and via at most 70% of half the LEF's ``DCCURRENTDENSITY``
     - Physical design, Power grid
   * - Clock trunk width (``scripts/check_clock_ndr.tcl``)
     - Routed database
     - Every trunk carries ``clock_double`` and is routed at twice the default width on Metal2 to Metal5
     - Physical design, Clocking

Clock insertion and skew
------------------------

The check loads one corner only, the slow one (1.08 V, 125 C), with the cell Liberty of the platform and the slow Liberty of the three SRAM masters. It reads the database, sets ``MODE`` to ``func`` and ``::clock_tree_built``, reads ``constraints/rsm.sdc`` and propagates every clock. Parasitics come from ``SPEF`` when it is set. The check then fails if the SPEF leaves any driver of a clock net without parasitics, because such a net would be timed without wire. Without a SPEF they are estimated from the global routes that the database holds, or else from placement, and the report says which.

Sinks are the clock pins of every register that the timer finds, clock gates excluded, and ``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK`` of every ``RM_IHPSG13`` macro, taken from the database because the SRAM models carry no register group. The check expects exactly 14 macros. The insertion delay of a sink is the late arrival of the rising clock edge at the pin, measured from the clock port, as the timer gives it with the 5% derate of the constraints. Skew is the latest minus the earliest of these arrivals over the sinks of one clock. The check fails on an insertion delay over 3.0 ns, a skew over 0.6 ns, a sink that does not see exactly one of the two clocks, or no sinks at all.

For ``clk`` the report also gives the mean arrival over the flop clock pins and every macro clock pin relative to it. The macro pins are balanced with the flops, so this is reported only and never fails the check.

Supply current density
----------------------

``signoff run ... --only power,ir`` writes the current of each grid segment and via in ``ir/NET.current.csv``, in amperes. The parser takes exactly the columns that OpenROAD's power grid analyzer writes for its current file, one line a connection between two nodes:

.. code-block:: text

   Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current

Coordinates are in micrometres. Any other column, a line with another number of fields or a value that is not a number, and a layer that the technology LEF does not define, fail the check, so that a change of format cannot pass unread.

The file gives no width or cut count, so these are taken from the database that sign-off analyzed. A connection on one layer is a segment. Its width is the width of the net's metal on that layer across the direction of the connection, taken at a quarter, half and three quarters of its length, and the smallest of the three counts. The metal is every supply wire and via enclosure of the net, its block pins and the supply pins of the macros. A connection between two adjacent layers is a via. It is charged to the via of the net on the cut layer between them that holds one of its two nodes. The analyzer merges nodes closer than its node pitch, so a connection that lies in no via is charged to the nearest via within 5 um. A via array is judged by the sum of its connections over its number of cuts.

The analyzer also writes connections that are no grid metal: from a cell's supply pin to the point where its current is drawn, and from a macro supply pin down to its base node on Metal1. A connection is counted as such a pin connection when it has no length, joins two layers that are not adjacent, or lies on the supply pin of a standard cell and off the grid. A connection that is none of these and lies on no metal of the net fails the check.

The LEF gives one ``DCCURRENTDENSITY AVERAGE`` value a layer, in mA per um of width for metal and mA per cut for vias. A table by width is not read and fails the check. The limit is 70% of half that value.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 0.35 mA/um
   * - Metal2 to Metal5
     - 0.70 mA/um
   * - TopMetal1
     - 5.25 mA/um
   * - Via1 to Via4
     - 0.14 mA a cut
   * - TopVia1
     - 0.49 mA a cut

For each net the report gives the worst segment with its layer, end points, current and width, the worst via with its place, current and cuts, and the worst ratio on every layer. The check fails when any ratio is over 1.0, when a file is missing, or when a connection cannot be placed on the grid.

Clock trunk width
-----------------

The check walks each tree from the ``clk`` and ``ring_clk`` ports through buffers, inverters and delay cells (one input and one output) and through clock gates from ``CLK`` to ``GCLK``. A net is a trunk when none of its loads is a flop, latch or macro clock pin, so it drives only buffers and clock gates. Both port nets must be trunks.

The rule ``clock_double`` must exist with at least twice the default width and spacing of Metal2 to Metal5, and every trunk must carry it. Each routed wire segment of a trunk on Metal2 to Metal5 must be at least twice the layer's default width. The detailed router narrows a net with a non-default rule to the default width inside a taper box around each instance pin (OpenROAD detailed router, ``routeNet_prep`` and ``splitPathSeg``): the box of the pin's access points grown by three track pitches and snapped outward to the routing grid, on the pin's layer and, for a Metal1 pin, on Metal2, and a wire that leaves the box stays narrow up to the next grid line. The check takes that box as the pin's box grown by five Metal2 pitches and half the default width (2.50 um), on the pin's layer and on Metal2 above a Metal1 pin. A narrow segment wholly inside the box of one of the net's own instance pins is counted as taper and listed apart. Until ``closure-fourth.rst`` the check used a rule of its own (a segment of at most 3 um within 1 um of a pin, or a second piece continuing it within 4 um); that rule did not follow the router and failed 20 taper pieces of 3.0 to 3.8 um at the outputs of ``sg13g2_buf_8`` and ``sg13g2_buf_16``. The check fails on a trunk without the rule, a trunk without wires (``not routed``), and any other segment under twice the default width. The report also counts the nets that carry the rule without being trunks.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make check-clock-tree``
     - Clock insertion and skew, with three threads
   * - ``make check-em``
     - Supply current density
   * - ``make check-clock-ndr``
     - Clock trunk width
   * - ``make checks``
     - All three
   * - ``make checks-selftest``
     - The bad inputs below

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHECK_DB``
     - ``build/flow/final.odb``
   * - ``CHECK_SPEF``
     - ``build/flow/views/rsm_slow.spef``. Empty for estimated parasitics
   * - ``SIGNOFF_OUT``
     - ``build/signoff/rsm``, the folder that holds ``ir/``
   * - ``CHECKS_SELFTEST_DB``
     - ``CHECK_DB``

Logs go to ``build/checks``. ``check-em`` needs a sign-off run with the ``power`` and ``ir`` checks on the same database.

Bad inputs
----------

``make checks-selftest`` runs every check on inputs that must make it fail, each with its own reason, and on three that must pass. The mutated databases are written under ``build/checks/selftest`` from ``CHECKS_SELFTEST_DB`` by the scripts in ``tests/cases/checks``. The small routed design is built there from ``ndr_tiny.v``, with trunks ``clk`` and ``clk_root`` above two leaf buffers and a clock gate.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Expected
   * - ``clock_delayed``
     - Four ``sg13g2_dlygate4sd3_1`` in front of the ``A_CLK`` pin of the first macro (``delay_clock_pin.tcl``)
     - Fail, with that pin as the latest sink
   * - ``trunk_rule_dropped``
     - The net of ``clk`` without ``clock_double`` (``drop_trunk_rule.tcl``)
     - Fail, one trunk without the rule
   * - ``ndr_tiny_good``
     - The small design, trunks routed with the rule (``ndr_tiny.tcl``)
     - Pass
   * - ``ndr_tiny_narrow``
     - The same, ``clk_root`` routed at default width and given the rule afterwards
     - Fail, trunk segments under double width
   * - ``ndr_taper_inside``, ``ndr_taper_leaving``, ``ndr_taper_metal3``
     - ``ndr_tiny_good`` with one default-width piece (DEF ``TAPER``) added to ``clk_root`` at the ``A`` pin of ``leaf0``: 1 um on Metal2, 8 um on Metal2, 1 um on Metal3 (``ndr_taper_piece.tcl``, ``def_to_db.tcl``)
     - Pass (taper inside the pin's box), fail on one segment, fail on one segment
   * - ``em_under``, ``em_over``
     - One segment on a TopMetal1 strap of each net at 0.5 and 1.5 times its limit, and one TopVia1 array at 0.5 (``em_rows.py``)
     - Pass, and fail on TopMetal1 at 1.5
   * - ``em_unknown_column``, ``em_unknown_layer``, ``em_bad_line``, ``em_missing_vss``
     - Current files with an extra column, a layer the LEF lacks, a current with a unit, and no ``VSS`` file
     - Fail, each with its reason
