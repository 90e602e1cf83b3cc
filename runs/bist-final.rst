=============================
BIST on the final netlist
=============================

Session of 2026-12-24. ``make signoff`` at ``3b39874`` passed the testbench runs ``bist`` and ``bist_faults`` on the final netlist from three random starts and from all ones, but the fail log that ``bist_faults`` reads over the ring and compares was not in any log. The testbench now prints each entry of the solid-background run as it reads it (``BIST_LOG`` lines), and sign-off's gate simulation was run again on the same database (``final.odb``, hash ``f4cdc2be``) with that testbench, on 4 cores::

   signoff run signoff/rsm.toml --only gatesim -j 4 --out build/so-gatesim
   PASS  gatesim      20 of 20 items passed, 380 s

The ``bist_faults`` run on the final netlist, from seed 1::

   test bist_faults seed 1 clk 8.510 ns ring_clk 50.000 ns
   BIST_LOG 0 00000612 00207c05
   BIST_LOG 1 000006d0 00542064
   BIST_LOG 2 0000113e 00542064
   BIST_LOG 3 000011fc 00207c05
   BIST_LOG 4 01001862 00d75b2c
   BIST_LOG 5 01001b9a 0054d0c8
   BIST_LOG 6 01001fb0 00d75b2c
   BIST_LOG 7 01002478 0054d0c8
   BENCH PASS

The runs from seeds 2 and 3 and from all ones printed the same eight entries. ``scripts/decode_bist_log.py`` took all four logs, checked that they agree and that each stamp is a read of the logged macro, port and word, and wrote ``doc/bist_log.rst``, which ``doc/bist.rst`` shows entry by entry.

.. list-table::
   :header-rows: 1

   * - Gate simulation on ``final.odb`` at ``3b39874``
     - ``bist_faults`` result
     - Fail log in the log file
   * - ``make signoff`` at ``3b39874``
     - pass from 4 starts
     - no
   * - This run, testbench with ``BIST_LOG`` lines
     - pass from 4 starts
     - eight entries, the same from every start

The checkerboard run and the run with ``LOG_CLEAR`` in the middle, which the same test reads and compares too, print nothing. Only the final netlist's runs were read for the document. The synthesized netlist's runs passed as well.

Release run
===========

``make signoff`` from a fresh clone at ``bd6bb5d`` passed ``gatesim`` 20 of 20 on its final netlist. The four ``bist_faults`` logs printed the same eight ``BIST_LOG`` lines as above, and ``scripts/decode_bist_log.py`` on them wrote a ``doc/bist_log.rst`` identical to the one from ``3b39874``.

``make signoff`` from a fresh clone at ``ec8c58f`` (release 1.0) passed ``gatesim`` 20 of 20 on its final netlist. Each of the four ``bist_faults`` logs holds eight ``BIST_LOG`` lines, and ``scripts/decode_bist_log.py --bist-ctrl 0`` on the four wrote a file identical to ``doc/bist_log.rst`` (``diff`` found no difference).
