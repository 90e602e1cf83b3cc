===============================
IR and EM at peak workload
===============================

Session of 2026-12-24. The figures come from ``make signoff`` at ``3b39874``: sign-off's power and IR checks on ``final.odb`` (input hash ``f4cdc2be``), and ``make check-em`` on the current files of that run.

Peak workload
=============

Sign-off's power check takes its activity from the testbench's ``workload`` run, over the window that ``signoff/rsm.toml`` names in its ``[power]`` table (``from_ns = "peak_from_ns"``, ``to_ns = "peak_to_ns"``). The run prints both as ``FIGURE`` lines. The window opens 40 cycles after the first start is taken, while the first prediction pass runs, and closes when the second frame's tile and measured map have been sent, so it covers the lane updating every cycle while the next tile and map stream in. The run checks that the window ends inside that pass::

   FIGURE peak_from_ns 50920
   FIGURE peak_to_ns 59638

The power check then reran the workload on the final netlist and counted toggles only in that window (``+so_from_ns=50920.0 +so_to_ns=59638.0``). Its notes and result::

   activity is counted from 50920 to 59638 ns of the run's 654236
   107.7 mW on the run test=workload, mode func, corner typ_1p20V_25C

The IR check feeds each instance's power of that analysis to the static solver, so the current files describe the peak workload at 1.2 V.

EM hotspot on VSS Metal1
========================

``make check-em`` failed on one VSS rail::

   net VSS: 721331 rows, 556339 segments, 106242 via rows (16 moved) in 28707 vias, 58750 pin rows
     worst segment: 1.098 of the limit, Metal1 (2030.330, 1621.620) to (2030.590, 1621.620), 0.169 mA in 0.440 um (limit 0.154 mA)
   em: FAIL worst segment 1.098 (VSS Metal1), via 0.288 (VDD TopVia1); VSS Metal1 at 1.098 of the limit

Only four segments of the whole grid are over the limit, all on the VSS rail at y = 1621.62 um between x = 2030.33 and 2034.14 um, in the tile channel just east of the VSS strap at x = 2020.08 um. The next worst VSS rail segments in the same corner of the channel carry 145 and 142 uA (0.94 and 0.92).

Cause
-----

The supply enters only at the trunk ends, so the current of every narrow TopMetal1 strap reaches a trunk sideways on Metal5 and the Metal1 rails. Around the east ends of rows A and B the two nets are not built alike:

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal1 strap at the macro ends (um)
     - Metal5 over T1 and T3 ends at x (um)
     - Core Metal5 of rows A and B starts at x (um)
   * - VDD
     - 2073.84 to 2079.84, on T1's east edge and over T3
     - 2079.84 and 2092.00
     - 2078.82
   * - VSS
     - none (2020.08 to 2026.08 lies over both macros, 2127.60 to 2133.60 east of both)
     - 2066.70 and 2086.38
     - 2127.60

For VDD the strap at 2073.84 um ties the macro grids of T1 and T3 to the core straps east of the macros. For VSS nothing ties them over the 383 um of rows A and B, because the macro grids stop at the macros' last supply pins and the core straps stop at the first strap east of the macros. The 140 um tile channel between the two rows is then the only VSS path from the north-east logic to the trunk at x = 1898.56 um. The VSS pin voltages on the rail show the flow: 1.98 mV at the trunk, rising to 3.26 mV at x = 2250 um and falling again towards the next trunk at 2436.16 um, so everything between the trunk and x = 2250 um drains west. On a cut at x = 2110 um, between T3's east edge and the strap at 2127.60 um, the channel's nine VSS Metal5 straps carry 1.202 mA, while rows A and B have no VSS Metal5 and their rails carry 0.068 and 0.000 mA. The same rail on VDD peaks at 99.2 uA in that corner (0.64).

The rail at y = 1621.62 um also has the densest load of the channel. Between the VSS stacks at 2020 and 2130 um its cells draw 83.8 uW (69.8 uA), and two clock buffers account for half of it (``clkbuf_leaf_41_clk_regs`` and ``delaybuf_4_clk``, both ``sg13g2_buf_16``, 24.6 and 20.2 uW). The cells of the channel between x = 2050 and 2100 um draw 0.062 uW/um2, nearly three times the 0.023 uW/um2 that the logic averages outside the macros. The 169 uA at x = 2030 um is therefore about 64 uA of this rail's own cells and about 105 uA of current that passes along the channel from east of the strap at 2127.60 um.

Note that the analyzer ties every shape of a cell's supply pin to one node through 0.001 ohm, and the current file leaves those ties out. ``sg13g2_sdfrbpq_1`` has a VSS rail piece and six 0.26 um stubs, so the rail under such a cell is nearly shorted, and the segments in the file are the pieces between two cells' stubs. The reported segment is the rail under the last stub of ``u_tile_store/write_addr[2]`` (placed at x = 2014.56 um, stub at 15.77 to 16.03 um). At its node the file lists only two segments, of 0.53 and 169.1 uA, so the rest flows through the ties. Along the rail the pin voltage rises by 0.175 mV from x = 2030 to 2130 um at 110 to 169 uA, about 1.2 ohm, where 100 um of 0.44 um Metal1 is 30.7 ohm. The analyzer's rails therefore take a larger share of the sideways current than the drawn rails would, and its Metal1 figure is on the high side. The check reads the file as it is, and the proposal below is sized for that.

Proposal
--------

Add one VSS TopMetal1 strap of 6 um over the east end of T3, between the VDD strap at 2073.84 to 2079.84 um and T3's east edge at 2096.26 um (for example 2086.08 to 2092.08 um), over the full core height like the other straps. ``pdn.tcl`` would place it by query from T3's bounding box with ``add_pdn_stripe -nets VSS -number_of_straps 1``, so that T3's macro grid extends its VSS Metal5 to it, the core Metal5 of row A starts at it, and the channel rails get a VSS stack column 59 um from the hotspot. The change gives VSS the tie that VDD has at 2073.84 um, and the current from the east can leave the channel into T3's eight VSS Metal5 straps (2 um) instead of running along it to x = 2020 um.

The expected ratio at the hotspot is about 0.5 of the limit, worked out by hand from the current file. T3's eight VSS Metal5 straps conduct about as well as the channel's nine Metal5 straps and 17 rails together (16 um against 10.8 um of Metal5 and 7.5 um of Metal1), so the channel keeps about half of the 105 uA from the east. The rail's own cells between 2030 and 2090 um (about 50 uA) divide between the stacks at 2020 and 2090 um. That leaves about 52 + 25 = 77 uA against 154 uA, and 0.65 if the analyzer's stiffer rails keep two thirds of the current from the east in the channel. This is an estimate, not a run. The IR run and ``make check-em`` of the next full ``make signoff`` must confirm it. The strap takes about three TopMetal1 tracks over T3 and rows A and B, where signals cross the macro rows on TopMetal1, and adds a via stack column in the channel and in row A.
