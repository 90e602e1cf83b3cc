==============================
Own checks seen to fail
==============================

Each check that the project writes was run once on a bad input, in a scratch copy, and failed there. The copies are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - Bench monitor of the port outputs (``tb/rsm_tb.sv``)
     - The result port reset from the raw ``rst_n`` instead of the synchronized core reset
     - ``ERROR a clk port output changed 4.936 ns after the clock edge`` in both ``resets`` runs
   * - ``scripts/check_floorplan.tcl``
     - Macro T2 of row B turned from MX to R0 in a copy of ``scan.odb``
     - ``FAIL row B: g_tile\[2\].u_sram/u_macro in R0 (wanted MX)``, exit 1
   * - Flow stage check for constraints that match nothing
     - A constraint on a missing object
     - The stage stops on the ``STA-0366`` and ``STA-0363`` not-found warnings
   * - Unit testbenches (``tests/unit/*/run.sh``)
     - One wrong expected value each
     - A ``N passed, M failed`` line with M above zero, exit 1

The flow stage check was seen on its warnings only. No live stage was broken to show it.
