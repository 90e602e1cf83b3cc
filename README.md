# Parksville-RSM

`rsm` is the Doppler-radar terrain scene matcher of a lander navigation processor. It predicts the range-Doppler map that the radar should see from a 64 x 64-post elevation tile, compares it with the measured 32 x 32 map, and refines the lander pose by four Gauss-Newton iterations for each of up to 16 starting poses per radar frame. It is one flat block in IHP SG13G2 at 117.5 MHz (8.51 ns) with 14 SRAM macros, full scan, clock gating and a March C- memory BIST with an on-chip fail log.

![routed layout](doc/img/routed.png)

Routed design after the ECO stage (`runs/eco-first.rst`, seventh try, flow scripts of commit `9fc5a96`; `make picture-routed` on the GDS streamed from `final.odb`): Metal2 blue, Metal3 red, Metal4 green, Metal5 orange, TopMetal1 purple. The Metal5 and TopMetal1 supply straps cover most of the view.

## Status

The design is **not signed off**. The full design has been taken through clock tree, global and detailed routing and the scripted ECO stage to `final.odb` and a streamed GDS. `route.odb` went through one whole `signoff run` in all three modes at every corner (`runs/signoff-second.rst`, DRC clean in the kit's main and extra rules). `final.odb`, the database of record, went through `signoff run --only` with every check but `drc`, `coverage` and `mutants` (`runs/eco-first.rst`): `SIGNOFF FAIL`, 21 passed, routing and LVS clean, `slack` failed on a recovery miss in `shift` that is now listed too, and rtl, antenna, clocks and electrical open. DRC has not been run on the GDS of `final.odb`. Every miss is in `signoff/pending`. The figures come from the runs named in each row; flow scripts of commit `9fc5a96` unless named.

The ECO stage completes now: it reads the extracted timing, adjusts the clock tree, repairs, and lays every wire again, because the router read its own wires back wrong once extraction had reordered them (`runs/eco-first.rst`). Its repair does not yet hold through that reroute.

The RTL is frozen at commit `c0d75df` (`runs/rtl-freeze.rst`). Later RTL changes need a reason from a report, a review finding or a failing test.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock period | 8.51 ns | 8.51 ns in `func` and `mbist`, 40 ns in `shift` | constraints, `d746a95` |
| Setup, `func` and `mbist` | 0 at every corner | -1.789 ns at slow (26 endpoints, `u_gn_accum` switch address into a bank update unit), met at typical and fast; -1.339 ns at 134 endpoints on `route.odb` | `signoff run --only` on `final.odb`, `eco-first.rst`, `9fc5a96` |
| Hold, `func` and `mbist` | 0 at every corner | -0.002 ns at fast (1 endpoint, bank 6 B address) | same run |
| Setup and hold, `shift` | 0 | met at every corner; recovery misses by 1.839 ns at slow (173 reset pins behind the reset fan-out tree) | same run |
| Slew and capacitance | Liberty and SDC limits | 85 pins over slew and 97 over capacitance at slow | same run |
| Insertion delay and skew at slow | at most 3.0 ns and 0.6 ns | `clk` 2.487 to 3.004 ns, skew 0.516 ns; `ring_clk` 1.187 to 1.310 ns, skew 0.123 ns (extracted SPEF) | `make check-clock-tree` on `final.odb` with `rsm_slow.spef`, `9fc5a96` |
| Macro clock pins | 0.3 ns ahead of the register mean | -0.171 to +0.205 ns of the mean; the advance is capped by the skew target | same check |
| Clock trunks at double width and spacing | every clock net above the leaf buffers | 3 trunk nets without the rule, 167 segments narrower | `make check-clock-ndr`, same database |
| Routing | no router violation | 0 router violations, routing check passed | ECO stage and sign-off, `9fc5a96` |
| Clock-pin slew at typical | at most 150 ps | 279.8 ps at 4 of 11,876 pins | sign-off, same run |
| Antennas | none | 73 nets over the rule (worst ratio 538 on Metal4) | sign-off, same run |
| Power at peak workload | | 92.55 mW, power check passed | sign-off, same run |
| Static IR drop at 1.25 x peak power | 2% per rail at 1.25 x, 1.6% at peak power | 0.40% (4.84 mV) at peak power, so 0.50% at 1.25 x by scaling; the IR check passed | sign-off, same run |
| Electromigration | every segment and via under 70% of half the LEF DC limits | worst segment 0.752 of that limit (VSS Metal1); worst via 0.292 (VDD TopVia1) | `make check-em` on that run's current files |
| Gate simulation, BIST on the netlist | every run, from three random starts and all ones | 18 of 18 passed on the synthesized and the final netlist, including `bist` and `bist_faults` with the eight-entry fail log | sign-off, same run |
| Equivalence, structure, crossings | pass | pass | same run |
| Netlist against RTL | pass | 155 of 12,161 registers differ in next state, where the netlist names the accumulator's `capture_map` words differently from the RTL | same run |
| Scan | every flop, 8 chains (7 on `clk`, 1 on `ring_clk`) | 11,876 flops, seven chains of 1,676 and one of 144; the shift simulation passes through all eight chains with none of the 44 macro enable pins raised | `make scan-shift`, netlist of `final.odb` |
| Four-state run | no unknown control output after reset | passes on the RTL and on the final netlist (6 control outputs known for 1,200 cycles after reset) | `make xcheck`, same netlist |
| Coverage | 90% of lines and branches | 99.89% of lines and 99.86% of branches; the coverage check passed on `route.odb`'s run and on the sixth ECO try's, with the RTL unchanged since | sign-off, `signoff-second.rst` and `eco-first.rst` |
| Mutants | 26 of 30, 14 of 20 control | passed, 4 survivors | same runs |
| Iteration cycles (`LANES` = 1) | at most 17,700 | 17,648 (ratio 0.997) | bench `workload`, `f07b5f4` |
| Frame of 16 starts | at most 10 ms | 9.61 ms (70,600 cycles a start) | bench `workload`, `f07b5f4` |
| Synthesized logic cells (buffers and ties aside) | planned 32,000 by the customer's estimate; sign-off allows 1.5 x 64,000 | 74,922 | synthesis, `385fb9d` |
| Outline and utilization | 1.4:1 at 53% to start | core 2,688 x 1,920 um (1.400:1), 53.0% at the floorplan; `make check-outline` passed on `final.odb` | `scripts/check_floorplan.tcl`, `9fc5a96` |
| DRC and LVS | clean | LVS clean on `final.odb`; DRC not run on its GDS (clean in the main and extra rules on `route.odb`'s GDS, density not checked) | sign-off, same run and `signoff-second.rst` |

Open:

- Setup misses by 1.789 ns at 26 endpoints and recovery in `shift` by 1.839 ns at 173 reset pins. The die-wide control and reset nets are driven by fan-out trees of small buffers; the ECO's repair sees its changed nets only through wire-load estimates, and its full reroute then moves every wire. The trees need rebuilding before routing, and the ECO a repair round after its route.
- DRC has not been run on the GDS of `final.odb`; `coverage` and `mutants` were not rerun on it (RTL and bench unchanged).
- 73 antenna nets: the ECO has no post-route antenna repair.
- The clock tree misses insertion by 4 ps (3.004 ns); 4 clock pins see up to 280 ps of slew at typical; 3 trunk nets lost the double-width rule and 167 segments are narrower.
- `rtl` fails on register naming in the accumulator (`capture_map`) and on `u_solver`'s `op_a`; not traced further.
- `make signoff` has not run to its verdicts from a clean checkout. A fresh clone rebuilt every stage to a `route.odb` with the same md5 sum as the cached one (`runs/eco-first.rst`) and was stopped in its ECO stage, which then still had the bug that dropped the router's patches. Two faults it found are fixed: the reports folder was missing, and `make signoff` judged a missing database after a failed build.
- The ring node, the register file and the BIST controller are not held to the south-east corner. An inclusive placement region made global placement diverge.
- On the workload scene the model's Gauss-Newton steps drift sideways (a 5 m along-track offset ends near (5.6, 14.3) m after four iterations). The RTL matches the model bit for bit, so the cause lies in the scene's conditioning or the first-order maps.
- Four mutants survive: the sequencer drain count, a fail-log encoder stage, a bank unit valid without reset and the core reset hold term.
- The block is 2.3 times the customer's cell estimate (`runs/synth-first.rst`).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/spec.rst` | Specification: processing, number formats, memories, units, clocks, resets, modes, floorplan, power, hand-off views and own checks |
| `doc/interface.rst` | Ports, link framing, records, configuration ring, registers, and the outcome wherever requests meet |
| `doc/design_review.rst` | Review cases, fixes and the test or run for each |
| `rtl/` | SystemVerilog, one module per file (`rsm.sv` is the top) |
| `model/` | Bit-exact reference model (`rsm_model`) and the vector generator |
| `tb/` | Top-level self-checking testbench and fault-injecting SRAM models |
| `tests/unit/` | Unit testbenches, each with its own `run.sh` |
| `tests/gate/` | Scan shift and four-state simulations of the netlist |
| `tests/cases/` | Test inputs written by the project (`model/gen_vectors.py`, bad inputs of the own checks) |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist`, and the flow mode |
| `flow/` | ORFS synthesis settings, the OpenROAD stages and the hand-off views |
| `scripts/` | The project's own checks (floorplan and scan targets, clock tree, current density, clock trunks, cell counts) and `make signoff` |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off (only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The model needs only the Python standard library.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (`bash .ci/run`): unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through scan stitching after global placement with the floorplan and scan check, and `signoff run --early` on that database |
| `make unit` | Unit testbenches |
| `make vectors` | Regenerates `tests/cases/` from the model |
| `make bench` | The top-level testbench through `signoff` |
| `make synth floorplan pdn place_global scan place cts post_cts grt drt final` | Flow stages, each saving a database under `build/flow/` and run again only when the content of its inputs changes |
| `make views` | GDS, abstract LEF, Liberty and SPEF at slow and fast, netlist and the SDC of each mode, in `build/flow/views/` |
| `make signoff` | Every stage from the checkout and its GDS, then `signoff run` with the other hand-off views built beside it, and the own checks (`checks`, `check-outline`, `scan-shift`, `xcheck`), each with its verdict; it takes hours and is not part of CI |
| `make place-report picture picture-routed` | Timing of the placed design in every mode, and the placed and routed layout pictures |

`build/` is a scratch folder and is never committed.
