# Parksville-RSM

`rsm` is the Doppler-radar terrain scene matcher of a lander navigation processor. It predicts the range-Doppler map that the radar should see from a 64 x 64-post elevation tile, compares it with the measured 32 x 32 map, and refines the lander pose by four Gauss-Newton iterations for each of up to 16 starting poses per radar frame. It is one flat block in IHP SG13G2 at 117.5 MHz (8.51 ns) with 14 SRAM macros, full scan, clock gating and a March C- memory BIST with an on-chip fail log.

<img src="doc/img/eco3_routed.png" alt="routed layout of release 1.3" width="560">

Routed design of release 1.3 (`make eco3-picture` on the GDS of its release run, below): Metal2 blue, Metal3 red, Metal4 green, Metal5 orange, TopMetal1 purple. The supply straps cover most of the view. Release 1.0's picture, from `make signoff` at `ec8c58f`, is `doc/img/routed.png`.

## Status

**Release 1.3 is not signed off** (release 1.3, below; `runs/eco3-release.rst`). It carries release 1.2's mend of the held read result (a write, or a read answered `BUSY`, between a ring read and its fetch no longer discards the read result), release 1.1's table read-back, recovery and removal timed from the reset pins in `shift`, and an antenna diode beside every SRAM input and every cell input that an SRAM output drives, laid out once on release 1.0's final database. Its release run judged the best routed database of three routes and gave `SIGNOFF FAIL rsm_eco3 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record`. The failed check, `electrical`, is slews and loads over their limits at five pins of 1.0's nets at the SRAMs; setup and hold are met over them. The strict antenna deck passes its GDS with no gate over 200 (`signoff/pending` rows `rsm_eco3:electrical`, `eco3`). It is the layout that the chip should plan on, with that miss written down (`doc/integration.rst`); release 1.0 stays the only signed-off release.

**Release 1.0 is signed off at `ec8c58f`** (release 1.0, below), and `make signoff` still rebuilds it as it was. Its GDS breaks the kit's antenna rule inside an SRAM: measured with the metal and gates inside the macros (`make antenna-gds`, `runs/ant-diodes.rst`), a gate inside `g_meas[1]`'s SRAM, behind its input `A_BIST_ADDR[7]`, reads 259.4 on Metal3 against the kit's 200. Sign-off's `antenna` and `routing` checks work from the router's model, which holds no metal or gate inside a macro, and passed it (`signoff/pending` row `rsm:antenna:gds`, reason `tool:`; the strict deck stands in).

