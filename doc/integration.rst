================================
Parksville-RSM integration notes
================================

``rsm`` is delivered to the chip as a hard macro in IHP SG13G2. It runs on two clocks, ``clk`` at 117.5 MHz and the configuration ring clock ``ring_clk`` at 20 MHz, and it has one supply pair, ``VDD`` and ``VSS``, fed from TopMetal1 taps on its north and south edges. The chip reaches it over four valid/ready links, the configuration ring and the scan ports. What the ports carry is given in the interface specification, and how the views are written in the specification's hand-off section.

The figures in these notes come from ``make signoff`` at commit ``3b39874`` and from the views that ``make views`` wrote from its ``final.odb``, read with ``make views-read``. Each table names its source. The design is not signed off at that commit (see `Open items`_).

Outline and pins
================

The macro is a rectangle of 2,708.16 x 1,942.92 um (class BLOCK, origin at the south-west corner). It uses Metal1 to TopMetal1, and its abstract has one obstruction over the whole outline on each of these layers. TopMetal2 is free over the whole block and is the only layer on which the chip can route across it.

Signal pins are 0.2 um wide and 0.72 um deep, on Metal3 on the west and east edges and on Metal2 on the north and south edges. The pin placer ordered them by the cells behind them, so the bits of a bus are not in index order. The exact position of every bit is in ``rsm.lef``. The table below is generated from the abstract of the ``3b39874`` views.

.. include:: units/pin_map.rst

The abstract carries no antenna figures for its pins, so the chip's antenna check cannot see the gates behind them. The chip places a diode (``sg13g2_antennanp``) beside each input pin of the block and beside each gate that a block output drives, before the chip is routed.

Power
=====

Each supply net has five TopMetal1 trunks, 20 um wide, running from the north edge to the south edge. Both ends of every trunk are pins (20 x 1.64 um), ten per net at the x positions of the table above, and the chip joins them from its TopMetal2 straps. The trunks lie under the chip straps of the same net, 537.6 um apart.

.. list-table:: Static IR drop, make signoff at 3b39874
   :header-rows: 1

   * - Rail
     - Drop at peak-workload power
     - Worst spot
   * - ``VDD``
     - 0.477% (5.73 mV)
     - ``u_geometry/facing_y17[12]$_DFF_P_`` at (2,689.49, 1,126.93)
   * - ``VSS``
     - 0.407% (4.89 mV)
     - ``clkbuf_3_6__f_u_geometry/gclk_clone_24`` at (2,614.8, 1,009.65)

