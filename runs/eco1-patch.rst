==================================
Release 1.1 ECO: the functional patch
==================================

Release 1.1 makes the backscatter table readable and sets the ``ID`` version to 2 (interface specification, registers). The change is an RTL patch (``eco/rtl.patch``) and a testbench patch (``eco/tb.patch``) that ``make eco1-src`` applies to a copy of ``rtl/`` and ``tb/`` in ``build/eco1/src``. This record covers how the patch was brought into 1.0's ``final.odb``, on the database of the release 1.0 run (MD5 ``f208b6bf``), in this machine's scratch folder.

The RTL change
==============

The geometry unit gets a 64-to-1 multiplexer that gives entry ``bs_wr_addr`` of the table on a new output ``bs_rd_data``. The register file reads ``{bs_value[13:8], bs_rd_data}`` for ``BS_TABLE``, gates ``bs_wr_en`` with ``~access_wdata[14]`` and returns version 2 in ``ID``. No flip-flop is added: the entry select is the existing ``bs_value[13:8]``, and the bit-14 write only changes the next-state function of ``bs_wr_en``.

Synthesis of the patched RTL with 1.0's settings
================================================

``make eco1-synth`` runs the flow's synthesis with ``flow/config.mk`` and only ``VERILOG_FILES`` pointed at the patched copy. The result differs from 1.0's netlist beyond the three changed modules: the areas of ``rsm_gn_accum``, ``rsm_lane``, ``rsm_mbist`` and ``rsm_solver`` moved too (for example ``rsm_solver`` from 103,417.3 to 102,168.8 um2), although their RTL is the same. Synthesis of 1.0's RTL repeats exactly (the release run and the run at ``7e3216a`` gave the same netlist), so the change of a module shifts the internal names of those after it and ABC then maps them differently. A structural comparison of each register input's fan-in cone with 1.0's netlist therefore found 3,375 changed endpoints, and one register of 1.0 (``u_geometry/upper_z7[0]``) under another name.

Finding the changed endpoints
=============================

``eco/scripts/patch.py`` compares functions instead of structures. It simulates the layout (1.0's ``final.odb``) and the new netlist on 8,192 random patterns, with every register, clock gate and macro output and every input port as a shared source, and cell functions from the slow Liberty. An endpoint (a register, clock gate or macro input, or an output port) has changed when its values differ. Sources that only one side has are matched to a twin with equal input values, in rounds until nothing more is found::

   twin round 1: 89 found
   twin round 2: 1 found
   twin round 3: 0 found
   register without a twin: g_lane\[0\].u_lane/projection3\[2\]$_DFF_P_
   twins: 91, of which 89 cloned clock gates
   merged register u_geometry/nz\[0\]\[5\]$_DFF_P_: u_geometry/upper_z7\[0\]$_DFF_P_
   patterns: 8192, seed 1
   endpoints: 39680 in the new netlist, 63949 in the layout, 11 changed

The 89 are clock gates that the flow cloned. ``projection3[2]`` is a register that the new synthesis kept and 1.0's removed; no endpoint reads it as changed, so the layout does not need it. The eleven changed endpoints are exactly those that the RTL change names: the ``D`` pins of ``bs_wr_en`` and of ``rdata[0]`` to ``rdata[9]`` (the read hold register; bits 8 and 9 carry the version). The scan outputs, which the layout rewired, are left out as the sign-off configuration's ``[[inserted]]`` says. Equal values on random patterns are not a proof. Sign-off's ``equiv`` (the final netlist against the new netlist) and ``rtl`` (against the patched RTL) are the proof.

Copying the cones
=================

Each changed endpoint's cone is copied from the new netlist into the database, cell by cell, back to registers and ports. A net of the new netlist is not copied where the layout already has a net with the same values inside the same unit, and whose values are neither almost always 0 nor almost always 1 (at least 64 of 8,192 patterns each way), because decoders and wide gates look alike on random patterns. The synthesis buffers are skipped, as 1.0's floorplan removes them. Each endpoint is then moved to its new net, and gates that no longer drive anything are removed.

Reuse across units was tried first. It took ``~access_addr[2]`` from an inverter in ``u_mbist_log``, 0.2 pF of wire away, and the read path read -3.791 ns at placement; reuse inside the unit fixed that. Without the buffer step 533 synthesis buffers were copied as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints changed
     - 11
   * - Cells added by the patch
     - 756 (363 ``sg13g2_a22oi_1``, 215 ``sg13g2_nand2_1``, the rest AOI, NAND, NOR and inverter cells)
   * - Cells removed
     - 195, all in ``u_regfile``: 1.0's read multiplexer for bits 0 to 9 (184 gates) and the eleven repair buffers on its nets
   * - Nets of the layout reused
     - the table entries, the entry decoder of the table write in ``u_geometry``, ``access_addr`` and its decoders, and the other registers of the read multiplexer

Timing of the read-back path
============================

The table lies at x = 84 to 360 um and the register file at x = 1,700 to 1,870 um, so the read-back goes 1.4 mm to the table and 1.4 mm back. On placement estimates after electrical and setup repair of the new cells only, the path from ``bs_value[9]`` through the multiplexer to ``rdata[0]`` read -1.458 ns, of which 1.65 ns were five ``sg13g2_buf_1`` of the fanout trees on the selects; with ``sg13g2_buf_1`` and the delay cells barred, as in 1.0's repairs, -1.124 ns.

The path is not single-cycle in function. A read captures the read hold register two cycles after its operands (register file specification), and the backscatter value and table change only on a ``BS_TABLE`` write, which the ring handshake keeps far from any read. ``eco/rsm_eco1.sdc`` gives the paths from ``bs_value`` and the table entries to the read hold register two cycles for setup, with the hold check left at the launch edge. The assertion ``a_table_still`` in the register file (part of the RTL patch) checks that neither ``write_bs_table`` nor ``bs_wr_en`` is high while a read is pending or performed, which is the condition for the second cycle. It was seen to fail once on a bad input: in a copy of the patched RTL where ``bs_wr_en`` also pulsed while a read of ``BS_TABLE`` was pending, the bench run ``bs_table`` stopped with::

   [6685000] %Error: rsm_regfile.sv:589: Assertion failed in rsm_tb.dut.u_regfile.a_table_still: 'assert' failed.

With the exception, the worst path into ``rdata`` read +0.36 ns at placement, and ``bs_wr_en`` +2.32 ns.

What was not done
=================

The patch does not add cells for a register that the new netlist has and the layout lacks; it stops if a changed cone needs one. It handles changed register, clock gate and macro inputs only, and stops on a changed output port.
