# Parksville-RSM

`rsm` is the Doppler-radar terrain scene matcher of a lander navigation processor. It predicts the range-Doppler map that the radar should see from a 64 x 64-post elevation tile, compares it with the measured 32 x 32 map, and refines the lander pose by four Gauss-Newton iterations for each of up to 16 starting poses per radar frame. It is one flat block in IHP SG13G2 at 117.5 MHz (8.51 ns) with 14 SRAM macros, full scan, clock gating and a March C- memory BIST with an on-chip fail log.

<img src="doc/img/routed.png" alt="routed layout" width="560">

Routed design of `make signoff` at commit `3b39874` (`runs/closure-first.rst`; `make picture-routed` on the GDS streamed from `final.odb`): Metal2 blue, Metal3 red, Metal4 green, Metal5 orange, TopMetal1 purple. The Metal5 and TopMetal1 supply straps cover most of the view.

## Status

The design is **not signed off**. `make signoff` ran whole at `3b39874` (one `signoff run signoff/rsm.toml` with every check, drc, coverage and mutants included; the hand-off views beside it; then the own checks). Every stage was rebuilt from synthesis in this checkout's build folder, because the RTL had changed; a run from a fresh clone with an empty build folder was not made at this commit. The verdict was `SIGNOFF FAIL` with **25 checks passed**; failed: `slack` (one setup endpoint) and `rtl` (two registers); open: `clocks` and `electrical`. Hold, recovery, DRC, LVS, routing, antenna, IR, power, gatesim with the BIST runs, coverage, mutants (no survivor), equivalence, crossings and the outline goal pass. Every miss is in `signoff/pending`.

Since the last full run (`a6402cd`, `runs/eco-tenth.rst`) three RTL changes were made, each for a report or a failing case: register naming for the `rtl` check (`runs/rtl-naming.rst`), pose refinement with each post shared over four bins (`runs/pose-refinement.rst`, design review case P1), and bench tests that kill the four surviving mutants (`runs/mutants-survivors.rst`, no RTL change). The flow now uses the frozen outline, buffers the ports at placement, clones spread clock gates and aims the tree at 2.8 ns and 0.45 ns on its own estimate, and leaves the ECO only repair and rerouting (`runs/closure-first.rst`).

The figures below come from the run at `3b39874` unless a row names another.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock period | 8.51 ns | 8.51 ns in `func` and `mbist`, 40 ns in `shift` | constraints, `d746a95` |
| Setup, `func` and `mbist` | 0 at every corner | -0.188 ns at slow (1 of 25,796 endpoints, `u_regfile/access_addr[3]` to `rdata[8]`), +2.611 at typical, +3.256 at fast | `make signoff`, `3b39874` |
| Hold, `func` and `mbist` | 0 at every corner | +0.024 ns at fast, +0.156 at slow, +0.076 at typical | same run |
| Setup and hold, `shift` | 0 | setup +1.337 ns at slow; hold +0.024 ns at fast | same run |
| Slew and capacitance | Liberty and SDC limits | 2 pins over slew (2.654 ns against 2.507) and 3 over capacitance (worst 672.9 fF against 600) at slow, all on tile capture nets | same run |
| Port buffers | a buffer or pad at each switching port | passed (439 port buffers from placement) | same run |
| Insertion delay and skew at slow | at most 3.0 ns and 0.6 ns | `clk` 2.189 to 2.792 ns, skew 0.603 ns (skew over by 3 ps); `ring_clk` 1.206 to 1.271 ns, skew 0.065 ns (extracted SPEF) | `make check-clock-tree` on `final.odb`, same run |
| Clock trunks at double width and spacing | every clock net above the leaf buffers | 107 segments narrower (global route took the rule off 19 nets) | `make check-clock-ndr`, same run |
| Clock-pin slew at typical | at most 150 ps | 233.1 ps at 5 of 12,001 pins (a tile capture clock) | sign-off, same run |
| Routing and antennas | no violation | 0 router violations, routing check passed, 0 antenna nets | same run |
| Power at peak workload | | 107.7 mW (clock 40.2 mW, macros 22.4 mW), power check passed | same run |
| Static IR drop | 2% per rail at 1.25 x peak power, 1.6% at peak power | 0.48% (5.73 mV) at peak power; the IR check passed | same run |
| Electromigration | every segment and via under 70% of half the LEF DC limits | worst segment 1.098 of that limit (VSS Metal1, over); worst via 0.288 (VDD TopVia1) | `make check-em`, same run |
| Gate simulation, BIST on the netlist | every run, from three random starts and all ones | 20 of 20 passed on the synthesized and the final netlist, including `bist` and `bist_faults` | same run |
| Equivalence, structure, crossings | pass | pass | same run |
| Netlist against RTL | pass | 2 of 12,289 registers differ (`u_update_xbar.in_addr[22]`, `[31]`) | same run |
| Scan | every flop, 8 chains (7 on `clk`, 1 on `ring_clk`) | 12,001 flops, seven chains of 1,693 or 1,694 and one of 144; the shift simulation passes through all eight chains | `make scan-shift`, same run |
| Four-state run | no unknown control output after reset | passes on the RTL and on the final netlist | `make xcheck`, same run |
| Coverage | 90% of lines and branches | 99.89% of lines, 99.86% of branches | same run |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30 and 20 of 20 caught | same run |
| Pose refinement | the error shrinks from every offset in the pull-in range | model test 30 of 30; bench run `converge` 7.8 to 0.22 m and 8.8 to 0.28 m | `make unit` and the bench, same commit |
| Iteration cycles (`LANES` = 1) | at most 17,700 | 17,648 (ratio 0.997) | bench `workload`, same run |
| Frame of 16 starts | at most 10 ms | 9.61 ms (70,600 cycles a start) | same |
| Synthesized logic cells (buffers and ties aside) | planned 32,000 by the customer's estimate; sign-off allows 1.5 x 64,000 | 76,897 (86,895 with buffers and ties; 105,356 placed) | same run |
| Outline and utilization | the frozen outline, die at most 5,270,000 um2 | core 2,688 x 1,920.24 um, die 5,261,738 um2 (goal passed), 53.4% at the floorplan, 62.8% placed; `make check-outline` passes | same run |
| DRC and LVS | clean | both clean on `final.odb` and its GDS | same run |

