# Parksville-RSM

`rsm` is the Doppler-radar terrain scene matcher of a lander navigation processor. It predicts the range-Doppler map that the radar should see from a 64 x 64-post elevation tile, compares it with the measured 32 x 32 map, and refines the lander pose by four Gauss-Newton iterations for each of up to 16 starting poses per radar frame. It is one flat block in IHP SG13G2 at 117.5 MHz (8.51 ns) with 14 SRAM macros, full scan, clock gating and a March C- memory BIST with an on-chip fail log.

![routed layout](doc/img/routed.png)

Routed design after the ECO stage (`runs/route-fourth.rst`, ninth ECO try, flow scripts of commit `0c8ff5c`; `make picture-routed` on the GDS streamed from `final.odb`): Metal2 blue, Metal3 red, Metal4 green, Metal5 orange, TopMetal1 purple. The Metal5 and TopMetal1 supply straps cover most of the view.

## Status

The design is **not signed off**. Every stage was built this session from a checkout laid anew with an empty build folder (`runs/route-fourth.rst`): synthesis to global route by the stage targets of `make` (the global route's database from a run of the same script beside `make`, at the stage's thread count), then `make signoff` (twice: the first stopped after the eighth ECO try) ran the detailed route, the ECO, the GDS, sign-off and the project's scripts to their verdicts (flow scripts of commit `0c8ff5c`). Sign-off ran there with every check but `drc`, `coverage` and `mutants` (`SIGNOFF_ARGS` with `--only`): `SIGNOFF FAIL`, 21 passed. **Setup and recovery are met in every mode and corner** (worst setup +0.060 ns at slow in `func` and `mbist`); `slack` fails on one hold endpoint at fast (-0.002 ns) and on the two pending rows for setup and recovery that no longer fail (removed since). Routing, LVS, IR, power, gatesim, equiv, crossings and the rest pass; rtl, antenna, clocks and electrical stay open. DRC ran as its own `signoff run --only drc` on the same GDS beside it and **passed** (main and extra rules, 3 of 3 items, 62 min; density not checked, the kit's SRAMs are black boxes), and `coverage` and `mutants` passed in a third run on the frozen RTL. Every miss is in `signoff/pending`.

The change that closed setup: placement, tree and global-route repair now estimate wires at each corner as the views extract them (1.17 R and 1.15 C at slow), where they used nominal values for every corner, and electrical repair keeps margins and bars the smallest buffer. The routed database then read +0.114 ns of setup in the ECO's own extraction, against -1.367 ns for the third route (`runs/route-fourth.rst`).

