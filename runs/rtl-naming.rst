====================================================
Netlist against RTL: register naming in the netlist
====================================================

The ``rtl`` check compares the final netlist with the RTL register by register, by proof, with random runs where the proof stops. It had failed in every sign-off since the first, always with the same figure. The record below traces each failing group from the synthesized netlist (``1_2_yosys.v``) and gives the RTL change that removed it. The RTL freeze of ``runs/rtl-freeze.rst`` allows the change, since the check's report is its reason.

Before
======

The RTL at ``77430a9`` was synthesized again and the check run on the floorplan database (``make floorplan``, then ``signoff run signoff/rsm.toml --only rtl -D stage=floorplan``). It repeated the figure of the routed tries::

   OPEN  rtl          5 of 6 items passed, 188 s
           fail registers: 155 of 12161 registers' next states differ from the RTL: u_gn_accum.capture_map[1][0], ...
           note: 65 registers of the RTL have no partner: u_gn_accum.g_product[1].partial_sum[41], ...
           note: 16 registers of the final netlist have no partner: u_gn_accum.capture_map[0][16], ...

``points.txt`` gave 34 registers that differ (``capture_map[1][0..15]``, ``u_solver.op_a`` 17 bits, ``op_init[0]``), 121 that differ only through registers without a partner (``g_product[0].g_square.magnitude``, ``left`` of products 1, 2 and 6, and ``sum_high[17..25]`` of the six cross products), 65 only in the RTL and 16 only in the netlist.

Causes and fixes
================

``u_gn_accum.capture_map``
   The four 16-bit map words were an unpacked array. Synthesis took it as a memory and folded it into two words of 32 bits, so its flops are named ``capture_map[0][0..31]`` and ``capture_map[1][0..31]``, while the check reads the RTL as four words of 16 bits. ``capture_map[1][0..15]`` was paired with the wrong bits, ``[0][16..31]`` with nothing, and the registers that read word 1 (``magnitude`` of product 0, ``left`` of products 1, 2 and 6) lost their partners. Fix: a packed vector, ``logic [3:0][15:0] capture_map``, whose bits carry the same names on both sides.

``u_gn_accum.g_product[*].partial_sum[34..42]``
   In the six cross products (1, 2, 4, 6, 7 and 8) the Booth rows end at bit 33, and above it only the offset row and the carries of the reduction tree remain. A SAT proof on the RTL (Yosys ``sat -prove``, every operand pair) showed bits 34 to 42 of the registered sum word to be ones for any operands. Synthesis replaced the nine flops of each product by constants, and the check could not pair the RTL's flops, nor prove the ``sum_high`` bits that add them. Fix: each cross product registers bits 33 to 0 of the sum word (``product_sum``) and drives the top bits of ``partial_sum`` with ones. The adders are unchanged.

``u_solver.op_a`` and ``op_init[0]``
   The bits differ neither in name nor in function. In the netlist ``op_a`` reads the same sources as in the RTL, but synthesis had changed the issue registers behind it:

   - ``issue_init[0]``, ``issue_a_select[9]`` and ``issue_b_select[18]`` are one flop, with the instance name ``issue_b_select[18]`` and the output net ``issue_a_select[9]``. Only the round product uses the reciprocal (A operand 9) and the numerator (B operand 18), and only it starts from the rounding value, so the three have the same next state in every state (SAT proof on the RTL).
   - ``issue_a_select[5]`` and ``issue_b_select[0]`` are gone. The issue table never picks ``norm[5]`` as an A operand nor ``norm[0]`` as a B operand, so both stay at their reset value.

   The check pairs the merged flop with ``issue_b_select[18]`` by its instance name, and the two other registers were compared apart from it. Two tries did not change the figure (18 registers differ in each): the solver's ``phase`` kept in binary (``fsm_encoding`` set to none, where synthesis had recoded it to nine one-hot flops), and ``op_init[0]`` loaded from ``issue_a_select[9]``. Fix: the start value and both operand selects are fields of one packed vector, ``issue_pick``, so the merged bits belong to one register on both sides.

Lane ``correction6[0..5]`` and ``projection3[0..1]``, geometry ``lower_x7[0]``, ``lower_y7[0]``, ``lower_z7[0]``
   These bits reach no output. The lane's step shift is 3 bits wide, so ``correction6 >>> (14 - shift)`` and ``projection3 >>> (10 - shift)`` never bring them into ``moved7`` or ``moved4``. Bit 1 of every square is zero, so bit 0 of the three lower squares adds into ``q8[1:0]`` without a carry, and ``q8[11:0]`` is not read. Synthesis removes the 11 flops, and every register that reads them is proved or rests on the random runs. They are not changed, since narrowing them would change arithmetic lines, and they remain in ``points.txt`` as registers only in the RTL.

After
=====

The RTL at ``8acb261`` was synthesized again and checked the same way. The pending row ``rsm:rtl:registers`` is removed, since nothing fails under it::

   PASS  rtl          7 of 7 items passed, 380 s
           note: not a full proof: 555 of 39020 compare points rest on 20000 random cycles (g_lane[0].u_lane.correction6[10], ...)

The registers item reads ``11593 of 12148 registers' next states proved equal to the RTL``, and the random item ``0 differences from the RTL in 64 random runs of 20000 cycles``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``77430a9``
     - ``8acb261``
   * - ``rtl`` check
     - open, 5 of 6 items
     - pass, 7 of 7 items
   * - Registers that differ
     - 34
     - 0
   * - Registers that differ only through registers without a partner
     - 121
     - 0
   * - Registers only in the RTL, only in the netlist
     - 65, 16
     - 11, 0
   * - Points resting on random runs
     - 563
     - 555
   * - Synthesized flops
     - 11,876
     - 11,876
   * - Synthesized logic cells (buffers and ties aside)
     - 74,922
     - 75,165

The logic cells differ by 0.3%. Synthesis of ``77430a9`` with one of the two accumulator changes alone gave 74,753 and 74,815 cells, and the solver, whose RTL was the same in all three runs, came out between 6,309 and 6,663 cells, so the difference lies within the spread of ABC from run to run.

The unit testbenches (``make unit``) and ``signoff run signoff/rsm.toml --only design,bench`` pass on ``8acb261``. The workload run prints ``FIGURE iteration_cycles 17648`` and ``FIGURE start_cycles 70600``, as before (17,648 of 17,700 cycles, 9.61 ms for a frame of 16 starts).

Not run
=======

The layout was not rebuilt past the floorplan, so ``final.odb`` of the eleventh ECO try still holds the old RTL, and its ``rtl`` check would fail as before. Gate simulation, coverage, mutants and the rest of sign-off were not run on the new RTL.
