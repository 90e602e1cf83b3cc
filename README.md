# Parksville-RSM

`rsm` is the Doppler-radar terrain scene matcher of a lander navigation processor. It predicts the range-Doppler map that the radar should see from a 64 x 64-post elevation tile, compares it with the measured 32 x 32 map, and refines the lander pose by four Gauss-Newton iterations for each of up to 16 starting poses per radar frame. It is one flat block in IHP SG13G2 at 117.5 MHz (8.51 ns) with 14 SRAM macros, full scan, clock gating and a March C- memory BIST with an on-chip fail log.

![routed layout](doc/img/routed.png)

Routed design of the third detailed route (`runs/route-second.rst`, flow scripts of commit `0162dfc`; `make picture-routed` on the GDS streamed from `route.odb`): Metal2 blue, Metal3 red, Metal4 green, Metal5 orange, TopMetal1 purple. The Metal5 and TopMetal1 supply straps cover most of the view.

## Status

The design is **not signed off**. The full design has been taken through clock tree, global and detailed routing to a streamed GDS, and the routed database went through one whole `signoff run` in all three modes at every corner (`runs/signoff-second.rst`). Detailed routing ended at 3 violations, after the trunk via stacks of the grid were cut to the width of the strap stacks (832 supply shorts before). The ECO stage (`flow/scripts/eco.tcl`) repairs timing and slew in its own timing, then stops in detailed routing when the router reads 56 of its own wires as non-orthogonal (DRT-1010), so there is no `final.odb` yet and sign-off judged `route.odb`. Every check that failed is in `signoff/pending`. The run ended `SIGNOFF FAIL` with 21 checks passed, DRC among them (its only failed item was the stale pending row for DRC, now removed), and rtl, routing, antenna, lvs, slack, clocks, electrical and record open. The figures come from the runs named in each row, with the flow scripts of commit `0162dfc`; `runs/` has the records.

The RTL is frozen at commit `c0d75df` (`runs/rtl-freeze.rst`). Later RTL changes need a reason from a report, a review finding or a failing test.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock period | 8.51 ns | 8.51 ns in `func` and `mbist`, 40 ns in `shift` | constraints, `d746a95` |
| Setup, `func` and `mbist` | 0 at every corner | -1.339 ns at slow (134 endpoints, `u_mbist` fail registers and the accumulator), met at typical and fast | `signoff run -D stage=route`, `signoff-second.rst`, `0162dfc` |
| Hold, `func` and `mbist` | 0 at every corner | -0.041 ns typical, -0.064 ns fast (17 tile write-data endpoints) | same run |
| Setup and hold, `shift` | 0 | met at every corner | same run |
| Slew and capacitance | Liberty and SDC limits | 151 pins over slew and 96 over capacitance at slow | same run |
| Insertion delay and skew at slow | at most 3.0 ns and 0.6 ns | `clk` 2.500 to 3.121 ns, skew 0.621 ns; `ring_clk` 1.194 to 1.307 ns, skew 0.113 ns (extracted SPEF) | `make check-clock-tree` on `route.odb` with `rsm_slow.spef`, `0162dfc` and the check's fix after it |
| Macro clock pins | 0.3 ns ahead of the register mean | not met on every macro; the advance is capped by the skew target | same check |
| Clock trunks at double width and spacing | every clock net above the leaf buffers | 103 segments narrower | `make check-clock-ndr`, same database |
| Routing | no router violation | 3 router violations; sign-off finds 2 Metal5 shorts in the tile channel | detailed route and sign-off, `0162dfc` |
| Clock-pin slew at typical | at most 150 ps | 408.5 ps at 10 of 11,876 pins (BIST fail registers in the tile channel) | sign-off, same run |
| Antennas | none | 60 nets over the rule after detailed routing (worst ratio 536 on Metal4) | sign-off, same run |
| Power at peak workload | | 92.6 mW (sum of `power/instances.tsv`), power check passed | sign-off, same run |
| Static IR drop at 1.25 x peak power | 2% per rail at 1.25 x, 1.6% at peak power | VDD 0.40% (4.84 mV) at peak power, so 0.50% at 1.25 x by scaling; VSS 0.37% (4.48 mV); the IR check passed | sign-off, same run |
| Electromigration | every segment and via under 70% of half the LEF DC limits | worst segment 0.751 of that limit (VSS Metal1 at 2,033.5, 1,689.7 um); worst via 0.292 (VDD TopVia1) | `make check-em` on that run's current files |
| Gate simulation, BIST on the netlist | every run, from three random starts and all ones | 18 of 18 passed on the synthesized and the routed netlist, including `bist` and `bist_faults` with the eight-entry fail log | sign-off, same run |
| Equivalence, structure, crossings | pass | pass | same run |
| Netlist against RTL | pass | 155 of 12,161 registers differ in next state, where the netlist names the accumulator's `capture_map` words differently from the RTL | same run |
| Scan | every flop, 8 chains (7 on `clk`, 1 on `ring_clk`) | 11,876 flops, seven chains of 1,676 and one of 144; the shift simulation passes through all eight chains with none of the 44 macro enable pins raised | `make scan-shift`, netlist of `route.odb` |
| Four-state run | no unknown control output after reset | passes on the RTL and on the routed netlist (1,200 cycles after reset) | `make xcheck`, same netlist |
| Coverage | 90% of lines and branches | coverage check passed (9 of 9 items); 99.89% of lines and 99.86% of branches in the run of `f07b5f4` | sign-off, same run |
| Mutants | 26 of 30, 14 of 20 control | passed, 4 survivors | sign-off, same run |
| Iteration cycles (`LANES` = 1) | at most 17,700 | 17,648 (ratio 0.997) | bench `workload`, `f07b5f4` |
| Frame of 16 starts | at most 10 ms | 9.61 ms (70,600 cycles a start) | bench `workload`, `f07b5f4` |
| Synthesized logic cells (buffers and ties aside) | planned 32,000 by the customer's estimate; sign-off allows 1.5 x 64,000 | 74,922 | synthesis, `385fb9d` |
| Outline and utilization | 1.4:1 at 53% to start | core 2,688 x 1,920 um (1.400:1), 53.0% at the floorplan, 61.2% routed (fillers aside) | `scripts/check_floorplan.tcl` on `route.odb` |
| DRC and LVS | clean | DRC: no marker in the kit's main and extra rules (density not checked); LVS: the 2 signal shorts, nothing else | sign-off, same run (2 h 27 min on 11 cores) |

Open:

- The ECO stage stops in detailed routing with DRT-1010: the router reads 56 of its own routed wires as non-orthogonal, `pose_data[78]` among them, whose wire the repair leaves untouched. The stage now takes those wires off and routes again; that was not yet seen to complete at this commit. No `final.odb` exists, and setup (-1.34 ns), hold (-0.064 ns), slew, capacitance and the 60 antenna nets stand unrepaired on `route.odb`.
- Two Metal5 shorts in the tile channel remain from detailed routing; the ECO's route would rework them.
- The clock tree misses by a little on the extracted wires (3.121 ns and 0.621 ns against 3.0 and 0.6). Some leaves are clustered far from the branch that feeds them (`runs/route-second.rst`), and 10 fail-register clock pins in the tile channel see 408 ps of slew at typical.
- 103 clock-trunk segments are narrower than double width where the global router dropped the rule.
- `rtl` fails on register naming in the accumulator (`capture_map`) and on `u_solver`'s `op_a`; not traced further.
- `make signoff` has not been run from a clean checkout. This session ran the stages one by one and `signoff run` on `route.odb`; `make signoff` needs a working ECO stage first.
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
