====
Runs
====

Each run that decided something has a record here. The table lists every run of the flow with the stage it reached. Timing is at the slow corner in ``func`` with placement-estimated wires and ideal clocks, and hold at the fast corner before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2), utilization
   * - First synthesis (``synth-first.rst``)
     - ``673114c`` and after
     - Synthesis
     -
     -
     -
     -
     -
     - 1,187,062 of logic cells at two lanes, 82,977 cells
   * - First placement (``place-first.rst``)
     - ``ade98f8``
     - Detailed placement, electrical repair only
     - -10.761
     - -1,880.6
     - -0.341
     - not routed
     - not routed
     - 57%, 92,359 placed cells
   * - Second placement (``place-first.rst``, last table)
     - ``385fb9d``
     - Detailed placement with setup repair
     - -0.296
     - -0.4
     - -0.289
     - not routed
     - not routed
     - 2,979,888 with macros, 58%, 95,730 placed cells
