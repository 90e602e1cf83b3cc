# Parksville-RSM

`rsm` is the Doppler-radar terrain scene matcher of a lander navigation processor. It predicts the range-Doppler map that the radar should see from a 64 x 64-post elevation tile, compares it with the measured 32 x 32 map, and refines the lander pose by four Gauss-Newton iterations for each of up to 16 starting poses per radar frame. It is one flat block in IHP SG13G2 at 117.5 MHz (8.51 ns) with 14 SRAM macros, full scan, clock gating and a March C- memory BIST with an on-chip fail log.

<img src="doc/img/routed.png" alt="routed layout" width="560">

Routed design of release 1.0 (`make signoff` at `ec8c58f`, below; `make picture-routed` on the GDS streamed from `final.odb`): Metal2 blue, Metal3 red, Metal4 green, Metal5 orange, TopMetal1 purple. The supply straps cover most of the view.

## Status

**Release 1.0's GDS breaks the kit's antenna rule inside an SRAM.** Measured with the metal and gates inside the macros (`make antenna-gds`, `runs/ant-diodes.rst`), a gate inside `g_meas[1]`'s SRAM, behind its input `A_BIST_ADDR[7]` (net `net23014`), reads 259.4 on Metal3 against the kit's 200. A second, inside `g_tile[0]`'s SRAM, reads 215.2 (up to 220 may stand). Sign-off's `antenna` and `routing` checks work from the router's model, which holds no metal or gate inside a macro, and passed 1.0 (`signoff/pending` row `rsm:antenna:gds`, reason `tool:`). **Release 1.0.1**, 1.0 with a diode at every macro input and at every cell input that a macro output drives, is being built and is **not signed off** (release 1.0.1, below).

