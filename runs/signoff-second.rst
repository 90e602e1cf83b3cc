=============================================
Second sign-off: one run on the routed design
=============================================

The routed database of ``route-second.rst`` (``build/flow/route.odb``, 3 router violations, before any ECO, since the ECO stage stopped) was streamed with ``make gds FINAL_DB=build/flow/route.odb FINAL_STAMP=build/flow/drt.stamp FINAL_TARGET=drt`` and judged in one run of every check, in all three modes and at every corner::

   signoff run signoff/rsm.toml -D stage=route -j 11 --out build/signoff/rsm

It started at 10:40 with the flow scripts of commit ``0162dfc``. The hand-off views of the same database (``make views`` with the same overrides) were built beside it, and the SPEF stage no longer stops. It ended after 8,836 s with ``SIGNOFF FAIL rsm (not signed off): 21 passed; failed: drc; open: rtl, routing, antenna, lvs, slack, clocks, electrical, record``. Results as the run printed them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first line
   * - lock, design, size, structure, placement, bench, grid, coverage, crossings, equiv, parasitics, corners, exceptions, constrained, macros, sdc, power, mutants, ir
     - pass
     - power at the peak-workload window sums to 92.6 mW over ``power/instances.tsv``; static drop 0.40% on VDD (4.84 mV) and 0.37% on VSS (4.48 mV)
   * - gatesim
     - pass, 18 of 18
     - every bench run, ``bist`` and ``bist_faults`` with the fail log among them, on the synthesized and the routed netlist (1,022 s into the run)
   * - slack
     - open, 54 of 60
     - ``setup/func/slow_1p08V_125C: -1.3391 ns ... u_mbist/mb_cmp$_DFF_PN0_/Q to u_mbist/tile_fail[9]$_DFF_P_/D; 134 of 25476 endpoints miss, by 59.93 ns in all``; hold ``-0.063929 ns`` at fast (17 endpoints) and ``-0.040633`` at typical, tile store write data into ``g_tile[0]`` ``A_DIN[61]``; ``shift`` meets setup and hold
   * - electrical
     - open, 12 of 28
     - ``slew/func/slow_1p08V_125C: 151 pins over; worst u_gn_accum/wire12912/A 4.078 ns``; ``capacitance ... 96 pins over; worst u_mbist/_0449_/X 515.6 fF``
   * - clocks
     - open, 21 of 24
     - ``slew/func/typ_1p20V_25C: 408.53 ps (at most 150), u_mbist/tile_fail[2]$_DFF_P_/CLK; 10 of 11876 pins over`` (40 pins at 471 ps before)
   * - antenna
     - open
     - ``60 nets break an antenna rule: _181_ on Metal4 at _406_/A (ratio 536.10, at most 200.00)``
   * - routing
     - open, 4 of 6
     - ``2 shorts: net22146 to u_tile_store/_0037_ on Metal5 at 1852.820 1639.260 um, net14320 to u_mbist/_0043_ on Metal5 at 1868.780 1635.480 um`` (801 before)
   * - lvs
     - open, 11 of 12
     - the same two signal shorts; no supply short
   * - rtl
     - open, 5 of 6
     - ``155 of 12161 registers' next states differ from the RTL``; the netlist names the accumulator's ``capture_map`` (four words of 16 bits) as two words of 32 bits, so names pair the wrong registers
   * - drc
     - 3 of 4 items passed
     - no marker in the main or the extra rules (density not checked); the one failed item was ``pending/*: nothing fails under the pending row rsm:drc:*: remove the row``, and the row is removed. The extra rules' ``extra0`` deck alone ran about 2 h

The project's own checks on the same database:

::

   em: PASS worst segment 0.751 (VSS Metal1), via 0.292 (VDD TopVia1)
   clock tree: FAIL clk insertion 3.121 ns over 3.00 at u_mbist/tile_fail[2]$_DFF_P_/CLK; clk skew 0.621 ns over 0.60 (SPEF build/flow/views/rsm_slow.spef)
   clock trunks: FAIL 103 trunk segments under double width
   scan-shift: PASS 8 chains
   xcheck: PASS rtl and netlist
   check_floorplan: 0 failed (core 2688 x 1920 um, ratio 1.400; 61.2% of the core in route.odb, fillers aside)

Electromigration went from 1.112 to 0.751 of the limit on the Metal1 rails, against 0.68 expected from the share of Metal5 (``route-second.rst``). ``make checks-selftest CHECKS_SELFTEST_DB=build/flow/route.odb`` after the change to the clock-tree check: ``checks selftest: PASS 10 of 10 cases as expected``, among them ``clock_delayed`` (``clock tree: FAIL clk insertion 5.322 ns over 3.00``).
