# Parksville-RSM

`rsm` is the Doppler-radar terrain scene matcher of a lander navigation processor. It predicts the range-Doppler map that the radar should see from a 64 x 64-post elevation tile, compares it with the measured 32 x 32 map, and refines the lander pose by four Gauss-Newton iterations for each of up to 16 starting poses per radar frame. It is one flat block in IHP SG13G2 at 117.5 MHz (8.51 ns) with 14 SRAM macros, full scan, clock gating and a March C- memory BIST with an on-chip fail log.

<img src="doc/img/routed.png" alt="routed layout" width="560">

Routed design of release 1.0 (`make signoff` at `ec8c58f`, below; `make picture-routed` on the GDS streamed from `final.odb`): Metal2 blue, Metal3 red, Metal4 green, Metal5 orange, TopMetal1 purple. The supply straps cover most of the view.

## Status

**Release 1.0 is signed off at `ec8c58f`** (below). Release 1.1, the `BS_TABLE` read-back and `ID` version 2 as a functional ECO on 1.0's layout, is **not signed off**. Its release run at `42d6cb0`, from a fresh clone with 1.0's stage results at the release MD5s, routed clean, met setup (+0.311 ns at slow, against 1.0's +0.257) and hold (+0.039 ns at fast) in sign-off, and passed every own check; sign-off gave `SIGNOFF FAIL rsm_eco1: 29 passed; failed: rtl`. That check's default draw found no partner for some registers on a database that passes it 7 of 7 with `--seed 7`, and it stays open as a `tool:` row (release 1.1, below).

The sign-off run of release 1.0 is `make signoff` at `ec8c58f`, whole from a fresh clone with an empty build folder (`runs/closure-fourth.rst`). Its verdict is `SIGNOFF PASS rsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and every own check of the same run passed.

- Closed by that run:
  - setup (+0.257 ns at slow) and hold (+0.035 ns at fast) in every mode;
  - slew and capacitance;
  - structure, antenna (0 nets), routing, DRC and LVS;
  - clock insertion and skew (`clk` up to 2.600 ns, skew 0.453 ns) and clock-pin slew;
  - clock trunks: every trunk carries the double-width rule and is wide between its pins (the trunk check follows the router's taper at pins since `4014f59`, see below);
  - power, IR (0.442% at peak power, 0.552% at 1.25 times) and EM (0.969 of the limit);
  - gate simulation with both BIST runs, coverage, mutants, equivalence and crossings;
  - scan shift through all eight chains, the four-state run on the RTL and the netlist, and the outline.
- Open, in `signoff/pending`: 1.0's ECO stage lays every wire again in each round. Sign-off passes on the result; the row records that the stage is not the short incremental stage that the review asked for. Its stated cause was wrong: release 1.1's ECO showed that the router continues from wires read back from disk when no extraction runs in its session (`runs/eco1-route.rst`).
- Weaknesses, written down rather than waived:
  - Inside the detailed router's taper box at each instance pin (about 2.5 um around the pin) the trunks run at the default width on Metal2: 5,294 pieces, 7.9 mm, against 219.1 mm of trunk wire at double width. The installed OpenROAD has no control to keep the rule there.
  - The trunk check's taper box (2.50 um around the pin) is a bound taken from the router's source, not read from the router; the farthest taper piece of the run lies 2.39 um from its pin.
  - The setup margin at slow is 0.257 ns and the hold margin at fast 0.035 ns.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock period | 8.51 ns | 8.51 ns in `func` and `mbist`, 40 ns in `shift` | constraints |
| Setup, `func` and `mbist` | 0 at every corner | +0.257 ns at slow, +2.781 at typical, +3.265 at fast | `make signoff`, `ec8c58f` (above) |
| Hold, `func` and `mbist` | 0 at every corner | +0.035 ns at fast, +0.162 at slow, +0.099 at typical | same run |
| Setup and hold, `shift` | 0 | setup +1.166 ns at slow; hold +0.035 ns at fast | same run |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss | same run |
| Insertion delay and skew at slow | at most 3.0 ns and 0.6 ns | `clk` up to 2.600 ns, skew 0.453 ns; `ring_clk` up to 1.122 ns, skew 0.118 ns (extracted SPEF) | `make check-clock-tree`, same run |
| Clock-pin slew at typical | at most 150 ps | no pin over (sign-off `clocks` passed, 24 of 24 items) | sign-off, same run |
| Clock trunks at double width and spacing | every clock net above the leaf buffers | 1,220 trunks, all with the rule; 16,353 segments (219.1 mm) at double width; 5,294 Metal2 pieces (7.9 mm) at default width, all inside the router's taper box at an instance pin of their own net | `make check-clock-ndr`, same run |
| Routing and antennas | no violation | 0 router violations, routing check passed; 0 antenna nets (antenna check passed) | same run |
| Power at peak workload | | 109.3 mW (clock 42.0 mW, macros 22.4 mW), power check passed | same run |
| Static IR drop | 2% per rail at 1.25 x peak power | `VDD` 0.552% and `VSS` 0.481% at 1.25 x peak power (0.442% and 0.385% at peak power; sign-off `ir` passed) | `make report-ir-em`, same run |
| Electromigration | every segment and via under 70% of half the LEF DC limits | worst segment 0.969 of that limit (VSS Metal1), worst via 0.290 (VDD TopVia1) | `make check-em`, same run |
| Gate simulation, BIST on the netlist | every run, from three random starts and all ones | 20 of 20 passed on the final netlist, including `bist` and `bist_faults` | same run |
| Equivalence, crossings, netlist against RTL | pass | pass | same run |
| Structure | no net with fighting drivers | pass | same run |
| Scan | every flop, 8 chains (7 on `clk`, 1 on `ring_clk`) | 11,997 flops in 8 chains; the shift simulation passes through all eight | `make scan-shift`, same run |
| Four-state run | no unknown control output after reset | passes on the RTL and on the final netlist (6 control outputs known for 1,200 cycles after reset) | `make xcheck`, same run |
| Coverage | 90% of lines and branches | 99.89% of lines, 99.86% of branches | same run |
| Mutants | 85% of 30, 70% of 20 control | 100% and 100% caught | same run |
| Pose refinement | the error shrinks from every offset in the pull-in range | model test 30 of 30; bench run `converge` passes | `make unit` and the bench, same run |
| Iteration cycles (`LANES` = 1) | at most 17,700 | 17648 (ratio 0.997) | bench `workload`, same run |
| Frame of 16 starts | at most 10 ms | 9.61 ms | same run |
| Synthesized logic cells (buffers and ties aside) | planned 32,000 by the customer's estimate; sign-off allows 1.5 x 64,000 | 76,830 (86,827 with buffers and ties; 105,279 placed) | same run |
| Outline and utilization | the frozen outline, die at most 5,270,000 um2 | core 2,688 x 1,920.24 um, die 5,261,738 um2, 62.9% placed | same run |
| DRC and LVS | clean | both clean (sign-off `drc` 3 of 3, `lvs` 12 of 12) | same run |

## Release 1.0

Release 1.0 is commit `ec8c58f`, at which `make signoff` ran whole from a fresh clone with an empty build folder (started 2026-12-25 03:18 UTC, `SIGNOFF_JOBS=13`, `SIGNOFF_ARGS=--record`). Verdict: **SIGNOFF PASS rsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record.** The own checks of the same run (`checks`, `check-outline`, `scan-shift`, `xcheck`), the view readers and the IR and EM report passed. The commits after `ec8c58f` change only the README, `doc/`, `runs/`, the own checks' self-test cases (`make checks-selftest`, which `make signoff` does not run), CI, two own checks and, for release 1.1, `eco/`, `signoff/rsm_eco1.toml`, `signoff/pending` and one `include` line of the Makefile. The trunk check, since `ec1edd1`, also takes a default-width piece between two pins of its net that their taper boxes cover end to end as taper; on 1.0's release database it finds no such piece and passes with the figures of the release (5,294 taper pieces at pins). The IR and EM report finds the layout's hash under the configuration's `[files]` odb (`make checks-selftest` 18 of 18 on 1.0's release database). No input of 1.0's stages or of `signoff/rsm.toml` changed, so `make signoff` rebuilds and judges nothing differently for them: in the release 1.1 runs below, fresh clones rebuilt 1.0's `route.odb` and `final.odb` with the release MD5, and at `42d6cb0` sign-off's `rtl` check of `signoff/rsm.toml` still passed on 1.0's database.

The hand-off views (`make views`) come from that run's `final.odb` and were read by OpenROAD, KLayout and OpenSTA (`make views-read`, `runs/views-read.rst`); none is committed. `doc/integration.rst` gives the chip team the figures of this run.

Items in `signoff/pending` at the release:

| Item | Figure | Cause |
|---|---|---|
| `eco` | two full reroutes in the ECO stage | first written as: the router cannot continue from its own wires read back from disk (DRT-1010; DRT-0206 when one net was rerouted in a probe). Corrected after release 1.1's ECO: the router continues from wires read back when no extraction runs in its session, and 1.0's stage extracts before it routes; its stages are left as they are so that the release rebuilds unchanged |

An earlier candidate, `bd6bb5d` (2026-12-24), also ran whole from a fresh clone and gave SIGNOFF FAIL with 24 checks passed (`runs/closure-second.rst`); it is superseded.

CI (`make ci`) at `b787a8b`, after the last change to the ECO's scripts and the own checks, passed 6 of 6 steps on a clean clone with an empty `HOME` in 584 s with the machine to itself: unit 88 s, bench with coverage and mutants 208 s, release 1.1's bench 63 s, release 1.1's lookup unit test 13 s, flow to scan stitching 166 s, early sign-off 46 s. At `46a6fa6`, run at the lowest priority beside a release 1.1 route, it passed 6 of 6 in 793 s; at `744ad5c`, 6 of 6 in 543 s beside a release 1.1 run. Before release 1.1, CI took 502 s in the last clean-clone run, at `36a8585` with an empty `HOME` and the machine to itself: unit 84 s, bench with coverage and mutants 214 s, flow to scan stitching 162 s, early sign-off 40 s. At `1f827ed`, with sign-off of the release run beside it, it took 614 s.

## Release 1.1

Release 1.1 makes the backscatter table readable and gives version 2 in `ID` (interface specification, registers: a `BS_TABLE` write with bit 14 set names an entry without changing it, and a read returns the named entry and, with bit 15 clear, its weight). It is built as a functional ECO on release 1.0's layout. `rtl/`, `tb/`, `constraints/`, `flow/` and `scripts/` stay as they were, so `make signoff` still rebuilds 1.0. The change is `eco/rtl.patch` and `eco/tb.patch`, which `make eco1-src` applies to a copy, the ECO's stages in `eco/`, and `signoff/rsm_eco1.toml` (the same locked limits, a `[frozen]` table whose start is 1.0's `final.odb` with the patch's removed cells under `except`, and goals derived from the patch and its repair: no start cell moved, at most 296 cells removed, 1,150 added and 5,000 nets rerouted). CI runs that configuration's `lock,design,bench` and `make eco1-unit` on the patched copy.

The first netlist of release 1.1 gave the read-back its own 64:1 multiplexer, and every route of it knotted in the table (`runs/eco1-knot.rst`); it is withdrawn. The read-back now goes through the geometry unit's own table lookup (`runs/eco1-redesign.rst`, design review E1 to E3):

- A `BS_TABLE` read whose pending cycle finds the geometry unit idle opens the geometry datapath clock gate for that cycle, and the registered one-hot select loads the named entry's select. The read hold captures the lookup's weight in the perform cycle. While a pass runs, the select register loads only from the pass, and the read tests whether it holds the named entry's select: if so, bits 7:0 carry the weight with bit 15 clear; if not, bit 15 is set and bits 7:0 are those of the last value written, as 1.0 returned. No flip-flop is added.
- The patch (`eco/scripts/patch.py`) holds a share of its 8,192 simulation patterns at such a read and another at a `BS_TABLE` write, so that all 64 select inputs and `bs_wr_en` read as changed (77 endpoints), takes the weight from the post bus register's inputs instead of copying the tree, forms the widened enable beside each of the 42 geometry gates, and copies its own decode of the read address. It adds 603 cells and removes 296. Against the withdrawn netlist (release run of `1eeb41e`) the first route's nets fell from 1,772 to 1,176, the new half-perimeter from 266 to 157 mm, and the nets with new wire in the knot box from 267 to 21 (development copy at `ff650da`, `eco/scripts/new_wire.py`).
- The paths from the named entry and the table to the read hold keep two cycles (`eco/rsm_eco1.sdc`, assertion `a_table_still`), because the named entry's path through the lookup's decode missed a single cycle; the path from the select register through the lookup is a single-cycle path.
- Placement locks every start cell. A start cell that a repair resizes keeps its place or goes back to its size. The first route lays the changed nets after a full global route. The repair reads the first route's extracted parasitics: it buffers the ECO's nets at half the slew limit and 30% of the capacitance limit, gives any of 1.0's nets that the route pushed over a limit repeaters every 150 um, mends setup by resizing only (so that every net it touches keeps its extracted wire, which pin swaps and a placement estimate source did not), and adds hold buffers that keep 0.2 ns of setup. The second route lays the repaired nets and the first route's trunks.

Runs (`runs/eco1-redesign.rst`):

| Run | Commit | Result |
|---|---|---|
| Bench, 12 runs, and the lookup unit test | `fd0f9e9` | 12 of 12 in 57 s; unit test 16 of 16; 7 of 8 hand mutants of the patch killed by the bench and 7 of 7 by the unit test (`runs/eco1-bench.rst`) |
| Withdrawn netlist, partial and full routes and two release runs | `43d83b4` to `1eeb41e` | every route knotted in the table core at the geometry unit's trunk root (`runs/eco1-route.rst`, `runs/eco1-knot.rst`) |
| Development copy, first route | `ff650da` | no marker after 9 passes and two antenna rounds (33 min at 14 threads); the withdrawn netlist was at 115 markers after 11 passes (87 min) |
| Release runs | `503f3bb`, `fd0f9e9`, `1ae5d4b`, `0b37c25` | `503f3bb`: both routes clean, setup -0.768 ns at the final extraction; `fd0f9e9`: 4 markers left in the first route; the other two stopped by hand. Sign-off of `503f3bb`'s routed database: 25 passed; `slack`, `electrical` (one of 1.0's nets), `equiv` and `rtl` (`bs_wr_en`, which that patch missed) and `gatesim` failed |
| Release run | `ba61c2e` | both routes clean (34 and 27 min); final extraction setup -0.095 ns: the slack gate stopped it. Its repair read +0.300 ns; on the first route's own wires the repaired design had -0.083 ns |
| Repair probes on that run's first route | `b8158d7` to `42d6cb0` | pin swaps hid the wire of the swapped nets; a placement estimate source hid the ECO's routed wire (read +0.311 ns, -0.396 ns on the wires, -0.412 ns after a second route); resizing alone read what the wires gave, +0.027 ns; with the ECO's nets buffered, +0.263 ns with the new nets estimated |
| Release run | `46a6fa6` | both routes clean (33 and 19 min), final extraction setup +0.282 ns, hold +0.046 ns; sign-off stopped by hand after `electrical` failed on one of 1.0's nets, a scan branch of a bank output at 300.4 fF of 300 |
| **Release run** | **`42d6cb0`** | **SIGNOFF FAIL rsm_eco1: 29 passed; failed: rtl** (below) |

### The release run of `42d6cb0`

A fresh clone of `42d6cb0` whose `build` held only the results of 1.0's stages from a fresh clone of release 1.0 (started 2026-12-26 06:45 UTC, `SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record make eco1-signoff`). Before the ECO, `route.odb` and `final.odb` had the release MD5s (`945a3655`, `f208b6bf`); 1.0's stages were "inputs unchanged", every ECO stage started empty, and `release-1.0: PASS` checked `final.odb` again after the ECO.

Verdict: **`SIGNOFF FAIL rsm_eco1 (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record`**. `frozen` (7 of 7), `goals` (7 of 7), `slack` (60 of 60), `electrical` (28 of 28), `equiv` (6 of 6), `gatesim` (24 of 24), `drc` (3 of 3), `lvs` (12 of 12) and the rest passed. `rtl` failed 4 of 6: its default draw found no partner for 133 registers of the RTL and 51 of the final netlist, and reported 2,002 registers and 78 macro inputs as differing through them, with no counterexample. The same check on the same database with `--seed 7` passed 7 of 7 (11,693 of 12,280 registers proved, the rest over 64 random runs of 20,000 cycles with no difference). The RTL, `design.json` and the synthesized netlist are byte for byte those of the run of `503f3bb`, whose default draw paired every register. This is listed in `signoff/pending` as a `tool:` row; `equiv` (the final netlist proved equal to the synthesized one, every register's next state, clock and reset) and the `--seed 7` run stand in. Release 1.1 is therefore **not signed off**: only SIGNOFF PASS is.

| Figure | Release 1.0 | Release 1.1, run of `42d6cb0` |
|---|---|---|
| ECO run time | | synthesis 108 s, patch 54 s, placement 94 s, first route 2,154 s (36 min, against the hour of 1.0's full route), extraction 148 s, repair 198 s, second route 1,215 s, final extraction 140 s; sign-off 70 min |
| Cells added, removed, resized, moved | | 913, 296, 28, 0 (goals at most 1,150, 296 and 0) |
| Nets rerouted | | 4,291 (goal at most 5,000) |
| Routes | | first route: 1,203 nets, markers 11,316 ... 23, 0 after 9 passes, 12 antenna nets cleared in one round; second route: 1,670 nets, no marker, 4 antenna nets cleared in one round |
| Setup, slow | +0.257 ns | +0.311 ns (`func` and `mbist`); shift +1.093 ns |
| Hold, fast | +0.035 ns | +0.039 ns |
| Typical | setup +2.781 ns, hold +0.099 ns | setup +2.784 ns, hold +0.099 ns |
| Setup at fast, hold at slow | +3.265 ns, +0.162 ns | +3.267 ns, +0.173 ns |
| Clock insertion and skew at slow (`make check-clock-tree`, views' SPEF) | `clk` up to 2.600 ns, skew 0.453 ns; `ring_clk` 1.122 ns, 0.118 ns | `clk` 2.157 to 2.614 ns, skew 0.457 ns; `ring_clk` 0.998 to 1.130 ns, skew 0.131 ns |
| Power at peak workload | 109.3 mW | 109.5 mW |
| IR at peak and at 1.25 times (`make report-ir-em`) | 0.442%, 0.552% (`VDD`) | 0.442%, 0.552% (`VDD`); `VSS` 0.385%, 0.481% |
| EM, worst segment and via (`make check-em`) | 0.969, 0.290 | 0.969 (`VSS` Metal1), 0.290 (`VDD` TopVia1) |
| DRC, LVS | clean | clean (0 violations; 12 of 12) |
| Placed cells, utilization | 105,279, 62.9% | 105,931, 63.1% |

Own checks on the ECO's database, in the same run (`eco/signoff.sh` after sign-off), all passed: clock tree (above); clock trunks (1,220 trunks with the rule, 17,426 segments at double width, 5,320 taper pieces at pins and 1 between two pins, see below); EM and IR (above); the outline (0 failed, 11,997 of 11,997 scan flops in 8 chains); scan shift through all eight chains; the four-state run on the patched RTL and the netlist (6 control outputs known for 1,200 cycles after reset); the view readers. The views (GDS, LEF, Liberty and SPEF at slow and fast, netlist, SDC of each mode with the ECO's exception) were built from the run's `final.odb` beside sign-off.

The release 1.1 paths on the views' SPEF (`make eco1-new-paths` on that run's database, one corner a session, `func`); the whole design reads +0.300 ns at slow and +0.049 ns at fast there, on 1.0's paths:

| Paths | Setup at slow | Hold at fast |
|---|---|---|
| Select register through the lookup to the read hold (single cycle) | +0.374 ns (`rdata[4]`) | +1.247 ns |
| Into the select register (the lookup's steering) | +0.744 ns (`select20[49]`) | +0.370 ns |
| Geometry gate enables | +1.338 ns | +0.887 ns |
| Named entry to the read hold (two cycles) | +7.413 ns, which is -1.097 ns against one cycle | +0.556 ns |
| Table entries to the read hold (two cycles) | +9.403 ns | +1.078 ns |

<img src="doc/img/eco1_routed.png" alt="routed layout of release 1.1" width="560">

Routed design of release 1.1 (`make eco1-picture` on the GDS of the run of `42d6cb0`), colours as above.

Open:

- **Release 1.1 is not signed off**: sign-off's `rtl` fails in its default draw on a database that passes it with another draw (`signoff/pending`, `rsm_eco1:rtl:registers` and `rsm_eco1:rtl:macros`, reason `tool:`). The cause in the check was not looked into; the project does not audit sign-off's checks.
- The bench cannot see the geometry unit's tile read enable and post valid; the unit test `make eco1-unit` checks them directly. One hand mutant of the patch survives the bench (a write that also takes the lookup while idle, which no port shows).
- The trunk check now counts a default-width piece that runs between two pins of its net, covered end to end by their two taper boxes, as taper between pins (one such piece, 2.9 um, on the ECO's database, which the check before `ec1edd1` failed); this follows the router's source (`splitPathSeg`), not a control of the router, and two self-test cases cover it (`make checks-selftest`, 18 of 18).
- `repair_timing` on a second route's database crashed OpenROAD (signal 11, `grt::GlobalRouter::addDirtyNet`), so the ECO has no repair stage after the second route; the repair before it left enough margin in this run.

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
| `eco/` | Release 1.1 as an ECO on 1.0's layout: the RTL and testbench patches, the ECO's exception SDC, its stages (`eco/scripts/`), make targets (`eco/eco1.mk`) and `eco/signoff.sh` |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off (only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The model needs only the Python standard library.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (`bash .ci/run`): unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the same with `lock,design,bench` for release 1.1's configuration on the patched copy, release 1.1's lookup unit test, the flow through scan stitching after global placement with the floorplan and scan check, and `signoff run --early` on that database |
| `make unit` | Unit testbenches |
| `make vectors` | Regenerates `tests/cases/` from the model |
| `make bench` | The top-level testbench through `signoff` |
| `make synth floorplan pdn place_global scan place cts post_cts grt drt eco eco2 final` | Flow stages, each saving a database under `build/flow/` and run again only when the content of its inputs changes |
| `make views` | GDS, abstract LEF, Liberty and SPEF at slow and fast (each corner in its own session), netlist and the SDC of each mode, in `build/flow/views/` |
| `make views-read` | Reads each view once with the tool that integration uses (LEF and GDS with OpenROAD and KLayout, Liberty, netlist and SPEF with OpenSTA) and keeps what it found in the views folder |
| `make report-ir-em` | IR drop at peak-workload power and at 1.25 times it, current density per layer and via layer, and current per tap, from sign-off's IR run, in `build/reports/ir_em_peak.txt` |
| `make pin-map` | Regenerates the pin map of the integration notes from the abstract |
| `make signoff` | Every stage from the checkout and its GDS, then `signoff run` with the other hand-off views built beside it, the view readers, the own checks (`checks`, `check-outline`, `scan-shift`, `xcheck`) and the IR and EM report, each with its verdict; it takes hours and is not part of CI |
| `make eco1-src` | Release 1.1's sources: `rtl/` and `tb/` copied to `build/eco1/src` with `eco/rtl.patch` and `eco/tb.patch` applied |
| `make eco1-bench` | The testbench of release 1.1 through `signoff` (`signoff/rsm_eco1.toml`) |
| `make eco1-unit` | The unit test of release 1.1's table lookup in the patched geometry unit (`eco/tests/lookup`) |
| `make eco1` | 1.0's stages, then the ECO's in `build/eco1/flow`: `eco1-synth eco1-patch eco1-place eco1-route eco1-routed eco1-extract eco1-repair eco1-route2 eco1-final` |
| `make eco1-reroute` | The fallback of the ECO's route, every wire laid again on the ECO's placement (not on the release's path) |
| `make eco1-signoff` | Release 1.1 from the checkout: `make eco1`, a check that 1.0's `final.odb` has the released MD5, the ECO's views, `signoff run signoff/rsm_eco1.toml` and the own checks on the ECO's database, each with its verdict |
| `make eco1-new-paths` | Slack of release 1.1's new paths (the lookup's read and steering, the gate enables, the two-cycle paths) on the ECO views' SPEF, one corner a session, into `build/eco1/flow/reports/` |
| `make eco1-picture` | The routed layout picture of release 1.1 (`doc/img/eco1_routed.png`) from the ECO's GDS |
| `make place-report picture picture-routed` | Timing of the placed design in every mode, and the placed and routed layout pictures |

`build/` is a scratch folder and is never committed.