Open:

- Setup misses by 0.188 ns at one register-file endpoint. Both ECO rounds were needed (route.odb at -1.366 ns, the first round's wires at -0.840), and each round times its repairs with wire-load estimates before laying every wire again.
- Tile capture nets in the tile channel: 2 slew and 3 capacitance misses, and 233 ps of clock-pin slew at 5 capture registers.
- The clock skew is 0.603 ns against 0.6, and global routing takes the double-width rule off 19 clock nets (107 narrow trunk segments). A taller tile channel did not stop it; the congestion behind it is not yet mapped.
- VSS Metal1 current density is 1.098 of its limit after the pose refinement change raised peak power from 97.6 to 107.7 mW.
- `rtl` finds 2 crossbar address registers that differ from the RTL; not traced yet.
- The macro clock pins lie from -0.135 to +0.315 ns of the register mean (2.401 ns) and are no longer aimed ahead of it (design review F4); no macro read path misses setup.
- Placement guidance by data flow (design review F6) and the hand-off work of the release issue are not done.
- The block is 2.4 times the customer's cell estimate (`runs/synth-first.rst`).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/spec.rst` | Specification: processing, number formats, memories, units, clocks, resets, modes, floorplan, power, hand-off views and own checks |
| `doc/interface.rst` | Ports, link framing, records, configuration ring, registers, and the outcome wherever requests meet |
| `doc/integration.rst` | Integration notes for the chip: outline and pin map, supply taps and IR budget, clock insertion, port budgets, reset, ring, scan, BIST and the views |
| `doc/bist.rst` | Running the memory BIST over the ring, and a fail log read entry by entry |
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
| `make synth floorplan pdn place_global scan place cts post_cts grt drt eco eco2 final` | Flow stages, each saving a database under `build/flow/` and run again only when the content of its inputs changes |
| `make views` | GDS, abstract LEF, Liberty and SPEF at slow and fast (each corner in its own session), netlist and the SDC of each mode, in `build/flow/views/` |
| `make views-read` | Reads each view once with the tool that integration uses (LEF and GDS with OpenROAD and KLayout, Liberty, netlist and SPEF with OpenSTA) and keeps what it found in the views folder |
| `make report-ir-em` | IR drop at peak-workload power and at 1.25 times it, current density per layer and via layer, and current per tap, from sign-off's IR run, in `build/reports/ir_em_peak.txt` |
| `make pin-map` | Regenerates the pin map of the integration notes from the abstract |
| `make signoff` | Every stage from the checkout and its GDS, then `signoff run` with the other hand-off views built beside it, the view readers, the own checks (`checks`, `check-outline`, `scan-shift`, `xcheck`) and the IR and EM report, each with its verdict; it takes hours and is not part of CI |
| `make place-report picture picture-routed` | Timing of the placed design in every mode, and the placed and routed layout pictures |

`build/` is a scratch folder and is never committed.
