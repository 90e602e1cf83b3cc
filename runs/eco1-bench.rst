==================================
Release 1.1 ECO: testbench runs
==================================

The release 1.1 testbench is ``eco/tb.patch``, applied by ``make eco1-src`` to a copy of ``tb/rsm_tb.sv``. It is written from the interface specification (``BS_TABLE`` in the register table, the paragraphs after it, and the table of where requests meet) and from the plan's release 1.1 section with findings E1 to E3 of the design review. Release 1.0's bench and RTL are unchanged. ``eco/design.py`` adds two runs to 1.0's ten, so the ECO bench has the twelve runs that the bench check allows.

Tests
=====

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``ring``
     - ``ID`` gives version 2. ``BS_TABLE`` reads 13:8 as 0 after reset, with 7:0 left out because the table has no reset. An ordinary write reads back as in 1.0
   * - ``bs_table +seed=3``
     - All 64 entries loaded with distinct weights, each read back right after its write (bits 13:0 as in 1.0, bit 15 clear). Every entry named and read back twice in two orders, with weight bits and ignored bits 31:15 that must not reach the entry, and the whole table read again. Idle reads while each frame's tile and map stream in, each followed by a start whose result matches the model, and no result leaves while the reads run. ``BS_TABLE`` reads cut by a ring reset at 12 steps and by a core reset at 30 steps across the transfer, with the fetch that follows and an idle read after each. Reads aimed at every clk cycle from two before the end of a core reset to nine after it (each lands on the next ring clock edge), and a read sent in each of the first four ring cycles after a ring reset. The whole table after the resets, and a last start against the model
   * - ``bs_sweep +seed=5``
     - Eight starts of the workload scene, the ring clock at six clk cycles so that every sampling edge has a fixed place against ``clk``. Reads are placed at offsets -3 to +25 clk cycles from each pass's start (the accept of the start record, then every 17,648 cycles) and from each pass's end (16,408 cycles after its start), and every offset of both windows must be reached. Between them the bench reads the whole table back, naming each entry and reading again while bit 15 is set, and every eighth access is a 1.0 save and restore (an ordinary write of an entry's own weight, a read, and the read value written back, with entry 0x2A among them). Reads in the gap between two passes must give the weight. Every result matches the model, and the whole table reads as loaded at the end
   * - the other nine runs
     - Release 1.0's runs on the patched RTL, with the ``ID`` version as the only change

Every read of ``BS_TABLE`` is checked against one rule: bits 31:16 and 14 are zero and 13:8 is the named entry; with bit 15 clear, 7:0 is that entry's weight; with bit 15 set, 7:0 is bits 7:0 of the last value written.

The bench does not reach inside ``dut`` (a rule of the bench check, and gate simulation runs the same bench on netlists), so the tile read enable and the post valid of the geometry unit are not watched directly. They are tested through what they would change: a tile read in an idle read while a tile streams in, or a post that entered the predicted maps between passes, would change the next start's result, which is compared bit for bit.

Runs
====

The sign-off bench check, ``signoff run signoff/rsm_eco1.toml --only lock,design,bench`` with its own output folder, 4 cores:

.. list-table::
   :header-rows: 1

   * - Bench
     - Verdict
     - Runs passed
     - Time
   * - Before (the withdrawn design's patch)
     - FAIL
     - 10 of 11
     - 54 s
   * - After
     - PASS
     - 12 of 12
     - 57 s

The old ``bs_table`` run failed on the first read during a start::

   ERROR BS_TABLE reads 000080f3 during a start, expected 0000000c under mask ffffffff

The new runs took 3.4 s (``bs_table``, 3 ms simulated) and 6.6 s (``bs_sweep``, 5 ms simulated), and the twelve runs 33 s together. ``bs_sweep`` prints every swept read. Reads whose status byte is sampled before the accept edge got the weight, and those at or after it bit 15; around a pass end, reads from offset +2 on got the weight::

   r-1w f1h r-3w f-1h r1h f-3h r5h f7w r-2w f0h r2h f-2h r0h f2w r4h f6w ...
   whole table read back in 1953.0 us, 1684 reads, 1597 with bit 15 set
   4144 reads of BS_TABLE, 3943 with bit 15 set

The first read-back took 1.95 ms against the plan's 1.2 ms, because this loop names the entry before every retry and shares the ring with the swept reads and the write-backs.

Mutants
=======

``signoff run signoff/rsm_eco1.toml --only lock,design,bench,mutants`` passed in 6.5 minutes on 4 cores, with 50 mutants caught, one proved equivalent (``rsm_solver.sv:908``) and two set aside by rule (``rsm_sram_bank.sv:51``, ``rsm_gn_accum.sv:81``). None of its draw lies on a line of the patch. The check draws its mutants over every module, by structure, and has no setting that aims the draw at given lines, so it cannot be made to target the patch. The changed lines of ``eco/rtl.patch`` were therefore mutated by hand in copies of ``build/eco1/src/rtl`` and the runs ``bs_table``, ``bs_sweep`` and ``ring`` were simulated on each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Killed by
     - First error
   * - ``bs_rd_hit`` stuck at 1
     - ``bs_sweep``
     - ``BS_TABLE reads 0000004b in a start, entry 0 holds 0c``
   * - ``bs_rd_hit`` stuck at 0
     - ``bs_table``, ``bs_sweep``, ``ring``
     - ``BS_TABLE reads 00008000 after power-on with the geometry unit idle``
   * - lookup taken during a pass (``lookup = bs_lookup``)
     - ``bs_sweep``
     - ``result 1 beat 0 is ...27fffacc..., expected ...77fff384...``
   * - clock gate enable without ``bs_lookup``
     - ``bs_table``, ``bs_sweep``, ``ring``
     - ``BS_TABLE reads 00008000 after power-on with the geometry unit idle``
   * - bit 15 not inverted
     - ``bs_table``, ``bs_sweep``, ``ring``
     - ``BS_TABLE reads 00008000 after power-on with the geometry unit idle``
   * - ``bs_wr_en`` without the bit 14 term
     - ``bs_table``, ``bs_sweep``
     - ``BS_TABLE reads 00000000 after naming its entry, entry 0 holds 63``
   * - 7:0 always from the last value written
     - ``bs_table``, ``bs_sweep``
     - ``BS_TABLE reads 00000000 after naming its entry, entry 0 holds 63``
   * - ``bs_lookup`` on writes too
     - survives
     - none

Seven of the eight are killed, each by at least one of the new runs, and the bad input is seen to fail. The survivor lets a ``BS_TABLE`` write take the lookup in its pending cycle too. While no pass runs it only loads the select register and opens the geometry clock gate for one cycle, as an idle read does, and the next read or the next pass's first posts load the register again. During a pass the lookup is held off by the busy term. No port shows the difference, so no test of the bench can catch it; it is listed here and not answered.

Open points
===========

A read that follows a naming write (bit 14 set) and meets a pass returns bit 15 with the naming write's weight bits in 7:0. Written back unchanged, that value has bit 14 clear and sets the entry to those bits. The specification keeps bits 13:0 equal to 1.0 only after an ordinary write, so a save and restore is safe only with 1.0's own sequence or with values read with bit 15 clear. The specification does not say this.

The reset value of bits 7:0 of ``BS_TABLE`` (the last value written) is not given, so bits 7:0 of a read with bit 15 set after a core reset and before any write are not checked.

Unit test of the table lookup
=============================

The system bench sees the geometry unit only through results, so ``make eco1-unit`` tests the patched ``rsm_geometry`` on its own ports under Verilator, with release 1.0's clock gate model and the vectors of 1.0's geometry unit test (scenes ``example``, every post weighted and distinct weights, and ``rough0``, a random table). It is written from the interface specification (``BS_TABLE`` in the register table, the paragraphs after it, and the table of where requests meet) and the plan's release 1.1 section. Each scene runs a base pass with no lookup since reset, 128 idle lookups, the same pass again, 128 more idle lookups across a reload of the table, and three passes with a lookup every third cycle from three cycles before the start to six cycles after busy falls, one phase a pass. Every second lookup during a pass names the entry whose weight the base pass put on the post bus two cycles later, so that lookups also meet the pass's own select. A pass is one lane's four walks, 16,384 posts.

.. list-table::
   :header-rows: 1

   * - Check
     - What must hold
   * - ``idle_lookup``
     - In the cycle after each idle ``bs_lookup``, ``bs_rd_hit`` is 1 and ``bs_rd_weight`` is the named entry's weight, for all 64 entries in order and shuffled, at spacings of 2 to 4 cycles, with the scene's table and with a table of distinct weights
   * - ``idle_quiet``
     - ``rd_en``, ``post_valid`` and ``busy`` are 0 in every cycle of the idle lookups and four cycles either side (finding E3)
   * - ``after_idle``
     - The pass after idle lookups is the base pass cycle for cycle: ``post_valid`` always, ``post_data`` when valid, ``busy``, ``rd_en``, and ``rd_addr`` when read
   * - ``busy_bus``
     - The same for the three passes with lookups, including the accept cycle and the last cycles
   * - ``pass_model``
     - Every pass gives the model's posts, one a cycle from 27 cycles after the start, and busy falls after the last
   * - ``busy_weight``
     - A lookup during a pass that gives ``bs_rd_hit`` 1 gives the named entry's weight
   * - ``idle_rule``
     - A lookup whose cycle has ``busy`` low (the three cycles before a start, the accept cycle, and after busy falls) gives ``bs_rd_hit`` 1 and the weight
   * - ``sweep_reach``
     - Some pass had a lookup in each cycle from three before the start to three after busy falls

A check that compares nothing counts as failed, as does a run that ends without its summary.

Run
---

``make eco1-unit`` from an empty work folder, on 2 cores:

.. list-table::
   :header-rows: 1

   * - Checks passed
     - Checks failed
     - Time
   * - 16 (8 checks on 2 scenes)
     - 0
     - 13.5 s

Of the 13.5 s, 11.5 s is the Verilator build, and each scene simulates about 83,000 cycles in 0.25 s. During the passes 16,410 lookups a scene met the pass, and 8,330 (``example``) and 6,937 (``rough0``) of them hit::

   pass example busy_weight: 8330 compared
   pass example idle_rule: 11 compared
   example: lookups during a pass: 16410, 8330 hit
   16 passed, 0 failed

Mutants
-------

Each mutant was applied by hand to a scratch copy of the patched RTL, and ``eco/tests/lookup/run.sh`` was run on that copy. The last row cuts the testbench's own stimulus to show that the reach check fails.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by (both scenes)
     - First error
   * - lookup ignores busy (``lookup = bs_lookup``)
     - ``busy_bus``, ``pass_model``
     - ``pass with lookups at phase 0 cycle 29: post_valid 1 data ...e650, base 1 ...e660``
   * - clock gate enable without ``bs_lookup``
     - ``idle_lookup``, ``idle_rule``
     - ``idle lookup of entry 0: hit 0 weight 0c, entry holds 00``
   * - lookup refused in the accept cycle (``&& !start``)
     - ``idle_rule``
     - ``lookup at 0 with busy low, entry 22: hit 0 weight 00, entry holds 58``
   * - ``bs_rd_hit`` stuck at 1
     - ``busy_weight``
     - ``lookup at 3 during the pass, entry 21: hit with weight 00, entry holds 54``
   * - ``bs_rd_hit`` from any set select bit
     - ``busy_weight``
     - ``lookup at 21 during the pass, entry 51: hit with weight e8, entry holds cc``
   * - lookup accepted as a start
     - ``idle_quiet``, ``idle_lookup``, ``after_idle``, ``busy_bus``, ``pass_model``
     - ``rd_en 1 post_valid 0 busy 1 while idle``
   * - lookup writes the named entry
     - ``idle_lookup``, ``after_idle``, ``busy_bus``, ``busy_weight``, ``idle_rule``, ``pass_model``
     - ``idle lookup of entry 0: hit 1 weight fc, entry holds 00``
   * - two of the three lookup phases run
     - ``sweep_reach``
     - ``no lookup at cycle -1 of a pass``

All seven RTL mutants are caught, and every one of the eight checks fails on at least one bad input.

The test does not check that a lookup during a pass hits whenever the select register holds the named entry, because the specification does not say which post's select the register holds at a given cycle. No behaviour against the specification was found.
