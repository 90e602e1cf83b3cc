===================================
Hand-off views read by their tools
===================================

The views that ``make views`` wrote from ``final.odb`` of ``make signoff`` at ``3b39874`` were read once each with ``make views-read``, with the logs written outside that build (``VIEWS_LOG_DIR``). The whole target took about one minute. Every reader finished without an error, and no name in ``rsm_func.sdc`` matched nothing. The integration notes give what each reader found, and the tables there are taken from these logs.

Abstract and layout
===================

OpenROAD read the technology, cell and SRAM LEFs with ``rsm.lef``, linked a top with one ``rsm`` and placed it::

   lef: master rsm, class BLOCK, size 2708.16 x 1942.92 um, 443 pins
   lef: SIGNAL west Metal3 map     70 shapes, ports map_data map_frame map_last map_ready map_valid
   lef: SIGNAL north Metal2 tile   70 shapes, ports tile_data tile_frame tile_last tile_ready tile_valid
   lef: POWER north TopMetal1 VDD    5 shapes, ports VDD
   lef: POWER south TopMetal1 VDD    5 shapes, ports VDD
   lef: obstruction TopMetal1 {0.0 0.0 2708.16 1942.92}
   lef: obstruction TopMetal2 none

The die outline, the edge of every signal pin, the ten tap ends of each supply net and the obstruction layers are as the specification requires, so ``abstract.tcl`` was left as it is. The tap positions of the specification's hand-off section were 0.24 um east of those in the abstract (232.24 against 232.00 um for the first ``VDD`` pin), left from an earlier outline. That section now points to the generated pin map of the integration notes instead of repeating the positions.

KLayout found one top cell ``rsm`` whose box is the die, and no shape on TopMetal2 (134/0)::

   gds: top rsm, bbox (0,0;2708.16,1942.92) um
   gds: TopMetal2 134/0, 0 shapes in the top cell

Timing models
=============

``liberty.tcl`` sources ``corner.tcl``, which defines one corner and reads only that corner's cell and SRAM models before the model is written, so each model comes from a session of its own and the script was left as it is. OpenSTA read each model in a session of its own. In every port group the largest fast clock-to-output lies below the smallest slow one::

   lib: slow clk pose_valid     Reg Clk to Q     2.721 (pose_valid) to   2.780 (pose_valid)
   lib: fast clk pose_valid     Reg Clk to Q     1.152 (pose_valid) to   1.176 (pose_valid)

OpenSTA also read ``rsm.v`` with each SPEF and ``rsm_func.sdc``. The model's clock tree paths and the netlist's ``clk`` latencies without the OCV derate differ by the same amount at both ends of the spread, which is the delay of the ``sg13g2_buf_4`` driver that the block constraints put on ``clk``. ``liberty.tcl`` leaves the driver out because the chip times its own. With the driver of ``clk`` taken out of a copy of ``rsm_func.sdc``, the netlist gave 1.831 to 2.406 ns at slow without the derate, the model's figures.

.. list-table::
   :header-rows: 1

   * - ``clk`` latency (ns)
     - Slow
     - Fast
   * - Netlist and SPEF, without the OCV derate
     - 2.084 to 2.659
     - 0.856 to 1.128
   * - Liberty model (``min_clock_tree_path`` to ``max_clock_tree_path``)
     - 1.831 to 2.406
     - 0.775 to 1.047
   * - Difference
     - 0.253
     - 0.081

The netlist reader found setup at -0.196 ns (TNS -0.207 ns) at slow and hold at +0.027 ns at fast, against -0.188 and +0.024 ns in sign-off on the database. The 802 unannotated drivers that it reports are all outputs of ``clkload*`` cells, the tree's dummy loads, which drive no net.

Not read and not checked
========================

``rsm_pg.v``, ``rsm_shift.sdc`` and ``rsm_mbist.sdc`` were not read. Pin access of the abstract by the detailed router of a chip was not tried. The target was seen to stop once on a LEF cut short (ODB-0292) and once on a fast model cut short (a Liberty syntax error), and on a missing view.

Release run at bd6bb5d
======================

The views that ``make views`` wrote from ``final.odb`` of ``make signoff`` at ``bd6bb5d``, run from a fresh clone, were read with ``make views-read`` in about one minute, with the logs written outside that build. Every reader finished without an error, and no name in ``rsm_func.sdc`` matched nothing. The abstract is unchanged from ``3b39874`` in outline, pin edges, supply pins and obstructions. The GDS has 369 cells (371 at ``3b39874``), one top cell ``rsm`` on the die box and no shape on TopMetal2::

   lef: master rsm, class BLOCK, size 2708.16 x 1942.92 um, 443 pins
   lef: obstruction TopMetal2 none
   gds: top rsm, bbox (0,0;2708.16,1942.92) um
   gds: TopMetal2 134/0, 0 shapes in the top cell

Each model was read in a session of its own, and in every port group the largest fast clock-to-output lies below the smallest slow one. The closest group is ``ring_out_data`` (0.853 against 1.561 ns).

The netlist reader found setup positive at slow and hold positive at fast, but also two partially annotated drivers besides the tree's dummy loads. The target prints only the counts, so ``report_parasitic_annotation -report_unannotated`` was run on the same views in a separate OpenSTA session::

   Found 863 unannotated drivers.
   Found 2 partially unannotated drivers.
    port_buffer_210/X
     scan_out[7]
    port_buffer_237/X
     ring_out_data[0]
     scan_out[7]

