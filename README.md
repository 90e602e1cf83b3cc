# Parksville-RSM

`rsm` is the Doppler-radar terrain scene matcher of a lander navigation processor. It predicts the range-Doppler map that the radar should see from a 64 x 64-post elevation tile, compares it with the measured 32 x 32 map, and refines the lander pose by four Gauss-Newton iterations for each of up to 16 starting poses per radar frame. It is one flat block in IHP SG13G2 at 117.5 MHz (8.51 ns) with 14 SRAM macros, full scan, clock gating and a March C- memory BIST with an on-chip fail log.

![placed layout](doc/img/placed.png)

Placed design of commit `385fb9d` (`make picture`): macros grey, geometry dark green, lane light green, accumulator blue, solver and sequencer purple, bank update units orange, stores and tile channel teal, pose ports red, register file, ring node and BIST brown.

## Status

The design is **not signed off**. It has been taken through detailed placement with full scan. Clock tree, routing, GDS and the full `signoff run` are not done yet, so every layout, timing-with-parasitics, power and deck check is open. The figures below come from the runs named in each row; `runs/` has the records.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock period | 8.51 ns | 8.51 ns in `func` and `mbist`, 40 ns in `shift` | constraints, `385fb9d` |
| Setup at the slow corner, placed, ideal clocks, 5% OCV, 0.26 ns uncertainty | WNS no worse than -0.43 ns (5% of the period) at this stage, 0 at sign-off | -0.296 ns, TNS -0.4 ns in `func` and `mbist`; 0 in `shift` | second placement, `385fb9d` |
| Hold at the fast corner | 0 | -0.289 ns before the clock tree (macro inputs), open | second placement, `385fb9d` |
| Iteration cycles (`LANES` = 1) | at most 17,700 (1,300 + 16,400/`LANES`) | 17,648 (ratio 0.997) | bench `workload`, `385fb9d` |
| Frame of 16 starts | at most 10 ms | 9.61 ms (70,600 cycles a start) | bench `workload`, `385fb9d` |
| `LANES` | 1, 2 or 4, nearest 32,000 placed cells | 1 | first synthesis, `runs/synth-first.rst` |
| Synthesized logic cells (buffers and ties aside) | planned 32,000 by the customer's estimate; sign-off allows 1.5 x 64,000 | 74,922 | synthesis, `385fb9d` |
| Placed cells | | 95,730 (tie cells and repair buffers included) | second placement, `385fb9d` |
| Outline and utilization | 1.4:1 at 53% to start | 2,628.96 x 1,878.66 um core (1.399:1), 53.0% at the floorplan, 58% placed | floorplan, `385fb9d` |
| Scan | every flop, 8 chains (7 on `clk`, 1 on `ring_clk`) | all 11,876 flops in chains, seven of 1,676 flops on `clk` and one of 144 on `ring_clk` | scan stage, `385fb9d` |
| Insertion delay and skew | at most 3.0 ns and 0.6 ns | open (no clock tree yet) | |
| Static IR drop at 1.25 x peak power | 1.6% at peak power | open | |
| Electromigration | 70% of half the LEF DC limits | grid sized by hand in `doc/units/physical.rst`, not yet measured | |
| Clock trunks at double width and spacing | every clock net above the leaf buffers | open | |
| Memory BIST on the final netlist | pass and injected faults | RTL only: bench runs `bist` and `bist_faults` pass | bench, `385fb9d` |
| Mutants | 26 of 30, 14 of 20 control | passed, with 4 survivors (sequencer drain count, a fail-log encoder stage, a bank unit valid without reset, the core reset hold term) | `signoff --only mutants`, commit after `08950c7` |

Open, besides the stages still to run:

- The block is 2.3 times the customer's cell estimate. The geometry and the accumulator each form about ten products of 12 to 17 bits a cycle, and `runs/synth-first.rst` records the counts and the corrected planned size.
- The ring node, the register file and the BIST controller are not held to the south-east corner, which the floorplan plans for them. An inclusive placement region made global placement diverge.
- On the workload scene the model's Gauss-Newton steps drift sideways (a 5 m along-track offset ends near (5.6, 14.3) m after four iterations). The RTL matches the model bit for bit, so the cause lies in the scene's conditioning or the first-order maps, and it is not yet understood.
- Coverage, gate-level simulation, the scan shift simulation and the four-state Icarus run have not been run.
- Four mutants survive (listed in the table). Each needs a better test: an exact iteration cycle count, a two-bit fail whose second bit lies in the other half of the word, a core reset with a bank update in flight, and a reset shorter than the hold stage.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/spec.rst` | Specification: processing, number formats, memories, units, clocks, resets, modes, floorplan, power |
| `doc/interface.rst` | Ports, link framing, records, configuration ring, registers, and the outcome wherever requests meet |
| `doc/design_review.rst` | Review cases, fixes and the test or run for each |
| `rtl/` | SystemVerilog, one module per file (`rsm.sv` is the top) |
| `model/` | Bit-exact reference model (`rsm_model`) and the vector generator |
| `tb/` | Top-level self-checking testbench and fault-injecting SRAM models |
| `tests/unit/` | Unit testbenches, each with its own `run.sh` |
| `tests/cases/` | Test inputs and expected results written by `model/gen_vectors.py` |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist` |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `scripts/` | The project's own checks (floorplan and scan targets, cell counts) |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off (only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The model needs only the Python standard library.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (`bash .ci/run`): unit tests, `signoff run --only lock,design,bench,mutants`, the flow through scan stitching after global placement with the floorplan and scan check, and `signoff run --early` on that database |
| `make unit` | Unit testbenches |
| `make vectors` | Regenerates `tests/cases/` from the model |
| `make bench` | The top-level testbench through `signoff` |
| `make synth floorplan pdn place_global scan place` | Flow stages, each saving a database under `build/flow/` and run again only when its inputs change |
| `make place-report picture` | Timing of the placed design in every mode, and the layout picture |

`build/` is a scratch folder and is never committed.
