=========================
Surviving mutants answered
=========================

The mutants check of the sign-off run at ``a6402cd`` passed with 93.3% of the general draw and 90.0% of the control draw caught, and four mutants survived every bench run. Each of them now fails a check that the testbench gained. The RTL is unchanged.

Survivors
=========

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it breaks
   * - 7
     - ``rtl/rsm_sequencer.sv:261``, bit 3 of the drain count loaded after the walk inverted (29 for 21)
     - ``sweep_start`` comes 31 cycles after ``geo_busy`` falls instead of 23, so every iteration is 8 cycles longer. The old bench only held ``ITER_LAST`` below the budget
   * - 26
     - ``rtl/rsm_mbist_log.sv:116``, ``stage_second[5]`` bit 2 stuck at 1
     - The second failing bit of a fail whose two lowest bits lie in one byte group is logged 4 positions too high. In the simulated netlist the stuck bit sits on the register of group 6 (fail bits 48 to 55), see below. No fault of the old ``bist_faults`` run had two bits in group 6
   * - 90
     - ``rtl/rsm_bank_update.sv:99``, ``g_bank[5].u_update.access_valid`` without reset
     - A functional reset always lasts at least one clock edge, which clears the flop through its D input. A ``test_mode`` reset between two edges does not, so an update in flight reaches the add stage in the first cycle after the reset, takes port B from the bank clear and leaves word 0 of P5 uncleared
   * - 110
     - ``rtl/rsm_reset_sync.sv:26``, ``hold_q`` stuck at 0 in ``stage2 | hold_q | hold_delay`` of ``u_core_reset``
     - The term matters only when ``stage2`` is high for a single edge. The core then leaves reset for one cycle instead of three, and the registers are reset again before the readies that ``hold_n`` allowed can rise

Tests added
===========

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Check
   * - 7
     - ``workload``
     - ``ITER_LAST`` and ``ITER_MAX`` equal 1,264 + 4,096 x 4/``LANES`` (17,648 at one lane), the length that the iteration timing of the specification gives
   * - 26
     - ``bist_faults``
     - A second BIST run with ``LOG_CLEAR`` written between the last T1 fail (cycle 10,038) and the first T2 fail (cycle 11,908). The log must hold T2 word 60 with bits 48 and 49 stuck at 0 (new faults ``sram_fault9`` and ``sram_fault10``) and the three port B fails of P2 word 300, with their stamps, from entry 0. A core reset ends the run after pass 11
   * - 90
     - ``resets`` (seed 1)
     - In the hover scene, a ``test_mode`` core reset between two edges in the middle of the walk of hypothesis 2, where every post updates P5 and word 0 of P5 holds a sum. The same start is then sent again and its result compared bit for bit
   * - 110
     - both ``resets`` runs
     - After a reset of the minimum length, ``rst_n`` is released for exactly one ``clk`` edge and then held low for the minimum length again. ``tile_ready`` and ``map_ready`` must be high for exactly one cycle and ``start_ready`` never

The specification now states the fixed iteration length and the effect of a one-edge release, since the bench checks both. The hover step runs only in the first ``resets`` run (not with ``+short``) to keep the bench time down.

Evidence
========

Each mutant was made by hand in a copy of ``rtl/`` in the build folder (mutants 90 and 110 through a parameter set on the one instance named), and the bench was built with Verilator as the bench check builds it, with the model of ``sg13g2_slgcp_1`` from ``tests/models``. Mutant 90 was also built with ``--no-assert``, because ``a_clear_alone`` in the bank unit fires on it first and the mutants check runs without assertions. The mutants under the bench of ``77430a9`` (with its own plusargs) were built with ``--no-assert`` too. Nine runs each:

.. list-table::
   :header-rows: 1

   * - Build
     - Bench at ``77430a9``
     - New bench
     - Failing line of the new bench
   * - RTL as committed
     - 9 of 9 pass
     - 9 of 9 pass, also with ``--no-assert``
     -
   * - Mutant 7
     - 9 of 9 pass
     - ``workload`` fails
     - ``ERROR ITER_LAST 17656 and ITER_MAX 17656, expected 17648``
   * - Mutant 26, group 6
     - 9 of 9 pass
     - ``bist_faults`` fails
     - ``ERROR log entry 0 word 1 is 005ae03c after LOG_CLEAR in a run`` (second bit 53, expected 49)
   * - Mutant 26, group 5
     - ``bist_faults`` fails
     - ``bist_faults`` fails
     - ``ERROR log entry 5 word 1 is 0056d0c8`` (T1 word 200, second bit 45)
   * - Mutant 90, ``--no-assert``
     - 9 of 9 pass
     - ``resets`` seed 1 fails
     - ``ERROR result 3 beat 0 is 0000000012a198007b8bffd6dc001a80, expected 00000000129f0c00880bffd350001a80``
   * - Mutant 110
     - 9 of 9 pass
     - both ``resets`` runs fail
     - ``ERROR a one-cycle release raised tile_ready for 0, map_ready for 0 and start_ready for 0 cycles``

The group 5 mutant was already caught by the T1 word 200 pair (bits 40 and 41), so the surviving mutant cannot have acted on group 5. The mutants check's own run of mutant 26 reports the same word as the hand-made group 6 mutant, so its stuck bit is on the register of group 6 although it is named ``stage_second[5]``.

``signoff run signoff/rsm.toml --only design,bench,mutants`` on this branch::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 106 s
   PASS  mutants      2 of 2 items passed, 407 s
   all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 2 set aside)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``77430a9``)
     - After
   * - Mutants caught, general draw
     - 28 of 30 (93.3%)
     - 30 of 30 (100%)
   * - Mutants caught, control draw
     - 18 of 20 (90.0%)
     - 20 of 20 (100%)
   * - Bench time of all nine runs (``rtl_simulation_s``)
     - 27.1 s
     - 26.7 s

The mutants check caught 7 in ``workload``, 26 in ``bist_faults``, 90 in ``resets`` seed 1 and 110 in ``resets`` seed 2. The two set-aside mutants (97 and 98) are the same as before.

Not run
=======

Gate simulation and coverage were not run with the new bench. Gate simulation repeats every run on the synthesized and the final netlist, including the new ``test_mode`` reset in mid-prediction and the second BIST run, and needs the flow's netlists, which this build folder does not hold. The bench time was measured on a shared machine and varies by a few seconds from run to run.