**Release 1.0 is signed off at `ec8c58f`** (below). It is the release for chip integration until release 1.2 is signed off. **Release 1.2** mends two faults of 1.0 as an ECO on 1.0's layout: a write, or a read answered `BUSY`, between a ring read and its fetch discarded the read result, and removal from the reset pins was not timed in `shift`. It carries release 1.1's table read-back. Its release run at `2d44e7b` (a fresh clone, 1.0's stages rebuilt at the release MD5s) gave `SIGNOFF FAIL rsm_eco2: 25 passed; failed: routing, drc, electrical, sdc`, so **release 1.2 is not signed off** (release 1.2, below). Release 1.1 is not signed off and is superseded by 1.2. Its sign-off, `SIGNOFF FAIL rsm_eco1: 29 passed; failed: rtl` at `42d6cb0`, fails on a `tool:` row; a retry with signoff 1.6d gave the same result.

The figures of this README come from these runs, each named where it is used:
- `make signoff` at `ec8c58f` (release 1.0);
- the run of release 1.0.1 in this session's clone, with 1.0's stages rebuilt from `ad74b30` at the release MD5s (`runs/ant-diodes.rst`);
- the runs of release 1.1 at `42d6cb0` and `d9f41cf`;
- the release run of release 1.2 at `2d44e7b` (`runs/eco2-fetch.rst`, which also records the earlier runs of 1.2);
- CI at `4d4008b`, `cc55a54` and `9b546ad`.

The sign-off run of release 1.0 is `make signoff` at `ec8c58f`, whole from a fresh clone with an empty build folder (`runs/closure-fourth.rst`). Its verdict is `SIGNOFF PASS rsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and every own check of the same run passed.

- Closed by that run:
  - setup (+0.257 ns at slow) and hold (+0.035 ns at fast) in every mode;
  - slew and capacitance;
  - structure, antenna (0 nets in sign-off's check), routing, DRC and LVS; the GDS measured with the macros' metal and gates is not clean (above);
  - clock insertion and skew (`clk` up to 2.600 ns, skew 0.453 ns) and clock-pin slew;
  - clock trunks: every trunk carries the double-width rule and is wide between its pins (the trunk check follows the router's taper at pins since `4014f59`, see below);
  - power, IR (0.442% at peak power, 0.552% at 1.25 times) and EM (0.969 of the limit);
  - gate simulation with both BIST runs, coverage, mutants, equivalence and crossings;
  - scan shift through all eight chains, the four-state run on the RTL and the netlist, and the outline.
- Open, in `signoff/pending`: 1.0's ECO stage lays every wire again in each round. Sign-off passes on the result. The row records that the stage is not the short incremental stage that the review asked for. The router does continue from wires read back from disk when no extraction runs in its session (`runs/eco1-route.rst`); 1.0's stage extracts before it routes.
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
| Routing and antennas | no violation | 0 router violations, routing check passed; 0 antenna nets (antenna check passed). **Miss:** on the GDS with the macros' metal and gates, one gate inside `g_meas[1]`'s SRAM at 259.4 on Metal3 against 200 | same run; `make antenna-gds` on this session's rebuild of 1.0 |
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

Release 1.0 is commit `ec8c58f`, at which `make signoff` ran whole from a fresh clone with an empty build folder (started 2026-12-25 03:18 UTC, `SIGNOFF_JOBS=13`, `SIGNOFF_ARGS=--record`). Verdict: **SIGNOFF PASS rsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record.** The own checks of the same run (`checks`, `check-outline`, `scan-shift`, `xcheck`), the view readers and the IR and EM report passed. The commits after `ec8c58f` change only the README, `doc/`, `runs/`, the own checks' self-test cases (`make checks-selftest`, which `make signoff` does not run), CI, two own checks and, for releases 1.1 and 1.2, `eco/`, `signoff/rsm_eco1.toml`, `signoff/rsm_eco2.toml`, `signoff/pending` and two `include` lines of the Makefile (`eco/eco2.mk` and `eco/reports.mk`). The trunk check, since `ec1edd1`, also takes a default-width piece between two pins of its net that their taper boxes cover end to end as taper; on 1.0's release database it finds no such piece and passes with the figures of the release (5,294 taper pieces at pins). The IR and EM report finds the layout's hash under the configuration's `[files]` odb (`make checks-selftest` 18 of 18 on 1.0's release database). No input of 1.0's stages or of `signoff/rsm.toml` changed, so `make signoff` rebuilds and judges nothing differently for them: in the release 1.1 and 1.2 runs below, fresh clones rebuilt 1.0's `route.odb` and `final.odb` with the release MD5, and at `42d6cb0` sign-off's `rtl` check of `signoff/rsm.toml` still passed on 1.0's database.

The hand-off views (`make views`) come from that run's `final.odb` and were read by OpenROAD, KLayout and OpenSTA (`make views-read`, `runs/views-read.rst`); none is committed. `doc/integration.rst` gives the chip team the figures of this run.

Items in `signoff/pending` at the release:

| Item | Figure | Cause |
|---|---|---|
| `eco` | two full reroutes in the ECO stage | first written as: the router cannot continue from its own wires read back from disk (DRT-1010; DRT-0206 when one net was rerouted in a probe). Corrected after release 1.1's ECO: the router continues from wires read back when no extraction runs in its session, and 1.0's stage extracts before it routes; its stages are left as they are so that the release rebuilds unchanged |

An earlier candidate, `bd6bb5d` (2026-12-24), also ran whole from a fresh clone and gave SIGNOFF FAIL with 24 checks passed (`runs/closure-second.rst`); it is superseded.

CI (`make ci`, the test command `bash .ci/run`) at `4d4008b` passed 7 of 7 steps on a clean clone with an empty `HOME`, at low priority beside release 1.0.1's run: unit 169 s, bench with coverage and mutants 237 s, release 1.2's bench 66 s, `make eco2-unit` 118 s, flow to scan stitching 368 s, early sign-off 109 s, antenna report reader and configuration 0 s; the commits after it change only the README, `doc/`, `runs/` and `signoff/pending`. Earlier, CI at `cc55a54` passed 6 of 6 steps on a clean clone with an empty `HOME` in 1,074 s, at the lowest priority beside the release run of release 1.2: unit 119 s, bench with coverage and mutants 462 s, release 1.2's bench 102 s, `make eco2-unit` 129 s, flow to scan stitching 204 s, early sign-off 53 s. CI at `2d44e7b` passed 6 of 6 the same way in 910 s; the commits after it change only the README, `doc/` and `runs/`. With the machine to itself, CI at `9b546ad` took about 720 s.

## Release 1.0.1

Release 1.0.1 is release 1.0 with antenna diodes at the SRAM macros, and no other change. It is built on 1.0's `final.odb` and leaves 1.0's RTL, constraints, stages and scripts as they are, so `make signoff` still rebuilds 1.0.

- **The fault.** `make antenna-gds` runs the kit's KLayout antenna deck, made stricter at run time (`scripts/antenna_gds.sh`): a diode or driver counts for a layer only where that layer's metal joins it, and the metal and gates inside the macros count. On 1.0's GDS (this session's rebuild at the release MD5s) it fails: `antenna_gds: FAIL 2 gates over 220 (worst 259.4 up to Metal3)`. That is one gate, drawn as two polygons, inside `g_meas[1]`'s SRAM, the fault that was reported as 261 on Metal3 at `A_BIST_ADDR[7]`. One more gate, inside `g_tile[0]`'s SRAM, reads 215.2; a ratio up to 220 may stand. The reader's own cases (`tests/cases/antenna/run.sh`) give 4 of 4 as expected.
- **The mend** (`eco/ant/`, `eco/ant.mk`). Each of the 2,920 connected macro inputs gets an `sg13g2_antennanp` beside it, and so does each of the 576 cell inputs that a macro output drives: 3,496 diodes. They are legalised with every other cell locked, on average 22 um from their pins (the macro halo is 10 um). Every wire is then laid again, with the clock trunks' double-width rule. Up to three antenna rounds follow, and then 1.0's own ECO rounds and final stage, unchanged, in `build/ant/flow` (`make ant-flow`).
- **Its sign-off** (`signoff/rsm_ant.toml`, `make ant-signoff`): the same locked limits and a `[frozen]` table on 1.0's `final.odb` that keeps ports, pins, pin order, outline, clock tree, placement and logic. Its own goals are no cell moved or removed and at most 4,000 added. `make ant-signoff` also runs `make ant-antenna-gds` on the release's GDS.

Where the run stood when this README was written (`runs/ant-diodes.rst`):

| Item | Result |
|---|---|
| 1.0's stages | `route.odb` `945a3655`, `final.odb` `f208b6bf`, the release MD5s |
| Diodes and route (`ant_route`) | 3,496 diodes; the route ended with no marker; `check_antennas` 18 nets, then 1 after the first round and 0 after the second, both rounds with no marker (2,087 s on 14 threads) |
| Strict deck on the route stage's database (a probe GDS streamed from it) | `antenna_gds: PASS no gate over 220, 2 gates between 200 and 220`: nothing inside a macro over 200; one flop input in `g_lane[0]` at 201.8, which stands. The ECO rounds lay every wire again, so this is not the release's figure |
| 1.0's first ECO round on it | extraction setup +0.275 ns, hold +0.037 ns; it repaired slew or capacitance and laid every wire again, ending with 1 marker and 15 antenna nets; its antenna round left 1 marker and was not kept (1,784 s) |
| 1.0's second ECO round | extraction setup **-0.665 ns**, hold +0.043 ns; repairing when this README was written |
| Final stage, views, sign-off, strict deck on the release's GDS | not reached |

**Release 1.0.1 is not signed off** (`signoff/pending` row `ant`). Release 1.0 stays the release to integrate, with the antenna fault above. Release 1.2 is built on 1.0's layout and carries no diode at the macros either.

## Release 1.1

Release 1.1 makes the backscatter table readable and gives version 2 in `ID` (interface specification, registers: a `BS_TABLE` write with bit 14 set names an entry without changing it, and a read returns the named entry and, with bit 15 clear, its weight). It was built as a functional ECO on release 1.0's layout: `eco/rtl.patch` and `eco/tb.patch` applied to a copy, the exception SDC `eco/rsm_eco1.sdc`, the ECO's stages in `eco/scripts/`, and `signoff/rsm_eco1.toml` (the same locked limits, a `[frozen]` table on 1.0's `final.odb`, and goals derived from the patch). The read-back goes through the geometry unit's own table lookup; a first netlist with its own read multiplexer knotted in every route and was withdrawn (`runs/eco1-knot.rst`, `runs/eco1-redesign.rst`, design review E1 to E3).

Its release run at `42d6cb0` (a fresh clone with 1.0's stage results at the release MD5s) routed clean in both routes, met setup (+0.311 ns at slow) and hold (+0.039 ns at fast) in sign-off and passed every own check, and gave **`SIGNOFF FAIL rsm_eco1: 29 passed; failed: rtl`**: the default draw of `rtl` found no partner for 133 registers of the RTL and 51 of the final netlist, on a database that passes the check 7 of 7 with `--seed 7` (`signoff/pending`, rows `rsm_eco1:rtl:*`, reason `tool:`). The figures of that run, its layout picture (`doc/img/eco1_routed.png`) and every earlier run are in `runs/eco1-redesign.rst`.

**Release 1.1 is not signed off, and release 1.2, which carries its change, supersedes it.** From release 1.2 on, `eco/eco1.mk` and `signoff/rsm_eco1.toml` are outside the build and CI; they stay in the tree, and their targets (`make eco1-src eco1-bench eco1-unit eco1 eco1-signoff eco1-new-paths eco1-picture`) run at `d9f41cf`, whose build inputs are those of the release run's commit `42d6cb0`. Release 1.1's patches, exception SDC and stages are the first part of release 1.2's.

Retry of the `tool:` rows with signoff 1.6d (`runs/eco1-redesign.rst`): a fresh clone of `d9f41cf` rebuilt release 1.1's ECO from 1.0's stage results at the lowest priority beside release 1.2's runs, with the same route and slack figures as the run of `42d6cb0` (first route markers 11,316 ... 0, slack gate +0.282 and +0.047 ns). `signoff run signoff/rsm_eco1.toml --only lock,design,rtl` gave the same result in the default draw: 133 and 51 registers without a partner, 2,002 registers and 78 macro inputs reported as differing. The rows stay open.

## Release 1.2

Release 1.2 mends two faults of the laid-out design, on top of release 1.1's change, as one functional ECO on release 1.0's layout (`runs/eco2-fetch.rst`; design review G1 and G2):

- **Held read result.** 1.0's ring node took its fetch flag at byte 2 of every frame addressed to it, so a write, or a read answered `BUSY`, between a read and its fetch discarded the read result, and the fetch returned `ERROR`. The flag is now taken only by a fetch (`eco/eco2/rtl.patch`), so only a fetch's status byte discards the result (interface specification, configuration ring). Bench run `ring` adds `test_fetch_hold` (`eco/eco2/tb.patch`): the reported sequence at the functional clocks, and reads and writes answered `BUSY` with a result held at a `ring_clk` of 1 ns. It fails on release 1.1's RTL (22 errors; the sequence's fetch returned `0C 0A 00 00 00 00 02`) and passes on 1.2's.
- **Resets in shift.** 1.0's constraints cut hold from `rst_n` and `ring_rst_n` in every mode. In `shift` the ports drive the reset pins of every register directly, so the ports now get the tester's input delay on the clock of their domain (0 to 25% of the period, like the scan inputs) and recovery and removal are timed at every reset pin; the hold cut stays in `func` and `mbist`, where each port is sampled by its synchronizer (`eco/eco2/sdc.patch`). The integration notes state the tester's window.

`rtl/`, `tb/`, `constraints/`, `flow/` and `scripts/` stay as they were, so `make signoff` still rebuilds 1.0. `make eco2-src` applies release 1.1's patches and then 1.2's to a copy, and the ECO's stages read the patched constraints through a root of their own. `signoff/rsm_eco2.toml` has the same locked limits, a `[frozen]` table whose start is 1.0's `final.odb` with the 299 cells that the patch removes under `except` (1.1's 296 and the fetch flag's old input of 3), and goals derived from the patch: no start cell moved, at most 299 cells removed, 1,150 added and 5,000 nets rerouted. The ring unit test expected `ERROR` from a fetch after a read that only a core reset had cut; that read runs once the core is up and only the fault hid its result, so `eco/eco2/unit.patch` also accepts the completed value there. CI runs the configuration's `lock,design,bench` and `make eco2-unit` on the patched copy.

<img src="doc/img/eco2_routed.png" alt="routed layout of release 1.2" width="560">

Routed design of release 1.2 (`make eco2-picture` on the ECO's GDS of the release run at `2d44e7b`), in the colours of the picture above.

How the ECO's stages work (`make eco2-flow`):

- **Patch.** The patch of 1.0's `final.odb` is the same in every run: 78 changed endpoints (release 1.1's 77 and the fetch flag), 636 cells added and 299 removed, 1,243 nets to route. The new cells are placed with the start cells locked.
- **Held trunks.** The detailed router reads a kept wire at its layer's default width, whatever the net's double-width rule. It also keeps a net's double spacing only from shapes that it lays itself. So each of 1.0's trunks that keeps its wire is held as a special net for the router, whose special wire is its own shapes at their true width (`eco/scripts/hold_trunks.tcl`). Each of its double-width segments is covered by an obstruction wider by the rule's spacing less the layer's. The obstruction is cut along a Metal2 segment beside another net's pin only where that pin has no room for a via at the rule's spacing. Some trunks are laid again with the rule: those within 0.6 um of a changed net's pin, and every trunk whose wire is no longer 1.0's, which the second and third routes list. Each repair round gives the trunks back for its edits. After the last round every held trunk gets its wire back, entry for entry. The route stage counts the trunk and net pairs under the rule's spacing, and `make eco2-trunk-spacing` judges the final database.
- **Routes and repair.** The first route lays the changed nets. `eco2-extract` and `eco2-repair` extract it and repair slew, capacitance and setup with the routed cells locked. The second route lays the repaired nets.
- **Setup fix.** `eco2-check2` extracts the second route. `eco2-fix` (`eco/scripts/fix.tcl`) puts a buffer after each driver with a slew above 0.45 ns on the paths within 0.15 ns of setup, and keeps every net's global-route guides. `eco2-route3` routes the nets that it changed, together with the trunks listed as above.
- **Final stage.** `eco2-final` extracts the third route and applies the slack gate. `ECO2_GATE=report` keeps the route as `final.odb` when the gate fails, so that sign-off judges the best routed database.

The release run at `2d44e7b` was a fresh clone with an empty build folder, 2026-12-27 22:27 UTC to 2026-12-28 04:25 UTC (`runs/eco2-fetch.rst`). It ran `make final`, then `SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record make eco2-signoff ECO2_GATE=report`. The clone was pulled forward between stages: the stages up to the second route's extraction ran at `cc55a54`, the fix stage and after at `2d44e7b`.

| Item | Result |
|---|---|
| 1.0's stages | `route.odb` `945a3655` and `final.odb` `f208b6bf`, the release MD5s (`release-1.0: PASS`) |
| First route | no marker, no antenna net (2,613 s on 14 threads) |
| Extraction, then repair | extraction: setup -0.969 ns, hold +0.035 ns; repair: -0.325 ns in its view |
| Second route | no marker, no antenna net (1,225 s) |
| Extraction of the second route | setup -0.525 ns, hold +0.019 ns |
| Setup fix | 12 buffers, +0.205 ns in its own view |
| Third route | 180 nets (24 changed, 156 trunks), no marker, no antenna net (752 s) |
| Final extraction and slack gate | setup **+0.172 ns** (`u_geometry/select20[62]` to `u_regfile/rdata[7]`), hold **+0.041 ns**, `slack_gate: PASS`; `final.odb` MD5 `1c1184a6` |
| Trunk spacing (`make eco2-trunk-spacing`) | **PASS**: no laid shape within the rule's spacing of a double-width segment (1,040 trunks keep 1.0's wire, 180 laid again, 2,701 nets laid by the ECO) |
| Sign-off, `signoff/rsm_eco2.toml` | **`SIGNOFF FAIL rsm_eco2 (not signed off): 25 passed; failed: routing, drc, electrical, sdc; not applicable: lock, rebuilt, levels, faults, record`** (`lock` is not applicable in a clone without the lock folder beside it; `signoff lock` at `2d44e7b` in the development checkout: `LOCK PASS`) |
| Sign-off, passed | setup +0.217 ns and hold +0.020 ns (`slack` 63 of 63, every mode and corner), `frozen` 7 of 7, `goals` 7 of 7, `lvs` 12 of 12, `antenna`, `rtl` 7 of 7, `equiv`, `gatesim` 24 of 24, `bench` 16 of 16, `coverage`, `mutants`, `crossings`, `clocks`, `power` (109.4 mW), `ir` and the rest |
| Sign-off, `routing` and `drc` | the same 10 places: 9 Metal2 and 1 Metal4 spacings between a clock trunk and another net, or between two trunks, with gaps of about 0.125 um where the layer asks for 0.21 um (`M2.b`, `M4.b`), for example `clknet_0_u_geometry/g_table[39].u_gate.gclk` and `u_geometry/g_table[39].u_gate.en` at (270.72, 565.53) um |
| Sign-off, `electrical` | `port_buffers`: the port `ring_in_valid` meets logic with no buffer between |
| Sign-off, `sdc` | `input_delay/shift`: the locked limits give the `ring_*` ports an input window of 0 to 20 ns in every mode, and the patched constraints give `ring_rst_n` 0 to 10 ns in `shift` (25% of the shift period); `rst_n` has no `[[timing.port]]` entry that gives its window |
| Recovery and removal in `shift`, on the views' SPEF (`make eco2-reset-paths`) | removal +0.600 ns (`rst_n`) and +0.317 ns (`ring_rst_n`) at fast, +1.793 and +0.968 ns at slow; recovery at least +24.346 ns |
| Table read-back paths on the views' SPEF (`make eco2-new-paths`) | setup +0.172 ns at slow (select to read hold); hold +0.349 ns at fast (to the select register); the views' worst hold at fast +0.037 ns |
| Own checks of the same database | `trunk_spacing.py` on `final.odb` passed (above). The view readers, `checks`, the IR and EM report, the outline, `scan-shift` and `xcheck` of `make eco2-signoff` were still running when this README was written, and are not reported here |
| Bench and unit tests | bench 16 of 16 in sign-off; `make eco2-unit` 88 of 88 and 16 of 16 (CI at `cc55a54`); `+test=ring` fails on release 1.1's RTL with 22 errors (`runs/eco2-fetch.rst`) |

Open for release 1.2 (`signoff/pending` row `eco2`):

- **Not signed off.** The release run at `2d44e7b` has a final database that meets setup and hold in sign-off in every mode and corner. Sign-off fails on four checks:
  - **Spacing at clock trunks (`routing`, `drc`).** There are 10 places, each at a clock trunk: against another trunk in 4 and against a signal net in 6. Both trunks that the ECO kept (held as special wires while the router worked) and trunks that it laid again are among them. Why the router left them was not found. `trunk_spacing.py` measures only against the trunks' double-width segments, and passes.
  - **`electrical` (`port_buffers`).** The patched ring node's logic meets the port `ring_in_valid` with no buffer between.
  - **`sdc` (`input_delay/shift`).** The patched constraints give `ring_rst_n` an input window in `shift` of 0 to 10 ns, but the locked limits give the `ring_*` ports 0 to 20 ns. `rst_n` has no port entry in the configuration.
- The bench run `+test=ring` takes 45 s with `test_fetch_hold`; sign-off notes that the runs took 50 s in all, over the 40 s that keeps `gatesim` and `mutants` fast. Sign-off allows 12 runs, and 1.1's configuration already had 12.
- With `+verilator+rand+reset+1` the assertion `a_geo_idle` of `rsm_sequencer` fires at 4 ns, before reset, in every test. This was seen while the test was written and not looked into. The default runs do not use that option.
- Before this test, no test sent a write, or a read answered `BUSY`, between a read and its fetch. The ring unit test had encoded the fault.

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
| `scripts/` | The project's own checks (floorplan and scan targets, clock tree, current density, clock trunks, cell counts, antennas on the GDS) and `make signoff` |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
| `eco/` | Release 1.0.1's diode stage (`eco/ant/`, `eco/ant.mk`), and releases 1.1 and 1.2 as ECOs on 1.0's layout: release 1.1's RTL and testbench patches and exception SDC, release 1.2's patches (`eco/eco2/`), the stages (`eco/scripts/`, run with `ECO` naming the release), make targets (`eco/eco2.mk`, `eco/reports.mk`; `eco/eco1.mk` runs at `d9f41cf`), the lookup unit test and `eco/signoff.sh` |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off (only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The model needs only the Python standard library.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (`bash .ci/run`): unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the same with `lock,design,bench` for release 1.2's configuration on the patched copy, `make eco2-unit`, the flow through scan stitching after global placement with the floorplan and scan check, `signoff run --early` on that database, and the antenna report reader's cases (`tests/cases/antenna/run.sh`) with `signoff validate signoff/rsm_ant.toml` |
| `make unit` | Unit testbenches |
| `make antenna-gds`, `make ant-antenna-gds` | The strict antenna deck on release 1.0's GDS or release 1.0.1's (over half an hour; `ANTENNA_THREADS`, default 4) |
| `make ant-flow`, `make ant-signoff` | Release 1.0.1's stages from 1.0's `final.odb`, and its sign-off with the own checks |
| `make vectors` | Regenerates `tests/cases/` from the model |
| `make bench` | The top-level testbench through `signoff` |
| `make synth floorplan pdn place_global scan place cts post_cts grt drt eco eco2 final` | Flow stages, each saving a database under `build/flow/` and run again only when the content of its inputs changes |
| `make views` | GDS, abstract LEF, Liberty and SPEF at slow and fast (each corner in its own session), netlist and the SDC of each mode, in `build/flow/views/` |
| `make views-read` | Reads each view once with the tool that integration uses (LEF and GDS with OpenROAD and KLayout, Liberty, netlist and SPEF with OpenSTA) and keeps what it found in the views folder |
| `make report-ir-em` | IR drop at peak-workload power and at 1.25 times it, current density per layer and via layer, and current per tap, from sign-off's IR run, in `build/reports/ir_em_peak.txt` |
| `make pin-map` | Regenerates the pin map of the integration notes from the abstract |
| `make signoff` | Every stage from the checkout and its GDS, then `signoff run` with the other hand-off views built beside it, the view readers, the own checks (`checks`, `check-outline`, `scan-shift`, `xcheck`) and the IR and EM report, each with its verdict; it takes hours and is not part of CI |
| `make eco2-src` | Release 1.2's sources: `rtl/`, `tb/` and `constraints/` copied to `build/eco2/src` with release 1.1's patches and then `eco/eco2/rtl.patch`, `eco/eco2/tb.patch` and `eco/eco2/sdc.patch` applied, and a root (`build/eco2/root`) whose `constraints/` is the patched copy |
| `make eco2-bench` | The testbench of release 1.2 through `signoff` (`signoff/rsm_eco2.toml`) |
| `make eco2-unit` | Release 1.1's table lookup unit test on the patched geometry unit, and the ring unit test on the patched ring node (with `eco/eco2/unit.patch`) |
| `make eco2-flow` | 1.0's stages, then the ECO's in `build/eco2/flow`: `eco2-synth eco2-patch eco2-place eco2-route eco2-routed eco2-extract eco2-repair eco2-route2 eco2-check2 eco2-fix eco2-route3 eco2-final` |
| `make eco2-signoff` | Release 1.2 from the checkout: `make eco2-flow`, a check that 1.0's `final.odb` has the released MD5, the ECO's GDS and views, `signoff run signoff/rsm_eco2.toml` and the own checks on the ECO's database (with `eco2-trunk-spacing`), each with its verdict |
| `make eco2-new-paths` | Slack of the table read-back paths on the ECO views' SPEF, one corner a session, into `build/eco2/flow/reports/` |
| `make eco2-reset-paths` | Recovery and removal from `rst_n` and `ring_rst_n` in `shift` on the ECO views' SPEF, one corner a session |
| `make eco2-trunk-spacing` | Distance from each double-width segment of a clock trunk to each shape that the ECO laid (for a trunk that keeps 1.0's wire) or to each shape of another net (for a trunk that the ECO laid again), against the rule's spacing, on the ECO's `final.odb` (`eco/scripts/trunk_spacing.py`) |
| `make eco2-picture` | The routed layout picture of release 1.2 (`doc/img/eco2_routed.png`) from the ECO's GDS |
| `make place-report picture picture-routed` | Timing of the placed design in every mode, and the placed and routed layout pictures |

`build/` is a scratch folder and is never committed.
