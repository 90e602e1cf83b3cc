Hand-off views
==============

Chip integration receives ``rsm`` as a hard macro. Every view is written from the final routed database (``build/flow/final.odb``, after routing, fill and the ECO stage) into ``build/flow/views``, and none of them is kept in the repository.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rsm.gds``
     - The full layout with the standard cells and the three SRAM layouts merged in. Top cell ``rsm``, outline equal to the die.
   * - ``rsm.lef``
     - Abstract: outline, signal and supply pins, and one obstruction over the whole block on every layer that holds a shape (Metal1 to TopMetal1).
   * - ``rsm_slow.lib``, ``rsm_fast.lib``
     - Timing models of the functional mode, libraries ``rsm_slow`` and ``rsm_fast``, cell ``rsm``.
   * - ``rsm.v``
     - Netlist for simulation and timing. Fillers and decoupling cells are left out.
   * - ``rsm_pg.v``
     - Netlist for LVS, with every cell and its supply pins.
   * - ``rsm_slow.spef``, ``rsm_fast.spef``
     - Extracted parasitics of every routed net, at maximum and minimum interconnect.
   * - ``rsm_func.sdc``, ``rsm_shift.sdc``, ``rsm_mbist.sdc``
     - The block constraints of each mode, as the timer read them after the clock tree was built.

``rsm.def`` (the DEF from which the layout is streamed), ``rsm.lyt`` and ``rsm_masters.txt`` are intermediate files of the GDS stage.

Corners
-------

.. list-table::
   :header-rows: 1

   * - View
     - Standard cells
     - SRAMs
     - Interconnect
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - maximum
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - minimum

The extraction rules of the OpenROAD platform (``rcx_patterns.rules``) describe one process corner, the nominal one. The maximum and minimum interconnect are that extraction scaled by the median ratio of the kit's own maximum and minimum OpenRCX rule sets (``libs.tech/librelane/openrcx/*.magic.rules``) to its nominal set.

.. list-table::
   :header-rows: 1

   * - Interconnect
     - Resistance
     - Coupling capacitance
     - Ground capacitance
   * - maximum
     - 1.17
     - 1.10
     - 1.15
   * - minimum
     - 0.83
     - 0.90
     - 0.85

Timing models
-------------

Each model is written in an OpenROAD session that has only its own corner loaded, because with both corners in one session the fast model was given the slow clock-to-output. The session reads the SPEF of its corner and ``constraints/rsm.sdc`` in the functional mode with the tree built, so clocks are propagated and the port budgets count from the mean clock arrival. The set_driving_cell of the SDC is skipped while the model is written, since write_timing_model would otherwise add the buffer's delay to every arc from an input, and the chip times its own drivers.

The models give setup and hold of every input and the clock-to-output of every output against ``clk`` or ``ring_clk``, and the insertion delay of both clocks (``min_clock_tree_path`` and ``max_clock_tree_path``), which the chip's clock tree must allow for. ``VDD`` and ``VSS`` appear as inputs without arcs, because write_timing_model writes no supply pins.

Constraints
-----------

Each SDC is written by write_sdc from ``constraints/rsm.sdc`` in a session with both corners, the two SPEF files and propagated clocks, so the port budgets stand as numbers against a reference register clock pin (``-reference_pin``). The BIST mode has the same constraints as the functional mode, because the BIST runs at speed on ``clk``. In the shift mode both clocks have a period of 40 ns, and ``scan_en`` and ``test_mode`` are held at 1. The names in them are those of ``rsm.v``.

Pins
----

Signal pins are 0.2 um wide and 0.72 um deep, on Metal3 on the west and east edges and on Metal2 on the north and south edges. What each port does is given in the interface specification.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
   * - ``map_*``
     - 70
     - west
     - Metal3
   * - ``start_*``, ``pose_*``
     - 261
     - east
     - Metal3
   * - ``tile_*``
     - 70
     - north
     - Metal2
   * - ``clk``, ``rst_n``, ``ring_*``, ``scan_*``, ``test_mode``
     - 40
     - south
     - Metal2

The supply pins lie on TopMetal1 where the ends of the grid's trunks meet the north and south edges, five of each net on each edge. Each is 20 um wide and 1.64 um deep, and the chip joins it from TopMetal2. Pins of one net are 537.6 um apart. TopMetal2 is free over the whole block. The integration notes give the position of every pin, in a table that ``make pin-map`` generates from ``rsm.lef``.

The abstract carries no antenna figures for its pins, so the chip's antenna check cannot see the gates behind an input pin or the diffusion behind an output. A diode (``sg13g2_antennanp``) is placed beside each input pin of the block, and beside each gate that an output drives, before the chip is routed.

Rebuilding
----------

``make views`` builds every view and ``make gds`` the layout alone. Both take the final database from ``FINAL_DB`` (default ``build/flow/final.odb``) and run again only when its stage stamp or their scripts change. Each stage writes its log beside the views.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Scripts in ``flow/scripts``
     - Check
   * - ``gds``
     - ``views/gds``
     - ``gds.tcl``, ``gds_check.py``
     - The merge stops on a cell without a layout. The stream is read back and must have the one top cell ``rsm``, the die as its outline, every placed master with shapes and every via that the DEF uses.
   * - ``views-lef``
     - ``views/abstract``
     - ``abstract.tcl``
     - One LEF pin for every port, and ``VDD`` and ``VSS`` on TopMetal1
   * - ``views-netlist``
     - ``views/netlist``
     - ``netlist.tcl``
     -
   * - ``views-spef``
     - ``views/spef_slow``, ``views/spef_fast``
     - ``corner.tcl``, ``spef.tcl``
     - Read back, and every driver that has a load must be annotated. An unrouted database stops here.
   * - ``views-lib``
     - ``views/lib_slow``, ``views/lib_fast``
     - ``corner.tcl``, ``liberty.tcl``
     - One model pin for every port
   * - ``views-sdc``
     - ``views/sdc``
     - ``sdc_out.tcl``
     - Each SDC is read back, and no name may match nothing
   * - ``views-read``
     - none, logs in ``VIEWS_LOG_DIR``
     - ``read_lef.tcl``, ``read_gds.py``, ``read_lib.tcl``, ``read_spef.tcl``
     - Each view is read by its integration tool. Stops on a missing view, an error of a reader or a name that matches nothing

The layout is streamed by ORFS's ``util/def2stream.py``, with the KLayout technology generated from the platform's ``sg13g2.lyt`` by ``util/generate_klayout_tech.py``. KLayout resolves the technology's LEF paths from the folder of the DEF and drops the routing vias, with a warning only, when they point elsewhere, so the DEF and the technology are written to the same folder.
