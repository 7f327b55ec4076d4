# Melun-SpGEMM slice

Melun-SpGEMM is the row-merge sparse matrix multiply slice of the graph-analytics
accelerator: sixteen merge tiles (`merge_tile`) that scale B rows by A values
and merge them by Gustavson's method in an eight-way FP32 merge tree, and a top
(`spgemm_slice`) with the dispatcher, a 16-bank B-row cache (32 SRAMs), four
partial-output buffers (4 SRAMs), the bank crossbar, the output collector and
APB registers. It is implemented on ASAP7 for 1.0 GHz. The tile is hardened as
a block of its own and placed sixteen times in the top.

![Routed merge tile (run T5)](runs/pictures/merge_tile_routed.png)

The slice is **not signed off**. The merge tile is: its whole sign-off run S7
on the routed tile of run T5 ended `SIGNOFF PASS merge_tile`
(`runs/tile_t5.rst`), and so did runs S9 and S10 on the same layout after the
tile's checks were changed to wait for a reset (simulation only). The build
folder was lost with the machine between two sessions; the tile was
built again from the committed files (run T6) and its whole sign-off run S11
ended `SIGNOFF PASS merge_tile` as well (`runs/tile_t5.rst`, section 4).
After a simulation-only fix to three of the top's RTL checks, which the
tile's gate-level runs had tripped from a random start (run S14), the whole
run S15 on the same layout ended `SIGNOFF PASS merge_tile: 26 passed`
(`runs/tile_t5.rst`, section 5). The
top's run P5, the committed flow of its time on the T5 views, was taken
through detailed route and the final stage with timing far from met, so that
every check has a layout to read: four router iterations left 4,369 markers,
and the extracted layout reads setup -476 ps and hold -253 ps against the
flow's constraints (`runs/top_p5.rst`, section 6). Its whole sign-off run S8
ended `SIGNOFF FAIL spgemm_slice` with 14 groups passed (`runs/top_p5.rst`,
section 7). Runs P6 to P9 (`runs/top_p6.rst`, `runs/top_p9.rst`) took the
top's placement to -187 ps, found that global route stretches a trunk of the
clock tree round the crowded middle of the spine, and traced S8's IR drop to
the spine's grid. Runs P10 to P12 (`runs/top_p10.rst`) rebuilt the top with
a denser grid over the spine and the SRAMs, unlinked the scan chains during
global placement (their provisional name order had pulled flops across the
strip), and gave the cross-strip resets and event pulses a second cycle.
Runs P12a and P13 (`runs/top_p13.rst`) route with layers assigned by wire
resistance and regroup the scan chains by clock net after the tree: global
route after repair reads -118.5 ps with hold met, against -506.3 ps and
hold -241.5 ps in P12n. P13 is the first top routed with the committed
flow: 2,321 router markers after six iterations. Sign-off's timing group on
it (run S12, `--only timing`) reads setup -214.0 ps and hold -22.1 ps (FF)
against S8's -475.6 ps and -209.7 ps on P5, port skew 107.0 ps against
141.4 ps and clock slew over its limit on 5 pins against 138. The whole
sign-off run S13 of P13 ended `SIGNOFF FAIL` with 18 groups passed (S8: 14),
IR drop under its limit (1.26%) and the route's markers in one spot of the
spine. Run P14 (`runs/top_p14.rst`) traced that spot to the placement step
that moves port registers to the foot of the spine: it had stacked about
1,040 of the dispatcher's lookahead registers above the A pins. With them
left to the placer, P14 routes without a single marker (eight iterations)
and its extracted layout reads setup -195.2 ps (TNS -36,132 ps) and hold
-9.6 ps (FF), against P13's -214.0 ps, -53,004 ps and -22.1 ps. Sign-off's
timing group on P14 (run S17) confirms the setup figure, with hold at
-15.8 ps (FF) on the A inputs, and its layout comparison (run S18) finds
one short, where a side pin overlaps a strap end, against P13's 121, as
does its routing group (S19); port skew is 79.0 ps against 107.0 ps. A
whole sign-off run of P14 (S16) was ended by the out-of-memory killer in
its DRC windows, so P14 has no whole run yet. The ECO stage on the routed
top (`runs/top_p15.rst`) is now part of the chain: it repairs on the
detailed route's own extraction, upsizes clock leaf drivers over the slew
target, delays early clock gates and moves port registers nearer the mean
clock arrival, and routes every signal net again. Run on P14's route (run
E2), it routed without a marker, and sign-off's timing group on the result
(run S21) reads setup -91.2 ps with 492 endpoints (S17: -195.2 ps, 741),
hold -9.9 ps at SS on 5 endpoints and met at TT and FF, slew over on 122
pins at SS (S17: 3,717), port skew 54.1 ps with 1 register over (S17: 79.0
ps, 66) and clock slew 59.3 ps, within its limit. E2 keeps P14's pins, so
its layout comparison (run S22) finds the same single short. Run P15 is the
committed flow from synthesis with both changes; its placement and tree
came out worse than P14's, and after the ECO stage (five attempts, see
`runs/top_p15.rst`) its final stage reads setup -145.0 ps (TNS
-16,503 ps) and hold +8.2 ps (SS) and -8.4 ps (FF) with no router marker.
Sign-off's layout comparison of P15 (run S23) finds no short and no open,
the first top layout to pass it. Sign-off's timing groups on P15 (run S24)
read setup -145.0 ps with 587 endpoints and hold -9.6 ps (FF) on the A
inputs into the lookahead, port skew 78.2 ps and clock slew over its limit
on 14 pins, since the ECO stage's second global route gave the clock nets
new routes after its clock steps. A fix stage now follows the ECO stage
(`runs/top_p16.rst`): on the ECO stage's own routed extraction it upsizes
clock leaf drivers, balances the tiles against the registers on their
ports, moves port registers and late clock gates, repairs design rules and
hold, and routes only the nets that it changed. Run on P15 (run F1), it
took the final stage's hold from -8.4 to +3.2 ps at FF and routed without
a marker. Sign-off's timing groups on F1 (run S25) read hold met at SS and
TT and -0.8 ps at FF on one fill input, slew over on 163 pins (S24: 847),
port skew 78.4 ps with 33 registers over (S24: 56) and clock slew still
110.2 ps at TT on 12 pins; setup is unchanged at -145.0 ps, and the stage
does not repair it. Run P16, the committed flow from synthesis with the
fix stage and the narrowed APB write data, is described in the same
record: its ECO stage's route, extracted, reads setup -99.4 ps (TNS
-10,537 ps), the best top figure so far on the flow's own measure, but
its fix stage's incremental detailed route did not converge (1,540
markers, mostly shorts on M6 in the middle of the spine). Of sign-off's
groups only the `rtl` check has read P16 (S26, passed).

