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

Report
======

``make report-ir-em`` (``scripts/report_ir_em.py``) reads sign-off's IR outputs, the workload run's log and ``report.json`` of the level, and writes ``build/reports/ir_em_peak.txt``. It refuses a database whose hash is not the one sign-off judged, a window in the power check other than the run's ``FIGURE`` lines, a current file with fewer rows than the solver's resistors, and any line it cannot parse. The current density part calls the functions of ``scripts/check_em.py``, so the figures are those of ``make check-em``.

``make checks-selftest`` holds three cases for it, built from sign-off's files of this run: the VSS current file cut after a whole line, the same file cut inside a line, and no VSS voltage file. Each failed as it should, and the other ten cases as before::

   selftest report_rows_cut: as expected: ir em report: FAIL .../report_rows_cut/ir/VSS.current.csv: 299999 rows, the solver's log has 721331 resistors
   selftest report_line_cut: as expected: ir em report: FAIL .../report_line_cut/ir/VSS.current.csv: the last line is cut off
   selftest report_no_voltage: as expected: ir em report: FAIL cannot read .../report_no_voltage/ir/VSS.voltage.csv: [Errno 2] No such file or directory
   checks selftest: PASS 13 of 13 cases as expected

Static IR drop
--------------

Sign-off solves the grid at the typical corner, 1.2 V, with each instance drawing its peak-workload power over 1.2 V and ideal sources at the ten tap ends of the net. The network is linear in those currents, so the drop at 1.25 times the power is exactly 1.25 times sign-off's drop, and no second solve is needed. The limit is 2% of 1.2 V at 1.25 times, which is the 1.6% that ``rsm.limits.toml`` gives sign-off at peak power.

.. list-table::
   :header-rows: 1

   * - Net
     - At peak power
     - At 1.25 times
     - Limit at 1.25 times
     - Worst pin
   * - VDD
     - 5.726 mV, 0.477%
     - 7.157 mV, 0.596%
     - 24.0 mV, 2%
     - (2683.20, 1126.44), east end of the core band, ``u_geometry/facing_y17[12]`` (``sg13g2_sdfrbpq_1``)
   * - VSS
     - 4.886 mV, 0.407%
     - 6.107 mV, 0.509%
     - 24.0 mV, 2%
     - (2611.20, 1009.26), east end of the core band, ``clkbuf_3_6__f_u_geometry/gclk_clone_24`` (``sg13g2_buf_16``)

The worst spots of both nets lie in the east part of the core band and of row N, x = 2350 to 2700 um, among the geometry unit's registers and its clone clock buffers. East of the last trunks (VDD at 2382.40 to 2402.40 um, VSS at 2436.16 to 2456.16 um) two 6 um straps of each net feed the 240 to 300 um up to the east edge, and the worst pin of each net lies there. Excerpt for VDD::

   net VDD: worst static drop 5.726 mV (0.477%) at peak power, 7.157 mV (0.596%) at 1.25 times, limit 24.0 mV (2%) at 1.25 times: met
         x um     y um      mV  x1.25 mV  region                       worst cell there
      2683.20  1126.44   5.726     7.157  core band                    u_geometry/facing_y17[12]$_DFF_P_ (sg13g2_sdfrbpq_1, 5.726 mV)
      2568.96  1307.88   4.858     6.073  row N, east of the macros    clkbuf_leaf_20_u_geometry/gclk_clone_25 (sg13g2_buf_16, 4.858 mV)
      2356.32  1028.16   4.828     6.035  core band                    u_geometry/hold23151 (sg13g2_dlygate4sd3_1, 4.828 mV)

Current density
---------------

The limits are 70% of half the technology LEF's DC values: 0.350 mA/um on Metal1, 0.700 mA/um on Metal2 to Metal5, 5.250 mA/um on TopMetal1, 0.140 mA a cut on Via1 to Via4 and 0.490 mA a cut on TopVia1. Worst element of each layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD ratio
     - VDD place
     - VSS ratio
     - VSS place
   * - Metal1
     - 0.763
     - (1320.88, 294.84), core band above P2
     - 1.098
     - (2030.46, 1621.62), tile channel
   * - Metal2
     - 0.216
     - (1318.22, 272.16), core band
     - 0.070
     - (2021.64, 1682.10), tile channel
   * - Metal3
     - 0.022
     - (1318.22, 272.16), core band
     - 0.012
     - (2021.64, 1682.10), tile channel
   * - Metal4
     - 0.251
     - (1315.13, 86.57), over P2
     - 0.412
     - (838.62, 118.82), over P1
   * - Metal5
     - 0.322
     - (1302.95, 28.58), over P2
     - 0.547
     - (1903.10, 1728.75), tile channel
   * - TopMetal1
     - 0.124
     - south tap end at 2392.40
     - 0.116
     - south tap end at 2448.89
   * - Via1 to Via3
     - 0.083
     - (1854.80, 257.04), core band
     - 0.091
     - (1370.96, 268.38), core band
   * - Via4
     - 0.085
     - (776.61, 1858.46), over T0
     - 0.109
     - (838.62, 117.14), over P1
   * - TopVia1
     - 0.288
     - (2075.21, 1757.66), over T1
     - 0.131
     - (2023.08, 1745.06), over T1

Current per tap
---------------