The 863 are all ``clkload*`` outputs. The two port buffers both take the Q of ``u_ring_node/ring_out_data[0]$_DFF_PN0_``, the last flop of chain 7. ``rsm.def`` has them on two nets, ``port_net_210`` to the ``ring_out_data[0]`` pin and a net named ``ring_out_data[0]`` to the ``scan_out[7]`` pin. Because of that net name, ``rsm.v`` and ``rsm_pg.v`` contain ``assign ring_out_data[0] = port_net_210;`` and ``assign scan_out[7] = ring_out_data[0];``, which puts both ports and both buffer outputs on one net. This is the net on which the sign-off structure check of the same run fails (drivers that can fight). The value is the same at both pins, but the netlist views do not match the layout at these two ports. Nothing in the views or readers was changed for it here.

The reference registers of the port budgets were taken from ``rsm_func.sdc`` (``-reference_pin``), and the arrival at the ``clk`` one from ``report_checks -from map_valid -format full_clock_expanded`` in that session.

.. list-table::
   :header-rows: 1

   * - Reader figure
     - 3b39874
     - bd6bb5d (fresh clone)
   * - Setup at slow, netlist and SPEF (ns)
     - -0.196 (TNS -0.207)
     - +0.201 (TNS 0)
   * - Hold at fast (ns)
     - +0.027
     - +0.036
   * - ``clk`` latency at slow without OCV, netlist (ns)
     - 2.084 to 2.659
     - 2.020 to 2.405
   * - ``clk`` latency at slow, Liberty model (ns)
     - 1.831 to 2.406
     - 1.788 to 2.176
   * - Model below netlist, slow and fast (ns)
     - 0.253 and 0.081
     - 0.229 to 0.232 and 0.073
   * - ``clk`` reference register, arrival at slow with OCV
     - ``u_mbist_log/g_entry[3].value[4]``, 2.401 ns
     - ``u_sequencer/held``, 2.325 ns
   * - Unannotated drivers
     - 802, all ``clkload*``
     - 863 ``clkload*`` and 2 port buffers partially
   * - GDS cells
     - 371
     - 369

``rsm_pg.v`` was searched for the two ``assign`` lines only, and ``rsm_shift.sdc`` was not read. ``rsm_mbist.sdc`` is byte-identical to ``rsm_func.sdc`` (``cmp``). The comparison of the model with a netlist read without the ``clk`` driver was not repeated for this run. ``make views-read`` does not look for a net with two drivers, so it passed with the joined ports.

Release run at ec8c58f
======================

The views that ``make views`` wrote from ``final.odb`` of ``make signoff`` at ``ec8c58f`` (release 1.0, run whole from a fresh clone) were read by ``make views-read`` inside that run. Every reader finished without an error, and no name in ``rsm_func.sdc`` matched nothing. Outline, pin edges, supply pins and obstructions are those of ``bd6bb5d``, and ``make pin-map`` on the new abstract writes the same ``doc/units/pin_map.rst``::

   lef: master rsm, class BLOCK, size 2708.16 x 1942.92 um, 443 pins
   lef: obstruction TopMetal2 none
   gds: top rsm, bbox (0,0;2708.16,1942.92) um
   gds: TopMetal2 134/0, 0 shapes in the top cell

The two port buffers of the last flop of chain 7 are now on separate nets in the netlist views: ``port_buffer_211`` drives ``ring_out_data[0]`` and ``port_buffer_210`` drives ``port_net_210``, which ``rsm.v`` and ``rsm_pg.v`` assign to ``scan_out[7]``. The SPEF readers found no partially annotated driver::

   Found 863 unannotated drivers.
   Found 0 partially unannotated drivers.

The 863 are the tree's dummy loads (``clkload*``, 863 in ``rsm.v``). In every port group the largest fast clock-to-output lies below the smallest slow one; the closest group is ``ring_out_data`` (0.812 against 1.556 ns). The reference registers of the port budgets, from ``rsm_func.sdc`` (``-reference_pin``), are ``u_gn_accum/capture_meas[13]$_SDFF_PN0_`` for ``clk`` (835 constraints) and ``u_ring_node/read_data[23]$_DFF_P_`` for ``ring_clk`` (41); their arrivals at slow with the late derate, 2.352 and 1.093 ns, come from ``report_checks -from map_valid`` and ``-from ring_in_valid`` with ``-format full_clock_expanded`` in a separate OpenSTA session on the same views.

.. list-table::
   :header-rows: 1

   * - Reader figure
     - bd6bb5d (fresh clone)
     - ec8c58f (release 1.0)
   * - Setup at slow, netlist and SPEF (ns)
     - +0.201 (TNS 0)
     - +0.230 (TNS 0), ``u_solver/count[0]`` to ``u_solver/issue_pick[4]``
   * - Hold at fast (ns)
     - +0.036
     - +0.044, ``start_data[108]`` to ``u_start_port.u_skid/entry1[108]``
   * - ``clk`` latency at slow without OCV, netlist (ns)
     - 2.020 to 2.405
     - 2.046 to 2.476
   * - ``clk`` latency at slow, Liberty model (ns)
     - 1.788 to 2.176
     - 1.821 to 2.252
   * - Model below netlist, slow and fast (ns)
     - 0.229 to 0.232 and 0.073
     - 0.224 to 0.225 and 0.072
   * - ``clk`` reference register, arrival at slow with OCV
     - ``u_sequencer/held``, 2.325 ns
     - ``u_gn_accum/capture_meas[13]``, 2.352 ns
   * - Unannotated drivers
     - 863 ``clkload*`` and 2 port buffers partially
     - 863 ``clkload*``
   * - GDS cells
     - 369
     - 369

``rsm_pg.v`` was searched for its ``assign`` lines only, and ``rsm_shift.sdc`` was not read. ``rsm_mbist.sdc`` is byte-identical to ``rsm_func.sdc`` (``cmp``).
