# Parksville-RSM

`rsm` is the Doppler-radar terrain scene matcher of a lander navigation processor. It predicts the range-Doppler map that the radar should see from a 64 x 64-post elevation tile, compares it with the measured 32 x 32 map, and refines the lander pose by four Gauss-Newton iterations for each of up to 16 starting poses per radar frame. It is one flat block in IHP SG13G2 at 117.5 MHz (8.51 ns) with 14 SRAM macros, full scan, clock gating and a March C- memory BIST with an on-chip fail log.

![routed layout](doc/img/routed.png)

Routed design after the ECO stage (`runs/eco-tenth.rst`, eleventh ECO try, flow scripts of commit `a6402cd`; `make picture-routed` on the GDS streamed from `final.odb`): Metal2 blue, Metal3 red, Metal4 green, Metal5 orange, TopMetal1 purple. The Metal5 and TopMetal1 supply straps cover most of the view.

## Status

The design is **not signed off**. This session ran `make signoff` whole (one `signoff run signoff/rsm.toml` with every check, drc, coverage and mutants included, no `--only`; the hand-off views beside it; then the project's own checks) three times (`runs/eco-tenth.rst`):

- at `ee3e1de` (tenth ECO try) on this checkout's build folder: `SIGNOFF FAIL`, 24 passed;
- at `ee3e1de` again from a fresh clone with an **empty build folder**, every stage rebuilt: the same figures and the same misses, line for line (23 passed; `lock` not applicable in the scratch folder);
- at `a6402cd` (eleventh ECO try, whose ECO database came from a probe of the committed script, one comment line apart, with its stamp written by hand; see the record): `SIGNOFF FAIL`, **25 passed**; failed: slack, only because its pending row for hold no longer has a miss under it (the row is removed since); open: electrical, clocks, rtl.

The figures below come from the run at `a6402cd` unless a row names another. **Setup, hold and recovery are met in every mode and corner** (worst setup +0.045 ns at slow in `func` and `mbist`, worst hold +0.006 ns at fast). **DRC** (main and extra rules), **LVS**, routing, antenna, IR, power, gatesim with the BIST runs, coverage, mutants, equivalence, crossings, port buffers and the rest pass. Every miss is in `signoff/pending`.

What the tenth and eleventh ECO tries changed (`runs/eco-tenth.rst`): a buffer between each port and its logic (173 ports), a hold margin of 0.05 ns with a margin electrical repair after the hold repair, the hold delay cells held from the electrical repairs, the long-wire clock buffers kept out of the clock trim, and an antenna round in the ECO's own session, kept only when its database extracts with every net's pins. Against the ninth try: antenna nets 44 to 0, unbuffered ports 166 to 0, hold -0.0020 to +0.0058 ns, capacitance misses 9 to 3, clock-pin slew 361 to 180 ps.

The RTL is frozen at commit `c0d75df` (`runs/rtl-freeze.rst`). Later RTL changes need a reason from a report, a review finding or a failing test. One has been made since, at `8acb261`, for the `rtl` check's report (`runs/rtl-naming.rst`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock period | 8.51 ns | 8.51 ns in `func` and `mbist`, 40 ns in `shift` | constraints, `d746a95` |
| Setup, `func` and `mbist` | 0 at every corner | +0.045 ns at slow, +2.526 at typical, +3.256 at fast | `make signoff`, `eco-tenth.rst`, `a6402cd` |
| Hold, `func` and `mbist` | 0 at every corner | +0.006 ns at fast, +0.126 at slow, +0.067 at typical | same run |
| Setup and hold, `shift` | 0 | setup +0.446 ns at slow; hold +0.006 ns at fast; recovery and removal met | same run |
| Slew and capacitance | Liberty and SDC limits | no slew miss; 3 pins over capacitance at slow (worst `u_mbist/_0450_/X` 321.9 fF against 300) | same run |
| Port buffers | a buffer or pad at each switching port | passed (173 port buffers from the ECO) | same run |
| Insertion delay and skew at slow | at most 3.0 ns and 0.6 ns | `clk` 2.439 to 3.085 ns, skew 0.646 ns (both over; latest `u_geometry/lit19` and `select20` registers); `ring_clk` 1.215 to 1.338 ns, skew 0.123 ns (extracted SPEF) | `make check-clock-tree` on `final.odb` with `rsm_slow.spef`, same run |
| Macro clock pins | 0.3 ns ahead of the register mean | +0.016 to +0.150 ns of the mean (2.811 ns); the advance is capped by the skew target | same check |
| Clock trunks at double width and spacing | every clock net above the leaf buffers | 4 trunk nets without the rule, 242 segments narrower | `make check-clock-ndr`, same run |
| Routing | no router violation | 0 router violations, routing check passed | ECO stage and sign-off, same run |
| Clock-pin slew at typical | at most 150 ps | 180.2 ps at 2 of 11,876 pins (an MBIST fail-clock leaf) | sign-off, same run |
| Antennas | none | 0 nets | sign-off, same run |
| Power at peak workload | | 97.57 mW (clock 39.2 mW, macros 16.4 mW), power check passed | sign-off, same run |
| Static IR drop at 1.25 x peak power | 2% per rail at 1.25 x, 1.6% at peak power | 0.43% (5.12 mV) at peak power, so 0.53% at 1.25 x by scaling; the IR check passed | sign-off, same run |
| Electromigration | every segment and via under 70% of half the LEF DC limits | worst segment 0.873 of that limit (VSS Metal1); worst via 0.302 (VDD TopVia1) | `make check-em` on that run's current files |
| Gate simulation, BIST on the netlist | every run, from three random starts and all ones | 18 of 18 passed on the synthesized and the final netlist, including `bist` and `bist_faults` with the eight-entry fail log | sign-off, same run |
| Equivalence, structure, crossings | pass | pass | same run |
| Netlist against RTL | pass | 155 of 12,161 registers differ in next state on `final.odb` of that run; on the RTL of `runs/rtl-naming.rst` the check passes (11,593 of 12,148 registers proved, 555 resting on random runs with no difference) | that run; `signoff run --only rtl -D stage=floorplan` at `8acb261` |
| Scan | every flop, 8 chains (7 on `clk`, 1 on `ring_clk`) | 11,876 flops, seven chains of 1,676 and one of 144; the shift simulation passes through all eight chains with none of the 44 macro enable pins raised | `make scan-shift`, netlist of `final.odb`, same run |
| Four-state run | no unknown control output after reset | passes on the RTL and on the final netlist (6 control outputs known for 1,200 cycles after reset) | `make xcheck`, same run |
| Coverage | 90% of lines and branches | 99.89% of lines, 99.86% of branches; coverage check passed | sign-off, same run |
| Mutants | 26 of 30, 14 of 20 control | 100% and 100% killed, no survivor, mutants check passed | `signoff run --only design,bench,mutants` after the bench gained the tests of `runs/mutants-survivors.rst` |
| Iteration cycles (`LANES` = 1) | at most 17,700 | 17,648 (ratio 0.997) | bench `workload`, run at `a6402cd` |
| Frame of 16 starts | at most 10 ms | 9.61 ms (70,600 cycles a start) | same |
| Synthesized logic cells (buffers and ties aside) | planned 32,000 by the customer's estimate; sign-off allows 1.5 x 64,000 | 74,922 (84,393 cells with buffers and ties; 103,657 placed in `final.odb`) | sign-off, same run |
| Outline and utilization | 1.4:1 at 53% to start | core 2,688 x 1,920 um (1.400:1), 53.0% at the floorplan, 62.5% in `final.odb` (fillers aside); `make check-outline` passes | `scripts/check_floorplan.tcl`, same run |
| DRC and LVS | clean | both clean on `final.odb` and its GDS (DRC main and extra rules, 4,036 s; density not checked) | sign-off, same run |

Open:

- 3 pins exceed the capacitance limit at slow (MBIST and SRAM-capture nets that grew in the ECO's full reroute past its repair's 25% margin); the ECO times the nets it changes with wire-load estimates, and no repair follows its reroute.
- The clock tree: insertion reaches 3.085 ns and skew 0.646 ns on the geometry unit's leaves (`u_geometry/lit19`, where the ECO's leaf step added a buffer, and `select20`), against 3.0 and 0.6; 2 clock pins of an MBIST fail-clock leaf see 180 ps of slew at typical; the ECO's leaf step moves a leaf buffer onto its registers (609 um for one MBIST leaf), which puts the long wire upstream, and does not split a leaf whose registers lie apart. 4 trunk nets lack the double-width rule and 242 segments are narrower (global route took the rule off 8 clock nets to relieve congestion, GRT-0273). The macro clock pins are not 0.3 ns ahead.
- The layout predates the RTL change of `runs/rtl-naming.rst` (register naming for the `rtl` check, no change of function), so `final.odb` still fails `rtl`. The flow has run only to the floorplan on the new RTL.
- The ring node, the register file and the BIST controller are not held to the south-east corner. An inclusive placement region made global placement diverge.
- On the workload scene the model's Gauss-Newton steps drift sideways (a 5 m along-track offset ends near (5.6, 14.3) m after four iterations). The RTL matches the model bit for bit, so the cause lies in the scene's conditioning or the first-order maps.
- The block is 2.3 times the customer's cell estimate (`runs/synth-first.rst`).
- The flow-mode timing of the final stage reads -1.73 ns on `scan_en` into the clock gates' SCE pins; sign-off's modes hold `scan_en` by case analysis in `func` and `mbist` and time it at 40 ns in `shift`, where it is met.
- The eleventh try's ECO database was made by a probe of the committed script (one comment line differs) and stamped by hand; that `make` reproduces it from `a6402cd` was not run (the stage has repeated exactly at a fixed thread count in every comparison so far).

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