![Routed slice top, M6 and M7 (run F1: P15 with the fix stage)](runs/pictures/spgemm_slice_f1_routed.png)

RTL freeze is declared at commit `cab77f7` (the tile as signed off in S7
and the top as routed globally in P5). Every later change to `rtl/` needs a
reason from a report, a review or a failing test, written in its commit.
Since the freeze the top's RTL changed in two commits for placement reports:
the overflow selection in two steps (`4c0ce77`), and a second register
for the reset copies and the tiles' event pulses (`5fd1293`), each with the
bench's twelve runs passing. A third change (`a79ee19`) touches simulation
code only: three RTL checks of the top wait for 16 low reset cycles, after
the tile's run S14 failed gate-level simulation on one of them. A fourth
(`3417a51`) narrows the APB request data and the core's command data to
bits 1:0, the only bits the core reads, for the `rtl` check's finding
(S20); the bench's twelve runs and the top's mutants pass on it.
The open items are listed below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification with the figure measured and
the run that gave it. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, tile, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | routed, sign-off extraction: setup +21.9 ps, hold +9.5 ps (FF), both modes; rebuilt T6: +30.6 ps and +10.8 ps | T5, S7, S10; T6, S11, S15 |
| Core clock, top | 1.0 GHz | routed with 4,369 router markers, sign-off extraction: setup -475.6 ps (SS), -545.0 ps flat with the tiles; committed flow: placement -55.5 ps (P12), clock tree -172.5 ps, global route after repair -118.5 ps, routed with 2,321 markers, sign-off timing -214.0 ps, 1,126 endpoints (P13, S12); P14 routed without markers: final stage and sign-off timing -195.2 ps, 741 endpoints (S17); P14 with the ECO stage: -91.2 ps, 492 endpoints (S21); committed flow with the ECO stage: final stage and sign-off timing -145.0 ps, 587 endpoints (P15, S24); P15 with the fix stage: -145.0 ps, 591 endpoints (F1, S25); P16: -99.4 ps on the ECO stage's route (flow's extraction), -98.9 ps final with 1,540 router markers left by the fix stage, not read by sign-off | P5, S8; P12, P13, S12; P14, S17; E2, S21; P15, S24; F1, S25; P16 |
| Hold at the fast corner | met | tile +10.8 ps; top -209.7 ps routed (-252.6 ps at SS); committed flow: +8.3 ps after the tree, +5.8 ps at global route after repair, -22.1 ps routed, sign-off timing (P13, S12); P14: +0.2 ps at global route after repair, -9.6 ps routed (final stage), sign-off timing -15.8 ps at FF and -17.5 ps at SS on the A inputs (S17); with the ECO stage: +4.2 ps at FF, +1.7 ps at TT, -9.9 ps at SS on 5 fill inputs (S21); P15: -9.6 ps at FF, -8.6 ps at TT, -9.4 ps at SS on the A inputs into the lookahead (S24); P15 with the fix stage: -0.8 ps at FF on 1 fill input, met at TT and SS (S25) | S11; S8; P13, S12; P14, S17; E2, S21; P15, S24; F1, S25 |
| Sustained throughput, workload, warm cache | >= 8 B elements a cycle | 2.819 | S7 bench (2.912 before the column register, B6) |
| Cache hit latency, every tile-bank pair | <= 8 cycles | 6 cycles, all 256 pairs | `make hit-latency` |
| Skew across the hierarchy | <= 100 ps; 30 ps at tile ports | flat, P13 routed with T6: setup skew 336.0 ps (SS), 241.8 ps (FF); hold skew 339.4 and 243.8 ps; 11,245 of 33,264 tile-port pairs over 30 ps (SS), worst 168.7 ps at u_tile_15 (P5: 418.8 ps and 17,204 pairs); P14: hold skew 331.2 ps (SS) and 241.7 ps (FF), 10,015 pairs over 30 ps (SS), setup -255.9 ps and hold -23.8 ps flat; F1: hold skew 366.9 ps (SS) and 272.2 ps (FF), 13,503 pairs over 30 ps (SS), setup -203.2 ps and hold +1.7 ps (FF) flat | P13, P14, F1 (`make top-flat-timing`) |
| SLVT share | <= 25% of cells | tile 1.1% routed; top 4.7% routed in P13, 5.2% in P14, 6.2% in P15 (P5: 5.8%) | T5, P13, P14, P15 (`make top-check`) |
| Tile utilization, routed | 58% | 56.6% | S7 |
| Channels between tiles | <= 12 um | 10.3 um | P5 floorplan |
| Outline | about 3:1 | 1,196.6 x 360.7 um (3.3:1); 1,192.3 x 362.9 um (3.3:1) with the T6 tile | P5; P10 to P12 |
| Static IR drop | 1% tile, 2% top | tile 0.32% VDD (S11); top 1.26% VDD (8.84 mV) and 1.04% VSS (7.27 mV) with the committed grid (S13 on P13; S8 on P5's grid: 10.86% and 6.59%) | S11; S13 |
| Power, workload, TT | -- | tile 11.12 mW; top 192.03 mW (tiles by their Liberty) | S7, S8 |
| Planned size, tile | 44,000 cells | 49,632 at synthesis | T5 |
| Planned size, top | 38,000 cells | 112,445 at synthesis; about 105,190 without buffers and ties routed (limit 57,000; P5: 104,160) | P13, S13 |
| Layers | tile M1-M6, top M1-M7, power M8-M9 | tile routed on M2-M6; top routed on M2-M7 | T5, P5 |
| DRC and LVS | clean | tile clean; top: 167 shorts and rule markers in the M4 to M7 spacing rules, from 4,369 router markers (S8); the committed flow's route left 2,321 markers, 588 of them shorts (P13), and none in P14, whose layout comparison finds 1 short (a pin over a strap, S18), as does E2's (S22); P15, with the pin stage changed, passes the layout comparison (S23, no short or open); DRC of P14, E2 and P15 not run | S7; S8; P13, P14, S18; E2, S22; P15, S23 |
| Line and branch coverage | 90% | tile 97.2% and 94.7%; top 99.5% and 98.7% | S7; top `--only coverage` |
| Mutants | 85%, control 70% | tile 26 of 30 in S7, 27 of 30 with the bench case added after it; control 18 of 20; top 29 of 30, control 18 of 20 | S7, tile and top `--only mutants` |
| Full scan, four chains a tile | every chain shifts | tile: 4 chains, 0 mismatches; top: 9 chains on the final netlists of P13, P14 and P15 with T6 (chains 4 to 8 regrouped by clock net), 0 mismatches | T3 (`tests/scan`), P13, P14, P15 (`tests/scan_top`) |
| No control output unknown after reset | none | none (Icarus, four-state) | `make fourstate` |

## Running it

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, SymbiYosys with z3, Verilator, Icarus
Verilog, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`rumur` (Debian package) runs the protocol models.

| Command | What it does |
|---|---|
| `make test` | model tests, all twelve testbench runs in Verilator, four-state reset check, proofs that mutant survivors change no output (the test command; CI runs it) |
| `make hit-latency` | cache-hit latency over all 256 tile-bank pairs |
| `make model` | Murphi models of the bank protocol (about 12 minutes; outside CI) |
| `make cases` | regenerates the testbench vectors in `tests/cases/` from the reference model |
| `make tile-gpl`, `tile-place`, `tile-route`, `tile-final`, `tile-views` | tile flow stages into `build/merge_tile/` |
| `make tile-check` | floorplan and scan check of the placed tile |
| `make top-synth`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-fix`, `top-final` | top flow stages into `build/spgemm_slice/` |
| `make top-check`, `top-scan-sim`, `top-flat-timing` | floorplan and scan check, scan shift of all nine chains, flat timing and skew across the hierarchy |
| `make signoff` | both levels from the flow to a sign-off verdict, with every check of the project's own; fails if any step fails |
| `signoff run signoff/NAME.toml` | sign-off of one level (`merge_tile`, then `spgemm_slice`) |

A stage is rebuilt when the content of its inputs changes; `build/` may be a
link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, protocol models |
| `rtl/` | SystemVerilog RTL, one module per file; `tile.f`, `cache.f`, `top.f` list it |
| `model/` | bit-exact Python reference model, R-MAT generator, vector generator, Murphi models |
| `tb/` | top-level testbench and simulation models of the SRAMs and the clock gate |
| `tests/` | vectors (`cases/`), four-state check, hit-latency check, scan and flow checks |
| `flow/` | OpenROAD and Yosys stages of the tile; `flow/top/` those of the top; SDC by mode |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs, run records, layout pictures |

## Open items

- Throughput: 2.819 against 8 B elements a cycle. Regions and column-window
  re-runs bound it; the column register costs one cycle of hit latency.
- Top timing: placement reaches -55.5 ps with 14 failing endpoints (P12,
  `runs/top_p10.rst`, section 4), and the tree takes it to -172.5 ps (P12,
  P13). Global route with layers assigned by wire resistance reads -144.4 ps
  with TNS -21,613 ps and hold -40.3 ps on P13's tree (`runs/top_p13.rst`);
  without it, P12n's route had left M7 at 3% of its tracks and read
  -506.3 ps. Design and hold repair on the routed parasitics take P13 to
  -118.5 ps with 935 failing endpoints, hold +10.4 ps (SS) and +5.8 ps (FF)
  (section 4). The worst classes are the dispatcher's send data and
  lookahead clock gates, the SRAM inputs and the collector's lane entries.
  Detailed route (six iterations, 52.5 minutes) left 2,321 router markers,
  and the extracted layout reads setup -214.0 ps and hold -22.1 ps (FF)
  (section 5); no repair runs on the extracted parasitics yet. Sign-off
  (S12) finds 3,262 pins over the slew limit at SS, where global route's
  design repair had left none: the route estimate reads less wire load than
  the extraction. Not yet tried: design repair at global route with slew
  and capacitance margins, more router iterations (the last ones each
  removed 935 and 481 markers in under three minutes), a repair stage on the
  routed and extracted layout, and a tree whose last branch level reaches
  the strip's ends.
- Top clock tree: the register tree sits about 840 ps deep, so 5% derate
  alone costs about 85 ps on paths that part near the root. The builder's
  128 last-level branch buffers all stand between x = 152 and 849 um of the
  1,192 um strip; 65 leaves at the strip's ends hang behind its wire-repair
  buffers and take their clock up to 250 ps after the median, and they
  launch the worst path after the tree (`runs/top_p13.rst`, section 8). Two
  probes (the nearest other leaf nets; own buffers from higher branch
  levels) made them later; no fix is in the flow. Since P13 the chains are regrouped by clock net after
  the tree, and hold after the tree's repair is met (+8.3 ps at FF with
  7,217 delay cells, against -187.3 ps at the cap of 10% of the cells in
  P12). In P5 the scan enable of two cloned dispatcher clock gates was
  unbuffered (2.87 ns of slew); the tree step now repairs design rules (P8).
- Top cache system: the placer gathers the all-to-all cache (column registers,
  spine slices, bank logic) in the middle of the spine. Fences beside the
  SRAMs shorten the bank paths but double the broadcasts' reach; they lost in
  P4f and again in P6a.
- Top routed layout (P5): 4,369 router markers after four iterations, 167
  shorts in LVS, and DRC markers where they lie. Static IR drop is 10.86% on
  VDD, worst at the tag SRAMs in the spine, against 2%: 137.4 of the 192 mW
  that S8 counted were the kit's placeholder SRAM power, and the tag SRAMs
  drew their current through one thin M6 strap (`runs/top_p9.rst`,
  section 1). The committed grid adds M5, M7 and M8 straps in the spine and
  M6 and M7 straps over the SRAMs, and sign-off now counts the SRAMs at the
  integration notes' estimates. Sign-off run S13 on P13 reads 1.26% on VDD
  and 1.04% on VSS with the committed grid, under the 2% limit; its `ir`
  group failed only on the pending row that still stood for it, which is
  removed.
- Top sign-off S13 on P13 ended `SIGNOFF FAIL spgemm_slice (not signed
  off): 18 passed; failed: ir, record; open: size, rtl, routing, drc, lvs,
  slack, clocks, electrical, levels, goals` (`runs/top_p13.rst`, section 7).
  `record` fails because its figures moved from S8's in `runs/signoff.csv`
  (setup -214.0 ps, hold -22.1 ps, power 269.44 mW against 192.03 mW);
  the run was not made with `--record`. `levels` finds the tile's S11
  report older than two top RTL files that its inputs list
  (`rtl/core_regs.sv`, `rtl/spgemm_slice.sv`): the tile needs a new whole
  run. `routing` lists 2,318 markers, 2,273 of them in one window of the
  spine (x = 400 to 500 um, y = 120 to 140 um) on the dispatcher's nets and
  clock gates, where `drc`'s markers lie too. `lvs` finds 121 shorts in the GDS (S8: 167), `rtl`
  again reports `req_wdata`, and `gatesim` (24 runs), `bench`, `coverage`,
  `grid`, `equiv`, `crossings`, `placement`, `mutants` and `power` passed.
  Its mutant survivors 24 (a clock gate's test enable stuck at 0), 91 and
  109 (control draw, tile logic) were not tried for output differences by
  the tool (it notes the design as too large). Survivors 91 and 109 cannot
  change an output once a reset has acted: k-induction proofs in
  `tests/proofs/` (`make proofs`, part of `make test`) show that the
  mutated term equals the original in every reachable state, and each
  proof's fault task, a change that does alter the unit, fails as it must.
  Survivor 24 changes an output only while `scan_en` is high, where the RTL
  has no scan chains and the specification gives no functional result, so
  no testbench case can catch it; it stays open as an RTL mutant. On the
  tile netlist with that gate's test enable tied low, the scan shift
  simulation fails (251 bits wrong on chains 0 and 1); that demonstration
  was run outside the repository.
- Top sign-off S8: besides the above, gate-level simulation stopped on a tile
  assertion that fired before any reset had reached the tile; with the tile's
  checks waiting for 16 cycles of reset, all 24 runs passed (`--only gatesim`
  on P5). The `rtl` check reports register `req_wdata` as differing in the
  final netlist. A run of the check alone on P14 (S20) and a reading of
  the RTL found the cause: bits 31:2 of `u_apb.req_wdata` and
  `u_regs.command_data` are never read, so the check's reading of the RTL
  removes them, while synthesis keeps every flop (so that equal registers
  stay apart) and loads them from `apb_pwdata`. No port sees the
  difference, and the 60 flops were dead. Both registers are now narrowed
  to bits 1:0 (commit `3417a51`), and the check on P16's netlist (S26)
  passes every item; its pending row is removed.
  Flat timing of P5 reads setup
  -545.0 ps and skew of 418.8 ps across the hierarchy; the scan shift of all
  nine chains passed on P5's final netlists. Flat timing of P13 with T6
  reads setup -277.6 ps (SS) and hold -25.5 ps (FF) across the hierarchy
  (`runs/excerpts/p13_7_flat_*.rpt`).
- Top size: 112,445 cells at synthesis against the planned 38,000.
- The committed top flow is P14's with two changes: the pin stage keeps
  the west and east pins clear of the grid's straps on their layer (S18
  found `scan_in[2]`'s M6 pin overlapping a VSS strap by 12 nm, P14's only
  short), and the ECO stage runs between the detailed route and the final
  stage (`runs/top_p15.rst`). Run P15 is the first top built with both.
  Since then the fix stage follows the ECO stage, and a step after the
  stitch joins each scan output buffer straight to its port
  (`runs/top_p16.rst`); P16 is the first top built with them.
  P5's routed layout, which S8 read, came from the flow before
  timing-driven placement, the SRAM clock buffers, the delay cells for
  hold, the design repair after the tree, the new grid, the chains
  regrouped by clock net and the resistance-aware route.
- Top timing after the ECO stage (E2, S21): the worst setup paths are the
  answer select across the spine into the tiles' answer inputs (from
  `answer_data` or a `select_d4` register to `u_tile_*/rsp_data`, about
  900 ps of path at SS, seven to eight wire buffers) and `c_ready` into the
  collector's port and skid clock gates, whose clock pins take the clock
  about 240 ps before the registers. Neither closes by repair. A register
  on the answer at each spine slice would cost one cycle of hit latency
  (7 against the limit of 8), and enable flip-flops in place of the
  collector's port and skid gates would give `c_ready` the registers' own
  clock; neither change is made. The route of the ECO stage lost 20 to
  37 ps of hold against its repaired figure, since every clock net is
  routed again too, and the fill data inputs reach their port buffers over
  long nets (362.5 ps of slew at SS), which repair leaves alone.
- Top fix stage (F1, S25; `runs/top_p16.rst`): the answer select into the
  tiles (-145.0 ps) is launched by bank answer registers that take their
  clock about 100 ps after the tiles' spine neighbours, with 5% derate on
  some 850 ps of insertion on both sides; the stage leaves setup alone, and
  its tile step finds the tiles balanced against their neighbours. Its
  route keeps every unchanged wire, so it can stop on a pin without an
  access point beside a new cell (DRT-1231, F1: a scan enable pin); the
  stage then destroys that net's wire and routes again. Not yet seen on a
  routed layout: the late gate step (tried on F1's final database only, F2:
  938 port registers over 35 ps down to 47 on the estimate) and the move
  of the largest clock buffers to their loads. On P16 the stage's
  incremental detailed route stayed at 1,540 markers through its last
  seven iterations, with 593 nets changed; F1's, with 424, left 8. A route
  of every signal net from the guides, as the ECO stage does, would avoid
  the conflicts between kept and new wires at the cost of the clock routes
  that the stage measured.
- The tile's scan insertion also links its flops in name order until the
  stitch; the tile closes timing (S11), so it was left as it is.
- Tile mutants: S7 left survivors 1, 4, 17 and 27 of the whole draw and 97 and
  102 of the control draw. A bench case added after S7 catches survivor 1 (S9
  and S10: 27 of 30). Survivors 4, 17 and 27 cannot change an output
  (`runs/tile_t3.rst`, section 6). Survivor 102 cannot change an output after
  a reset, by a k-induction proof in `tests/proofs/` with every input of the
  way free. Survivor 97 does change an output, but only while `scan_en` is
  high: a directed simulation of an original and a mutated tile selection
  launched different lengths after two cycles of `scan_en`, and the same
  with `scan_en` low. As with the top's survivor 24, no testbench case can
  catch it, and it stays open. An earlier proof, run outside the repository,
  had found 97 unobservable only because it held `scan_en` low.
- The bench takes about 150 s against the 40 s aimed at; the 65,535-element B
  row of the `random` run takes most of it.
- Round robin in a bank can keep one tile waiting while another repeats
  (protocol model finding); no bound is given.