The RTL is frozen at commit `c0d75df` (`runs/rtl-freeze.rst`). Later RTL changes need a reason from a report, a review finding or a failing test.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock period | 8.51 ns | 8.51 ns in `func` and `mbist`, 40 ns in `shift` | constraints, `d746a95` |
| Setup, `func` and `mbist` | 0 at every corner | +0.060 ns at slow, +2.706 at typical, +3.295 at fast | `make signoff` (sign-off without drc, coverage, mutants), `route-fourth.rst`, `0c8ff5c` |
| Hold, `func` and `mbist` | 0 at every corner | -0.002 ns at fast (1 endpoint, a scan data pin in the accumulator), +0.088 at slow, +0.055 at typical | same run |
| Setup and hold, `shift` | 0 | setup +0.868 ns at slow; hold -0.002 ns at fast (the same endpoint); recovery met | same run |
| Slew and capacitance | Liberty and SDC limits | no slew miss; 9 pins over capacitance at slow (hold buffers, worst 389.8 fF against 300) | same run |
| Port buffers | a buffer or pad at each switching port | 166 ports without one (the flow has no port buffering step) | same run |
| Insertion delay and skew at slow | at most 3.0 ns and 0.6 ns | `clk` 2.437 to 3.014 ns, skew 0.577 ns; `ring_clk` 1.214 to 1.331 ns, skew 0.118 ns (extracted SPEF) | `make check-clock-tree` on `final.odb` with `rsm_slow.spef`, same run |
| Macro clock pins | 0.3 ns ahead of the register mean | +0.020 to +0.154 ns of the mean; the advance is capped by the skew target | same check |
| Clock trunks at double width and spacing | every clock net above the leaf buffers | 3 trunk nets without the rule, 192 segments narrower | `make check-clock-ndr`, same database |
| Routing | no router violation | 0 router violations, routing check passed | ECO stage and sign-off, same run |
| Clock-pin slew at typical | at most 150 ps | 360.8 ps at 2 of 11,876 pins | sign-off, same run |
| Antennas | none | 44 nets over the rule (worst ratio 541 on Metal4) | sign-off, same run |
| Power at peak workload | | 97.49 mW, power check passed | sign-off, same run |
| Static IR drop at 1.25 x peak power | 2% per rail at 1.25 x, 1.6% at peak power | 0.43% (5.12 mV) at peak power, so 0.53% at 1.25 x by scaling; the IR check passed | sign-off, same run |
| Electromigration | every segment and via under 70% of half the LEF DC limits | worst segment 0.870 of that limit (VSS Metal1); worst via 0.302 (VDD TopVia1) | `make check-em` on that run's current files |
| Gate simulation, BIST on the netlist | every run, from three random starts and all ones | 18 of 18 passed on the synthesized and the final netlist, including `bist` and `bist_faults` with the eight-entry fail log | sign-off, same run |
| Equivalence, structure, crossings | pass | pass | same run |
| Netlist against RTL | pass | 155 of 12,161 registers differ in next state, where the netlist names the accumulator's `capture_map` words differently from the RTL | same run |
| Scan | every flop, 8 chains (7 on `clk`, 1 on `ring_clk`) | 11,876 flops, seven chains of 1,676 and one of 144; the shift simulation passes through all eight chains with none of the 44 macro enable pins raised | `make scan-shift`, netlist of `final.odb`, same run |
| Four-state run | no unknown control output after reset | passes on the RTL and on the final netlist (6 control outputs known for 1,200 cycles after reset) | `make xcheck`, same run |
| Coverage | 90% of lines and branches | coverage check passed (9 of 9 items); 99.89% of lines and 99.86% of branches when last counted (`signoff-second.rst`), RTL unchanged since | `signoff run --only coverage,mutants` at `2b39a54`, `route-fourth.rst` |
| Mutants | 26 of 30, 14 of 20 control | passed, 4 survivors | same run |
| Iteration cycles (`LANES` = 1) | at most 17,700 | 17,648 (ratio 0.997) | bench `workload`, sign-off of this run |
| Frame of 16 starts | at most 10 ms | 9.61 ms (70,600 cycles a start) | same |
| Synthesized logic cells (buffers and ties aside) | planned 32,000 by the customer's estimate; sign-off allows 1.5 x 64,000 | 74,922 (84,393 cells with buffers and ties; 103,273 placed in `final.odb`) | sign-off, same run |
| Outline and utilization | 1.4:1 at 53% to start | core 2,688 x 1,920 um (1.400:1), 53.0% at the floorplan, 62.4% in `final.odb` (fillers aside); `make check-outline` passes with the clock trace of `scripts/check_floorplan.tcl` deepened (see below) | `scripts/check_floorplan.tcl`, same database |
| DRC and LVS | clean | LVS clean on `final.odb`; DRC clean on its GDS in the main and extra rules (density not checked) | sign-off, same run, and `signoff run --only drc` on the same GDS |

Open:

- Hold misses by 0.002 ns at one endpoint at fast, and 9 pins exceed the capacitance limit (hold buffers): the ECO's repair times the nets that it changes with wire-load estimates, and its full reroute moves every wire, with no repair after it.
- 166 ports have no buffer: the flow needs a port buffering step ahead of placement.
- 44 antenna nets: the ECO lays every wire again, and its antenna round, in a session of its own, rewrote the clock ports' nets so that extraction failed (`runs/route-fourth.rst`); the round is off.
- The clock tree misses insertion by 14 ps (3.014 ns); 2 clock pins see up to 361 ps of slew at typical; 3 trunk nets lost the double-width rule and 192 segments are narrower.
- `rtl` fails on register naming in the accumulator (`capture_map`) and on `u_solver`'s `op_a`; not traced further.
- A whole `signoff run` in one run from `make signoff` has not been run: every check has run on this `final.odb`, its GDS and this RTL, but in three runs (all but drc, coverage and mutants; drc; coverage and mutants).
- `make check-outline` failed in that `make signoff` run: its clock trace stopped after 20 cells and counted 745 flops of chains 0 to 3 as on another clock. The trace now goes 64 deep and the check passes on the same database; it was run by hand after `make signoff`.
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
| `make synth floorplan pdn place_global scan place cts post_cts grt drt eco final` | Flow stages, each saving a database under `build/flow/` and run again only when the content of its inputs changes |
| `make views` | GDS, abstract LEF, Liberty and SPEF at slow and fast, netlist and the SDC of each mode, in `build/flow/views/` |
| `make signoff` | Every stage from the checkout and its GDS, then `signoff run` with the other hand-off views built beside it, and the own checks (`checks`, `check-outline`, `scan-shift`, `xcheck`), each with its verdict; it takes hours and is not part of CI |
| `make place-report picture picture-routed` | Timing of the placed design in every mode, and the placed and routed layout pictures |

`build/` is a scratch folder and is never committed.