The current file does not list the solver's feed connection, so the current of a tap is that of the trunk segments that leave the tap end. Each net adds up to the 89.75 mA that 107.7 mW draws at 1.2 V.

.. list-table::
   :header-rows: 1

   * - Trunk (x, um)
     - VDD north (mA)
     - VDD south (mA)
     - Trunk (x, um)
     - VSS north (mA)
     - VSS south (mA)
   * - 232.00 to 252.00
     - 4.696
     - 7.824
     - 285.76 to 305.76
     - 5.332
     - 8.459
   * - 769.60 to 789.60
     - 7.861
     - 8.290
     - 823.36 to 843.36
     - 8.381
     - 8.964
   * - 1307.20 to 1327.20
     - 7.443
     - 9.624
     - 1360.96 to 1380.96
     - 8.025
     - 6.420
   * - 1844.80 to 1864.80
     - 8.390
     - 10.480
     - 1898.56 to 1918.56
     - 8.541
     - 11.310
   * - 2382.40 to 2402.40
     - 12.160
     - 12.980
     - 2436.16 to 2456.16
     - 12.100
     - 12.230
   * - Sum
     - 40.550
     - 49.198
     - Sum
     - 42.379
     - 47.383

The eastern trunks carry the most, 13.5 to 14.5% of the net at each end. The largest tap current, 12.98 mA, is 0.124 of the trunk's limit.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aa4c858`` (``eco-tenth.rst``)
     - ``3b39874``
     - Proposed VSS strap (estimate, not run)
   * - Peak-workload power
     - 97.6 mW
     - 107.7 mW
     - 107.7 mW
   * - Static drop VDD, at peak power
     - 5.119 mV, 0.427%
     - 5.726 mV, 0.477%
     - no more than at ``3b39874``
   * - EM worst segment
     - 0.870 (VSS Metal1)
     - 1.098 (VSS Metal1, tile channel)
     - about 0.5 to 0.65 at the hotspot

The power grew by 10% with the four bank updates a post of the pose refinement change. The record of ``aa4c858`` does not say where its worst segment lay, so the rise from 0.870 is not traced further.

Not checked
===========

- The proposal was not built or analysed. Its ratio is a hand estimate from the current file.
- The drop at 1.25 times is scaled, not solved, and only at the typical corner that sign-off uses. The share of the chip's drop budget that the block may take is for the integration notes.
- The worst spots come from the instance pin voltages. Grid nodes without a pin are not in the file, and the worst pin agrees with the solver's worst node to 0.1%.
- The analyzer's ties between the shapes of a cell's supply pin make its rails stiffer than the drawn metal. The Metal1 figures are read as the check reads them, without a correction.

Release run at ec8c58f
======================

``make signoff`` at ``ec8c58f`` (release 1.0, whole from a fresh clone) ran ``make report-ir-em`` after sign-off, on the ``final.odb`` that sign-off judged. Power at peak workload was 109.3 mW (clock 42.0 mW, macros 22.4 mW) over the same window (``FIGURE peak_from_ns 50920``, ``FIGURE peak_to_ns 59638``). Excerpts of ``build/reports/ir_em_peak.txt``::

   net VDD: worst static drop 5.303 mV (0.442%) at peak power, 6.629 mV (0.552%) at 1.25 times, limit 24.0 mV (2%) at 1.25 times: met
      2674.56  1088.64   5.303     6.629  core band                    clkbuf_leaf_26_u_geometry/gclk_clone_39 (sg13g2_buf_16, 5.303 mV)
      2671.20   453.60   5.007     6.259  core band                    hold23401 (sg13g2_dlygate4sd3_1, 5.007 mV)
   net VSS: worst static drop 4.619 mV (0.385%) at peak power, 5.774 mV (0.481%) at 1.25 times, limit 24.0 mV (2%) at 1.25 times: met
      2621.76  1213.38   4.619     5.774  row N, east of the macros    clkload280 (sg13g2_buf_16, 4.619 mV)
      2526.72   880.74   4.522     5.652  core band                    ANTENNA_234 (sg13g2_antennanp, 4.522 mV)

   net VSS: 732971 rows, 561870 segments, 29963 vias, 59782 pin rows, 0 rows off the grid
     layer       ratio       mA  limit mA  width um or cuts  at x, y um             region
     Metal1      0.969    0.149     0.154             0.440  1433.82, 253.26        core band
     Metal4      0.429    1.328     3.094             4.420  838.62, 118.82         over P1
     Metal5      0.564    0.474     0.840             1.200  1903.10, 1728.75       tile channel
     TopMetal1   0.115   12.030   105.000            20.000  2448.89, 6.08          south of row S
     Via4        0.113    0.572     5.040                36  838.62, 117.14         over P1
     over the limit: none

   net VDD: 91.10 mA over the ten taps, 91.10 mA expected from the power
     south  2382.40 to 2402.40   12.940  14.2%

The worst ``VDD`` segment is Metal1 at 0.878 of the limit (1,813.50, 272.16 um) and the worst via TopVia1 at 0.290 (2,075.21, 1,757.66 um, over T1). The tile channel hotspot of ``3b39874`` is gone since the VSS TopMetal1 strap inside the east edge of row B (``closure-second.rst``); the worst VSS Metal1 segment, 0.969, is now in the core band. ``make check-em`` in the same run passed with the same worst figures (``em: PASS worst segment 0.969 (VSS Metal1), via 0.290 (VDD TopVia1)``).