The analysis takes the ten tap ends of each net as ideal supplies and the peak-workload power of 107.7 mW (the bench's ``workload`` run, a prediction pass with the next tile and map streaming in). The requirements allow 2% per rail at 1.25 times peak-workload power for the chip as a whole, and the drops of the chip grid and of the block add at the taps. The block's own limit is 1.6% at peak-workload power.

.. note::

   The block's drop at 1.25 times peak-workload power has not been measured on this database yet, so the share of the 2% budget that is left to the chip grid is not given here.

Clocks
======

.. list-table:: Clock insertion delay, OpenSTA on rsm.v with the views' SPEF and rsm_func.sdc, final.odb at 3b39874
   :header-rows: 1

   * - Clock
     - Frequency
     - Slow, min to max (ns)
     - Fast, min to max (ns)
     - Liberty model, slow (ns)
     - Liberty model, fast (ns)
   * - ``clk``
     - 117.5 MHz
     - 1.980 to 2.792
     - 0.813 to 1.184
     - 1.831 to 2.406
     - 0.775 to 1.047
   * - ``ring_clk``
     - 20 MHz
     - 1.091 to 1.271
     - 0.438 to 0.520
     - 0.835 to 0.919
     - 0.367 to 0.406

The netlist figures are latencies from the clock port to every flop and macro clock pin, with the ``sg13g2_buf_4`` driver of the block constraints and the 5% OCV derate (early for the minimum, late for the maximum). Without the derate ``clk`` spans 2.084 to 2.659 ns at slow. The Liberty models give the same spread from the clock pin without the driver and without OCV (``min_clock_tree_path`` and ``max_clock_tree_path``), which is 0.253 ns less at slow and 0.081 ns less at fast. The insertion target of at most 3.0 ns holds, and the ``clk`` skew of 0.603 ns measured by ``make check-clock-tree`` on the late arrivals misses the 0.6 ns target.

The port budgets count from one reference register near the mean ``clk`` arrival (``u_mbist_log/g_entry[3].value[4]$_DFF_P_`` in the views, 2.401 ns after the clock port at slow with the driver and OCV). The registers of the radar DSP, the map store and the navigation filter that face the block must be clocked at that point, so the chip tree delivers ``clk`` to the block pin ahead of them by about the block's insertion delay. The two clocks are asynchronous and the block carries every crossing between them itself, so the chip needs no relation between ``clk`` and ``ring_clk``.

Port timing
===========

Each link has the budget of the requirements in each direction, counted from the reference register. The chip side may use that much of the period and the block the rest. The table gives the budgets with the worst arcs of the Liberty models and the worst slack of the block's own timing against them.

.. list-table:: Port budgets against the views of final.odb at 3b39874
   :header-rows: 1

   * - Link
     - Budget (ns)
     - Input setup, slow (ns)
     - Input hold, fast (ns)
     - Clock to output, slow max and fast min (ns)
     - Block slack, setup at slow, in and out (ns)
     - Block slack, hold at fast, in and out (ns)
   * - Measured map (``map_*``)
     - 3.4
     - -0.333 (``map_valid``)
     - 0.675 (``map_valid``)
     - 3.294 and 1.340 (``map_ready``)
     - 2.833 and 3.524
     - 0.053 and 0.399
   * - Tile (``tile_*``)
     - 4.25
     - -0.428 (``tile_valid``)
     - 0.714 (``tile_data[56]``)
     - 2.976 and 1.210 (``tile_ready``)
     - 2.072 and 3.008
     - 0.027 and 0.276
   * - Start and result (``start_*``, ``pose_*``)
     - 3.8
     - 0.672 (``pose_ready``)
     - 0.700 (``start_data[100]``)
     - 3.120 (``start_ready``) and 1.030 (``pose_data[12]``)
     - 1.391 and 3.306
     - 0.040 and 0.105
   * - Ring (``ring_*``), on ``ring_clk``
     - 20
     - 2.887 (``ring_in_valid``)
     - 0.182 (``ring_in_data[7]``)
     - 2.148 (``ring_out_data[3]``) and 0.720 (``ring_out_data[7]``)
     - 25.630 and 28.401
     - 0.125 and 0.265

The Liberty arcs are referred to the edge at the block's clock pin and include the clock insertion inside the block, so a negative setup means that the data may arrive after that edge. In every port group the largest fast clock-to-output is below the smallest slow one (``pose_valid`` 1.176 against 2.721 ns), as expected of models that were each written in a session with only their own corner loaded. The block slacks come from ``rsm.v`` with the SPEF of the corner and ``rsm_func.sdc``, which drive every input with ``sg13g2_buf_4``, load every output with 20 fF and apply 5% OCV and the 0.26 ns setup and 50 ps hold uncertainty. The models leave the driver out, so the chip times its own drivers against them.

The models describe the functional mode. Scan ports are timed by the block at 25% of the shift period in ``rsm_shift.sdc``, and ``scan_en`` and ``test_mode`` have no arcs in the models because the functional mode holds them at 0. ``rst_n`` and ``ring_rst_n`` have setup arcs only, from the one-period bound on the asynchronous resets.

Resets
======

``rst_n`` resets the core on ``clk`` and ``ring_rst_n`` the ring node on ``ring_clk``. Both are active low and asynchronous to the clocks. Each is sampled by a two-stage synchronizer in its own domain, so assertion and release act on clock edges, and both clocks must run while either reset is low. When a reset is asserted the valids and readies of its domain go low first and its registers are reset two cycles later, so a neighbour never sees an unclocked change.

.. list-table:: Minimum reset lengths, from the specification
   :header-rows: 1

   * - Reset
     - Minimum length
     - At the functional clocks
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``ring_clk`` cycles
     - 272 ns
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 10 ``clk`` cycles
     - 200 ns

At power-up the chip holds both resets low with ``scan_en`` and ``test_mode`` low, starts both clocks, keeps the resets low for at least the lengths above, and releases them in either order. After the release of ``rst_n`` the sequencer writes zero to the eight predicted-map banks for 512 ``clk`` cycles, and ``start_ready`` stays low until that is done. ``tile_ready`` and ``map_ready`` rise when the stores can take a record, and each store discards beats up to and including the next last beat, so a sender that was cut off by the reset starts again with a whole record. Ring accesses made while the core is in reset are answered with ``ERROR``.

Either reset may also be applied alone in operation. A core reset loses the start records and results in flight, and the filter sends the frame's starts again. A ring reset loses the frame in transit and leaves every ``clk`` register as it was.

Configuration ring
==================

The block is one stage of the chip's byte-wide configuration ring. It forwards every byte from ``ring_in`` to ``ring_out`` one ``ring_clk`` cycle later and executes frames whose hop count reaches zero at it, so the ring master addresses it by its position in the chain. Frames, status bits and registers are given in the interface specification. The backscatter table (``BS_TABLE``, 64 entries) has no reset and must be loaded over the ring before the first start, together with the tile origin, spacing, bin scales and step vectors.

Scan
====

Every flop is a scan flop. The chains are stitched in the layout, seven on ``clk`` and one on ``ring_clk``, so no chain crosses between the clocks.

.. list-table:: Scan chains, scan stage of make signoff at 3b39874
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flops
   * - 0
     - ``clk``
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,693
   * - 1 to 6
     - ``clk``
     - ``scan_in[1..6]``, ``scan_out[1..6]``
     - 1,694 each
   * - 7
     - ``ring_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 144

Shift runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode`` high. ``scan_en`` is also the test enable of every clock gate, and it holds the enables of every SRAM low, so shifting never writes the arrays. ``test_mode`` bypasses the two reset synchronizers, so that the reset pins of both domains follow ``rst_n`` and ``ring_rst_n`` directly. It stays high for the whole of a scan test and low in functional use.

Memory BIST
===========

The BIST tests the 14 SRAMs in turn with March C- at ``clk`` speed and logs the first eight failing reads. It is run over the ring:

1. Set ``QUIESCE`` in ``CTRL``, so that the links stop at the next record boundary.
2. Select the backgrounds in ``BIST_CTRL``.
3. Write ``BIST_START`` in ``CMD`` from 0 to 1. A start while the sequencer is busy or a link is active sets ``BIST_REJECT`` in ``STATUS`` and nothing runs.
4. Wait for ``BIST_DONE`` in ``STATUS`` (``BIST_BUSY`` is high meanwhile). A run takes 112,691 ``clk`` cycles (0.96 ms) with one background and 225,375 (1.92 ms) with both, and the bank clear adds 512 cycles.
5. Read ``BIST_FAIL`` in ``STATUS``, the entry count and overflow flag in ``BIST_STATUS``, and each entry of ``BIST_LOG``. An entry gives the macro, port, word address, up to two failing bit positions and the cycle stamp, from which the March element and background follow.
6. Write ``CMD`` back to 0, clear the sticky bits of ``STATUS`` and clear ``QUIESCE``.

The SRAM contents are arbitrary after a run, and the stores and the sequencer treat every buffer as empty. The log is emptied by the next accepted start, by ``LOG_CLEAR`` and by a core reset.

Views
=====

``make views`` writes every view from the final routed database into ``build/flow/views``. Another database is given with its stage, as in ``make views FINAL_DB=build/flow/route.odb FINAL_STAMP=build/flow/drt.stamp FINAL_TARGET=drt``. None of the views is kept in the repository.

.. list-table:: Views of final.odb at 3b39874 and what their readers found (make views-read)
   :header-rows: 1

   * - View
     - Reader
     - Found
   * - ``rsm.lef``
     - OpenROAD, with the technology, cell and SRAM LEFs and a top that places one ``rsm``
     - Class BLOCK, 2,708.16 x 1,942.92 um, 443 pins. Map pins west, tile pins north, start and pose pins east, ring, scan, ``test_mode``, ``clk`` and ``rst_n`` south. Supply pins only at five ``VDD`` and five ``VSS`` TopMetal1 tap ends on each of the north and south edges. Obstructions over the outline on Metal1 to TopMetal1, none on TopMetal2. The top links, with warning ORD-2011 for the missing Liberty cell, and the instance places and joins ``VDD`` and ``VSS``.
   * - ``rsm.gds``
     - KLayout
     - One top cell ``rsm``, 371 cells, bounding box (0, 0) to (2,708.16, 1,942.92) um. Shapes on Metal1 to TopMetal1 and their vias, none on TopMetal2.
   * - ``rsm_slow.lib``, ``rsm_fast.lib``
     - OpenSTA, one corner per session
     - Cell ``rsm`` with 443 pins, setup and hold arcs on every link and scan input, clock-to-output arcs on every output, clock tree paths as in `Clocks`_. Every fast clock-to-output below the slow ones of its port group.
   * - ``rsm.v``, ``rsm_slow.spef``, ``rsm_fast.spef``, ``rsm_func.sdc``
     - OpenSTA
     - Links with the cell and SRAM models. Every driver annotated except the outputs of 801 clock tree dummy loads (``clkload*``), which drive no net. Setup -0.196 ns at slow (``u_regfile/access_addr[3]`` to ``u_regfile/rdata[8]``, TNS -0.207 ns), hold +0.027 ns at fast (``tile_data[56]``). Sign-off on the database gave -0.188 and +0.024 ns.
   * - ``rsm_pg.v``
     - not read here
     - The LVS netlist, with supply pins and every physical cell
   * - ``rsm_shift.sdc``, ``rsm_mbist.sdc``
     - not read here
     - ``rsm_mbist.sdc`` is identical to ``rsm_func.sdc``, as the hand-off section states

``make views-read`` reads the views in ``VIEWS_DIR`` and writes one log per reader into ``VIEWS_LOG_DIR`` (``VIEWS_DIR`` by default), so that views of another build can be read without writing into them. It stops on a missing view, on an error of a reader and on a name that matches nothing. ``make pin-map`` writes the pin table of these notes (``doc/units/pin_map.rst``) from ``rsm.lef``.

To refresh these notes from a new run, build the views from its ``final.odb``, run ``make views-read`` and ``make pin-map``, and take the IR drop, insertion and scan figures from that run's sign-off report, ``make check-clock-tree`` and the scan stage log.

Open items
==========

The design is not signed off at ``3b39874``. Every miss stands with its figure and cause in ``signoff/pending``. Those that reach the chip are:

- Setup of -0.188 ns at slow at one register-file endpoint inside the block, on no port path.
- A ``clk`` skew of 0.603 ns against 0.6 ns.
- Slew over the limit at two pins and capacitance at three on the tile capture nets, and a clock-pin slew of 233 ps against 150 ps at five pins.
- 107 clock trunk segments under double width.
- Two registers of the update crossbar whose next state differs from the RTL in the sign-off register check, not traced yet.
- Current density on the ``VSS`` Metal1 rails at 1.098 of the derated limit.
- The IR drop at 1.25 times peak-workload power, not yet measured.