Releases 1.0.1 (1.0 with the diodes), 1.1 (the table read-back) and 1.2 (1.1 with the held read result's mend) are not signed off and are superseded by release 1.3 (below, and `signoff/pending` rows `ant`, `eco1`, `eco2`). Their stages stay in the tree, outside the build and CI: release 1.1's run at `d9f41cf`, release 1.0.1's and 1.2's at `e1a39f8`.

The figures of this README come from these runs, each named where it is used:
- the release run of release 1.3 (`make eco3-signoff`) at `bd7a0f6` (`runs/eco3-release.rst`);
- `make signoff` at `ec8c58f` (release 1.0);
- the run of release 1.0.1 with 1.0's stages rebuilt at the release MD5s (`runs/ant-diodes.rst`);
- the runs of release 1.1 at `42d6cb0` and `d9f41cf`, and of release 1.2 at `2d44e7b` (`runs/eco1-redesign.rst`, `runs/eco2-fetch.rst`);
- CI at `bd7a0f6`, and earlier at `79dfe8e` and `4d4008b`.

Release 1.3, closed and open:

- Closed by that run: setup and hold in every mode at every corner (sign-off `slack` 63 of 63); the held read result (bench 16 of 16 with `test_fetch_hold`); the reset windows in `shift` (`sdc` 30 of 30) with recovery and removal met at slow and fast; `port_buffers`; `frozen` 7 of 7 on 1.0's `final.odb` and the release's goals; routing with no marker and no antenna net, sign-off's `routing` 6 of 6 and `antenna`, `lvs` 12 of 12, `drc` 3 of 3; the strict antenna deck on the GDS; the own checks (clock tree, EM, clock trunks, outline, scan shift through all eight chains, four-state runs) and the view readers.
- Open: `electrical` (above; `signoff/pending` row `rsm_eco3:electrical`); the third route's one short between `VDD` and `net23637`, which marker rounds did not clear (`runs/eco3-release.rst`); the `tool:` row `rsm:antenna:gds` (sign-off's own antenna check still cannot see the macros' metal and gates, so the strict deck stands in).
- Weaknesses, written down rather than waived:
  - Every full route moves slews and loads on 1.0's long nets at the SRAMs; the fix stages mend the pins of the route before, and the next route can put others over.
  - The release run's clone was not fresh: it was cloned at `e1a39f8` with 1.0's stage results copied in and pulled forward commit by commit; every stage's stamp is the hash of its inputs' contents, so a stage ran again only where an input changed (`runs/eco3-release.rst`).
  - The bench run `+test=ring` takes about 45 s with `test_fetch_hold`, over the 40 s that keeps `gatesim` and `mutants` fast; with `+verilator+rand+reset+1` the assertion `a_geo_idle` fires before reset in every test (not looked into; the default runs do not use that option).
  - Hold at the fast corner has +0.026 ns of margin in sign-off.

| Target | Specification | Release 1.3 | Run |
|---|---|---|---|
| Setup, every mode | 0 at every corner | +0.263 ns at slow in sign-off (+2.733 typical, +3.278 fast; `shift` +4.071 at slow); +0.252 ns on the final extraction | release run |
| Hold, every mode | 0 at every corner | +0.026 ns at fast in sign-off (+0.074 typical, +0.158 slow); +0.029 ns on the final extraction | release run |
| Recovery and removal from the reset pins in `shift` | 0 at slow and fast | removal +0.563 ns (`rst_n`) and +0.320 ns (`ring_rst_n`) at fast, +1.645 and +0.965 ns at slow; recovery at least +17.677 ns | `make eco3-reset-paths` on the views' SPEF |
| Table read-back paths | 0 | setup +0.601 ns (select to read hold) at slow, hold +0.362 ns at fast | `make eco3-new-paths` |
| Slew, capacitance, fanout | Liberty and SDC limits | **miss**: `A_BIST_WEN` of `g_tile[1]`'s SRAM 0.737 ns against 0.595 at slow, `wire15125/A` 2.531 against 2.507 ns, loads of `hold22604/X` 389.3, `hold23150/X` 369.2 fF and `u_mbist/bank_fail[2]` over 300 fF; fanout passes (sign-off counts no diode) | sign-off `electrical` 10 of 28 |
| Ports behind buffers | every digital port | pass (`port_buffers`) | sign-off |
| Routing and antennas | no violation | no marker and no antenna net after two rounds; sign-off `routing` 6 of 6 and `antenna` pass | release run |
| Antennas with the macros' metal and gates | ratio at most 200 (a gate up to 220 may stand) | `antenna_gds: PASS no gate over 220, 0 gates between 200 and 220` (release 1.0: 259.4 on Metal3) | `make eco3-antenna-gds`, 1,118 s on 4 threads |
| DRC and LVS | clean | `drc` 3 of 3 (density not checked; the kit's SRAMs are black boxes); `lvs` 12 of 12 | sign-off |
| Frozen layout and goals | 1.0's ports, pins, pin order, outline, clock tree and placement; no cell moved, at most 299 removed and 5,000 added | `frozen` 7 of 7; `goals` 6 of 6: 0 cells moved, 299 removed, 964 added (sign-off does not count the diodes), 59 resized | sign-off |
| Insertion delay and skew at slow | at most 3.0 ns and 0.6 ns | `clk` up to 2.670 ns, skew 0.450 ns; `ring_clk` up to 1.128 ns, skew 0.117 ns | `make check-clock-tree` on the views' SPEF |
| Clock trunks | every clock net above the leaf buffers at double width and spacing | 1,220 trunks with the rule, 17,433 segments at double width, 5,311 taper pieces at pins, none between pins | `make check-clock-ndr` |
| Electromigration | under 70% of half the LEF DC limits | worst segment 0.968 (VSS Metal1), via 0.290 (VDD TopVia1) | `make check-em` |
| Power and IR | | sign-off `power` 4 of 4 and `ir` 2 of 2 pass; 109.5 mW at peak workload (clock 42.0 mW, macros 22.4 mW); static IR drop at peak power 0.442% (`VDD`, 5.308 mV) and 0.385% (`VSS`), at 1.25 times 0.553% and 0.481% (`make report-ir-em`) | sign-off |
| Bench, coverage, mutants, gate simulation, equivalence, RTL against netlist, crossings | pass | `bench` 16 of 16, `coverage` 9 of 9, `mutants` 2 of 2, `gatesim` 24 of 24, `equiv` 6 of 6, `rtl` 7 of 7, `crossings` 8 of 8 | sign-off |
| Scan and four-state run | every flop in 8 chains; no unknown control output after reset | `scan-shift: PASS 8 chains`; `xcheck: PASS rtl and netlist` | `make scan-shift`, `make eco3-xcheck` |
| Outline | 1.0's frozen outline | `check_floorplan: 0 failed` | `make eco3-check-outline` |

## Release 1.3

Release 1.3 puts the two mends that were open into one layout on release 1.0's final database (`runs/eco3-release.rst`):

- **Held read result.** Release 1.2's RTL, bench and unit patches, unchanged: the ring node takes its fetch flag only on a fetch, so a write, or a read answered `BUSY`, between a read and its fetch no longer discards the read result (interface specification, configuration ring). `test_fetch_hold` in the bench run `ring` fails on release 1.1's RTL (22 errors) and passes on this RTL. The release also carries release 1.1's table read-back and version 2 in `ID`.
- **Resets in shift.** Release 1.2's constraint patch and `eco/eco3/sdc.patch`: in `shift` the tester drives `rst_n` on `clk` within 0 to 25% of the period and `ring_rst_n` on `ring_clk` within the ring ports' budget of 0 to 20 ns, and recovery and removal are timed at every reset pin. The locked limits give `rst_n` its window in `shift`.
- **Diodes at the SRAMs.** An `sg13g2_antennanp` beside each of the 2,920 connected macro inputs and each of the 576 cell inputs that a macro output drives (`eco/ant/diodes.tcl`).
- **Port buffers.** The patch had joined one new cell input to the port `ring_in_valid` in front of its buffer; it now sits behind the buffer, like every other input (`eco/eco3/grt.tcl`).

1.0's RTL, constraints, stages and scripts are unchanged, so `make signoff` still rebuilds release 1.0. Release 1.3's stages (`eco/eco3.mk`, `make eco3-flow`) run release 1.2's synthesis, patch and placement of the new cells in `build/eco3/flow` on their own patched copy, then their own: a global route with repair after the diodes (`eco3-grt`), a full route with antenna rounds (`eco3-route`), a setup and slew fix on its extraction (`eco3-fix`), a second full route (`eco3-route2`), an electrical fix of every pin within 15% of its slew or capacitance limit (`eco3-fix2`), a third full route with marker rounds (`eco3-route3`) and the final extraction with release 1.2's slack gate (`eco3-final`). The third route did not end clean (below), so the release run took the second route as the final database (`ECO3_LAST=eco3_route2`). Every route lays every wire again, with the clock trunks' double-width rule, and stops on any marker; an antenna round is kept only if it ends with no marker. No cell of 1.0 moves: new cells are legalised with the others locked, and a cell of 1.0 that a repair resized keeps its place or its old size.

`signoff/rsm_eco3.toml` has the locked limits, the patched constraints, a `[frozen]` table on 1.0's `final.odb` (ports, pins, pin order, outline, clock tree, placement; the 299 cells that the patch removes listed) and the release's goals (no cell moved, at most 299 removed, at most 5,000 added). `make eco3-signoff` runs the stages, a check that 1.0's `final.odb` has its release MD5, the GDS, sign-off, the views and their readers, the own checks, recovery and removal from the reset pins in `shift` and the table read-back paths at slow and fast on the views' SPEF, and the strict antenna deck on the release's GDS (`make eco3-antenna-gds`), each with its verdict.

<img src="doc/img/eco3_routed.png" alt="routed layout of release 1.3" width="560">

Routed design of release 1.3 (`make eco3-picture` on its GDS from the release run), in the colours of the picture above.

The release run (`runs/eco3-release.rst`), in one clone of `main` pulled forward from `e1a39f8` to `bd7a0f6`, with 1.0's stage results copied from the clone of release 1.0.1's run (`route.odb` `945a3655` and `final.odb` `f208b6bf`, the release MD5s; `release-1.0: PASS`):

| Stage | Result |
|---|---|
| Release 1.2's synthesis, patch and placement | 636 cells added, 299 removed; setup -0.782 ns and hold -0.065 ns on placement estimates, as in release 1.2's runs |
| `eco3-grt` (571 s) | the pin on `ring_in_valid` moved behind `port_buffer_209`; 3,496 diodes, on average 22 um and at most 97 um from their pins; no overflow; repair of the ECO's nets, setup (70 buffers, 151 cells sized up, 86 of them set back for want of room) and hold (54 buffers); setup -0.044 ns and hold +0.036 ns on the global routes |
| `eco3-route` (2,146 s, 14 threads) | no marker after 8 passes; 104 antenna nets, then 2, then 0 |
| its extraction | setup **-0.461 ns**, all 14 misses on the ECO's table read-back; two BIST address inputs over their slew limit |
| `eco3-fix` | 34 buffers (32 after slow drivers on paths within 0.3 ns, 2 in front of the two inputs); +0.262 ns in its view |
| `eco3-route2` (2,327 s) | no marker after 12 passes; 64 antenna nets, then 1, then 0 |
| its extraction and slack gate | setup **+0.252 ns**, hold **+0.029 ns**, `slack_gate: PASS`; slews and loads over their limits at five pins of 1.0's nets at the SRAMs |
| `eco3-fix2` | 28 buffers and 13 diodes at every pin within 15% of its slew or capacitance limit; +0.252 ns in its view |
| `eco3-route3` | one short between `VDD` and `net23637` on Metal3 after 14 passes, and after marker rounds over 10 and 25 um around it; stopped |
| Final database | the second route (`ECO3_LAST=eco3_route2`), MD5 `a89e2511`; GDS, views, sign-off, strict deck and own checks on it |
| Sign-off, `signoff/rsm_eco3.toml` | SIGNOFF FAIL rsm_eco3 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record |

## Release 1.0

Release 1.0 is commit `ec8c58f`, at which `make signoff` ran whole from a fresh clone with an empty build folder (started 2026-12-25 03:18 UTC, `SIGNOFF_JOBS=13`, `SIGNOFF_ARGS=--record`). Verdict: **SIGNOFF PASS rsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record.** The own checks of the same run (`checks`, `check-outline`, `scan-shift`, `xcheck`), the view readers and the IR and EM report passed. The commits after `ec8c58f` change only the README, `doc/`, `runs/`, the own checks' self-test cases (`make checks-selftest`, which `make signoff` does not run), CI, two own checks and, for releases 1.1 and 1.2, `eco/`, `signoff/rsm_eco1.toml`, `signoff/rsm_eco2.toml`, `signoff/pending` and the `include` lines of the Makefile for `eco/`, and the locked limits (above). The trunk check, since `ec1edd1`, also takes a default-width piece between two pins of its net that their taper boxes cover end to end as taper; on 1.0's release database it finds no such piece and passes with the figures of the release (5,294 taper pieces at pins). The IR and EM report finds the layout's hash under the configuration's `[files]` odb (`make checks-selftest` 18 of 18 on 1.0's release database). No input of 1.0's stages changed. The locked limits that `signoff/rsm.toml` includes gained, with release 1.3, a window for `rst_n` in `shift` (0 to 25% of the period); 1.0's constraints give it that window, and `signoff run signoff/rsm.toml --early` on the flow's scan-stitched database passes `sdc` with it (CI's early step). Otherwise `make signoff` rebuilds and judges nothing differently for 1.0: in the release 1.1 and 1.2 runs below, fresh clones rebuilt 1.0's `route.odb` and `final.odb` with the release MD5, and at `42d6cb0` sign-off's `rtl` check of `signoff/rsm.toml` still passed on 1.0's database.

The hand-off views (`make views`) come from that run's `final.odb` and were read by OpenROAD, KLayout and OpenSTA (`make views-read`, `runs/views-read.rst`); none is committed. `doc/integration.rst` gives the chip team the figures of this run.

Items in `signoff/pending` at the release:

| Item | Figure | Cause |
|---|---|---|
| `eco` | two full reroutes in the ECO stage | first written as: the router cannot continue from its own wires read back from disk (DRT-1010; DRT-0206 when one net was rerouted in a probe). Corrected after release 1.1's ECO: the router continues from wires read back when no extraction runs in its session, and 1.0's stage extracts before it routes; its stages are left as they are so that the release rebuilds unchanged |

An earlier candidate, `bd6bb5d` (2026-12-24), also ran whole from a fresh clone and gave SIGNOFF FAIL with 24 checks passed (`runs/closure-second.rst`); it is superseded.

Figures of that run:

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

## Releases 1.0.1, 1.1 and 1.2 (not signed off, superseded by 1.3)

- **Release 1.0.1** (`eco/ant/`, `eco/ant.mk`, `signoff/rsm_ant.toml`, `runs/ant-diodes.rst`): release 1.0 with the same 3,496 diodes as release 1.3. Its route stage ended with no marker and no antenna net, and the strict deck passed a probe GDS of it. 1.0's own ECO rounds, which it ran next, ended with 1 marker, 15 antenna nets and setup -0.665 ns, and it has no final database. Its stages run at `e1a39f8`.
- **Release 1.1** (`eco/rtl.patch`, `eco/tb.patch`, `eco/rsm_eco1.sdc`, `eco/eco1.mk`, `signoff/rsm_eco1.toml`, `runs/eco1-redesign.rst`): the table read-back. Its release run at `42d6cb0` gave `SIGNOFF FAIL rsm_eco1: 29 passed; failed: rtl` on a `tool:` row (`signoff/pending`, rows `rsm_eco1:rtl:*`; retried with signoff 1.6d, the same). Its stages run at `d9f41cf`.
- **Release 1.2** (`eco/eco2/`, `eco/eco2.mk`, `signoff/rsm_eco2.toml`, `runs/eco2-fetch.rst`): 1.1 with the held read result's mend and the reset windows in `shift`, laid with partial routes that held 1.0's trunks. Its release run at `2d44e7b` gave `SIGNOFF FAIL rsm_eco2: 25 passed; failed: routing, drc, electrical, sdc`: 10 spacings of about 0.125 um at clock trunks against 0.21 um, the port `ring_in_valid` without a buffer in front of the patched logic, and the reset windows in `shift` against the locked port budgets. Release 1.3 mends the last two and lays every wire again instead of holding trunks. Its route, repair and fix stages run at `e1a39f8`; release 1.3 runs its synthesis, patch and placement stages.

Weaknesses of the RTL and bench carried into release 1.3 are listed under Status.

## CI

CI (`make ci`, the test command `bash .ci/run`) at `bd7a0f6` passed 8 of 8 steps on a clean clone with an empty `HOME`, at the lowest priority beside release 1.3's sign-off: unit 76 s, bench with coverage and mutants 392 s, release 1.3's bench 62 s, `make eco3-unit` 74 s, flow to scan stitching 294 s, early sign-off of release 1.0's configuration 47 s and of release 1.3's 45 s (`sdc` 30 of 30 each), antenna report reader 0 s. The commits after it change only the README, `doc/`, `runs/`, `signoff/pending`, the layout picture and a comment in `eco/eco3/fix2.tcl`. CI at `79dfe8e` passed 8 of 8 the same way. Release 1.0's CI figures are in `runs/`.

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
| `eco/` | Releases after 1.0, each on 1.0's layout: release 1.3's patch, stages and make targets (`eco/eco3/`, `eco/eco3.mk`), release 1.2's and 1.1's RTL, testbench and constraint patches (`eco/rtl.patch`, `eco/tb.patch`, `eco/eco2/`) and exception SDC, whose synthesis, patch and placement stages release 1.3 runs (`eco/eco2.mk`, `eco/scripts/`), release 1.0.1's diode stage (`eco/ant/`, `eco/ant.mk`), the lookup unit test and `eco/signoff.sh`. Release 1.2's route, repair and fix stages and release 1.0.1's stages run at `e1a39f8`, release 1.1's (`eco/eco1.mk`) at `d9f41cf` |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off (only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The model needs only the Python standard library.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (`bash .ci/run`): unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the same with `lock,design,bench` for release 1.3's configuration on its patched copy, `make eco3-unit`, the flow through scan stitching after global placement with the floorplan and scan check, `signoff run --early` on that database for release 1.0's configuration and for release 1.3's, and the antenna report reader's cases (`tests/cases/antenna/run.sh`) |
| `make unit` | Unit testbenches |
| `make antenna-gds`, `make eco3-antenna-gds` | The strict antenna deck on release 1.0's GDS or release 1.3's (about half an hour; `ANTENNA_THREADS`, default 4) |
| `make vectors` | Regenerates `tests/cases/` from the model |
| `make bench` | The top-level testbench through `signoff` |
| `make synth floorplan pdn place_global scan place cts post_cts grt drt eco eco2 final` | Flow stages, each saving a database under `build/flow/` and run again only when the content of its inputs changes |
| `make views` | GDS, abstract LEF, Liberty and SPEF at slow and fast (each corner in its own session), netlist and the SDC of each mode, in `build/flow/views/` |
| `make views-read` | Reads each view once with the tool that integration uses (LEF and GDS with OpenROAD and KLayout, Liberty, netlist and SPEF with OpenSTA) and keeps what it found in the views folder |
| `make report-ir-em` | IR drop at peak-workload power and at 1.25 times it, current density per layer and via layer, and current per tap, from sign-off's IR run, in `build/reports/ir_em_peak.txt` |
| `make pin-map` | Regenerates the pin map of the integration notes from the abstract |
| `make signoff` | Every stage from the checkout and its GDS, then `signoff run` with the other hand-off views built beside it, the view readers, the own checks (`checks`, `check-outline`, `scan-shift`, `xcheck`) and the IR and EM report, each with its verdict; it takes hours and is not part of CI |
| `make eco3-src` | Release 1.3's sources: `rtl/`, `tb/` and `constraints/` copied to `build/eco3/src` with release 1.1's and 1.2's patches and `eco/eco3/sdc.patch` applied, and a root (`build/eco3/root`) whose `constraints/` is the patched copy |
| `make eco3-bench`, `make eco3-unit` | Release 1.3's testbench through `signoff` (`signoff/rsm_eco3.toml`), and the table lookup and ring unit tests on its patched copy |
| `make eco3-flow` | 1.0's stages, then release 1.3's in `build/eco3/flow`: release 1.2's `eco2-synth eco2-patch eco2-place`, then `eco3-grt eco3-route eco3-extract eco3-fix eco3-route2 eco3-extract2 eco3-fix2 eco3-route3 eco3-final` |
| `make eco3-signoff` | Release 1.3 from the checkout: `make eco3-flow`, a check that 1.0's `final.odb` has the released MD5, the GDS, the strict antenna deck and the views beside `signoff run signoff/rsm_eco3.toml`, the view readers, the own checks, `eco3-reset-paths` and `eco3-new-paths`, each with its verdict |
| `make eco3-reset-paths`, `make eco3-new-paths` | Recovery and removal from `rst_n` and `ring_rst_n` in `shift`, and the table read-back paths, on release 1.3's views' SPEF, one corner a session |
| `make eco3-picture` | The routed layout picture of release 1.3 (`doc/img/eco3_routed.png`) from its GDS |
| `make place-report picture picture-routed` | Timing of the placed design in every mode, and the placed and routed layout pictures |

`build/` is a scratch folder and is never committed.
