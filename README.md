# Melun-SpGEMM slice

Melun-SpGEMM is the row-merge sparse matrix multiply slice of the graph-analytics
accelerator: sixteen merge tiles (`merge_tile`) that scale B rows by A values
and merge them by Gustavson's method in an eight-way FP32 merge tree, and a top
(`spgemm_slice`) with the dispatcher, a 16-bank B-row cache (32 SRAMs), four
partial-output buffers (4 SRAMs), the bank crossbar, the output collector and
APB registers. It is implemented on ASAP7 for 1.0 GHz. The tile is hardened as
a block of its own and placed sixteen times in the top.

![Routed merge tile (run T5)](runs/pictures/merge_tile_routed.png)

## Status

The slice is **not signed off**; the merge tile is.

- **Tile (`merge_tile`)**: signed off. The build folder was lost with the
  machine, and the tile was built again from the committed files (run
  T6r, every stage figure equal to T6's). Its whole sign-off run S30 on
  T6r, made because the top's core registers that the tile's bench reads
  had changed, ended `SIGNOFF PASS merge_tile: 26 passed` (as did S7, S11,
  S15 and S27 before it; the run record of the tile, section 7).
- **Top (`spgemm_slice`)**: the core registers changed in commit `985aa84`
  (a core reset now keeps the answer that the APB side is taking; the run
  record of P18, section 1). Run P18, the committed flow from synthesis
  on it, is routed without a router marker through every stage. Its final
  stage reads setup -144.2 ps at SS (TNS -8,503 ps; P16r: -103.2 ps) and
  hold +23.1 ps (SS) and +10.0 ps (FF); the ECO stage's route lost 50 ps
  against its global route on a few long last legs into the tiles' answer
  pins (the run record of P18, sections 4 to 8). The top's whole sign-off
  on P18 (S32) was running when this was written.
  On the current RTL the top's function groups (S31: `lock`, `design`,
  `bench`, `mutants`, `coverage`) pass. The figures below are of layouts
  of the RTL before `985aa84`, which were lost with the build folder.
- On that earlier RTL the latest layout read by a whole sign-off
  run is P16r, the committed
  flow from synthesis (run P16) with the fix stage routing every signal
  net again. It routes without a router marker, and its whole sign-off run
  S28 ended `SIGNOFF FAIL spgemm_slice (not signed off): 22 passed; failed:
  routing, drc; open: size, slack, clocks, electrical, goals`. `routing` and
  `drc` failed only because their pending rows had nothing left under them;
  every other item of both passed. The rows are removed; with them gone,
  every item that S28 failed stands under a pending row, but no run has
  yet been made to show that verdict (the run record of P16r, section 4).
- What keeps the top open, by S28 (P16r) and S29 (F4): setup at SS
  (-103.2 ps on P16r, the answer select across the spine into the tiles;
  -116.4 ps on F4, a fill input); hold at FF (-2.9 ps on P16r, -8.8 ps on
  F4); slew over its limit (60 pins on P16r, 4 on F4) and 1 pin over its
  capacitance limit; size (1.045e+05 cells against 57,000); throughput
  (2.819 against 8 B elements a cycle). The project's flat timing adds
  skew across the hierarchy (350.1 ps on F4 against 100 ps).
- Since S28 (the run record of P17): the fix stage has new steps for what
  it left on P16r (register clock pins over the slew limit, late port
  registers, pins over their slew or capacitance limit on the extraction)
  and a second pass that routes only its own changes. Run P17, the flow of
  commit `ca9bdf5` with a step that moved late launch registers as well,
  did not converge: its first pass lost 58 ps of setup on the route and its
  second pass stopped at 2,313 router markers, so that step is removed.
  Probe F4, the second pass run by hand on P16r's first pass, routes
  without a marker; sign-off's timing groups on it (S29, `--only timing`)
  passed every item of `clocks` (port
  skew 35.3 ps at most, against 132.2 ps in S28; clock slew 53.4 ps at TT)
  and read slew over its limit on 4 pins at SS and none at TT or FF (60,
  10 and 30 in S28), but setup -116.4 ps (a fill input path) and hold
  -8.8 ps at FF. The `clocks` pending row is removed. The flow as now
  committed is first run as P18.
- What passed in S28 for the first time on a top layout: every item of
  `routing` and of `drc` (its deck on 888 of the die's 4,440 windows, the
  tool's draw) and `levels`; `lvs` passes as on P15 (S23), `ir` reads
  1.26% against 2%.
- How the top got here, run by run: `runs/history.rst`, the run table
  `runs/runs.rst` and the run records in `runs/`.

![Routed slice top, M6 and M7 (probe F4)](runs/pictures/spgemm_slice_f4_routed.png)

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
(S20); the bench's twelve runs and the top's mutants pass on it. A
fifth (`985aa84`) keeps the core registers' answer through a core reset,
for an access cut by `rst_n` that ended without `apb_pslverr` and with a
cleared answer; the bench's new core reset sweep fails on the old RTL and
passes on the new (the run record of P18, section 1).
The open items are listed below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification with the latest figure
measured and the run that gave it; earlier figures are in the run table
(`runs/runs.rst`) and `runs/history.rst`. The top's layout figures are of
P16r and F4, on the RTL before commit `985aa84`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, tile, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | routed, sign-off extraction: setup +30.6 ps, both modes | T6r, S30 (T6 in S27; T5 in S7: +21.9 ps) |
| Core clock, top | 1.0 GHz | routed without router markers, sign-off extraction: setup -103.2 ps at SS, 442 of 56,974 endpoints, the answer select across the spine into the tiles (F1 in S25: -145.0 ps, 591; P13 in S12: -214.0 ps); probe F4: -116.4 ps, 443, a fill input path | P16r, S28; F4, S29 |
| Hold, every corner | met | tile +10.8 ps (FF); top -2.9 ps at FF on 6 endpoints (the A inputs into the dispatcher's lookahead), met at SS and TT; probe F4: -8.8 ps at FF on 21 (a tile's overflow outputs into the core registers) | S30; P16r, S28; F4, S29 |
| Port skew; clock slew | 50 ps; 60 ps | top: met on probe F4, port skew 35.3 ps at FF (the core reset synchronizer's first stage), clock slew 53.4 ps at TT (P16r in S28: 132.2 ps on 2 of 1,622 port registers, 74.9 ps on 3 pins); tile: met | F4, S29; S30 |
| Slew and capacitance | Liberty and SDC | top: 60 pins over the slew limit at SS (worst 377.3 ps against 320 ps), 1 over capacitance; probe F4: 4 pins at SS (worst 338.7 ps), none at TT or FF, 1 over capacitance; tile: met | P16r, S28; F4, S29; S30 |
| Sustained throughput, workload, warm cache | >= 8 B elements a cycle | 2.819 | S30 and S31 benches (2.912 before the column register, B6) |
| Cache hit latency, every tile-bank pair | <= 8 cycles | 6 cycles, all 256 pairs | `make hit-latency` |
| Skew across the hierarchy | <= 100 ps; 30 ps at tile ports | flat at SS: setup skew 336.2 ps, hold skew 354.1 ps (FF: 245.8 and 254.3 ps); 11,011 of 33,264 tile-port register pairs over 30 ps (FF: 12,522); flat setup -158.8 ps (SS), hold -20.7 ps (FF, the A inputs) (F1: hold skew 366.9 ps and 13,503 pairs); probe F4: hold skew 350.1 ps (SS) and 259.1 ps (FF), 11,115 pairs, flat hold -13.7 ps (FF) | P16r, F4 (`make top-flat-timing`) |
| SLVT share | <= 25% of cells | tile 1.1% routed; top 5.8% routed | T5; P16r (`make top-check`) |
| Tile utilization, routed | 58% | 56.6% | S7 |
| Channels between tiles | <= 12 um | 10.3 um | P5 floorplan |
| Outline | about 3:1 | 1,192.3 x 362.9 um (3.3:1) with the T6 tile | P10 to P16r |
| Static IR drop | 1% tile, 2% top | tile 0.32% VDD (S11); top 1.26% VDD (8.84 mV) and 1.00% VSS (7.01 mV) | S11; S28 |
| Power, workload, TT | -- | tile 11.10 mW; top 269 mW (tiles by their own runs, SRAMs at the integration notes' estimates) | S30; S28 |
| Planned size, tile | 44,000 cells | 49,676 at synthesis | T6r, S30 |
| Planned size, top | 38,000 cells | 113,220 at synthesis (P16: 112,665); 1.045e+05 without buffers and ties routed (limit 57,000) | P18; P16r, S28 |
| Layers | tile M1-M6, top M1-M7, power M8-M9 | tile routed on M2-M6; top routed on M2-M7 | T5, P16r |
| DRC and LVS | clean | tile clean (S30); top: `drc` passes on 888 of 4,440 windows and `lvs` passes; `routing` finds no open, short or rule violation | S30; P16r, S28 |
| Line and branch coverage | 90% | tile 97.3% and 95.1%; top 99.5% and 98.8% | S30; S31 `coverage` passes |
| Mutants | 85%, control 70% | tile 27 of 30, control 18 of 20; top 29 of 30, control 18 of 20 | S30, S31 `mutants` pass |
| Full scan, four chains a tile | every chain shifts | tile: 4 chains, 0 mismatches (T3); top: 9 chains on P16r's and F4's final netlists with T6's, 0 mismatches (P13 to P15 too) | `tests/scan_top` |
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
| `make top-synth`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-fix`, `top-fix2`, `top-final` | top flow stages into `build/spgemm_slice/` |
| `make top-sdc` | the slice's constraint views, one per mode, from the final database (part of `top-final`) |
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

Each miss also stands in `signoff/pending` with its figure. Earlier forms
of these items, run by run, are in `runs/history.rst` and the run records.

- Top layout of the current RTL: run P18's final stage reads setup
  -144.2 ps at SS, 41 ps worse than P16r on the RTL before `985aa84`.
  Its ECO stage's global route read -92.2 ps, and its detailed route
  -142.2 ps on extraction: the last wire buffers of the answer select
  stop about 200 um short of some tiles' answer pins (tile 15's
  `rsp_data[15]`: 381 ps of slew at the pin, 126 ps of wire delay), which
  the global route's estimate prices lower. No stage after the route
  moves those buffers. The items below give P16r's and F4's sign-off
  figures until S32's are read.
- The ECO stage's hold buffer step reads each trial swap's hold slack
  before the resizer estimates the swapped cell's nets again, so a swap
  may rest on a stale figure (its summary line on P18 reads -1,014.9 ps,
  where setup repair's first line after it reads -155.1 ps). Hold repair
  runs after it; the effect was not traced.

- Top setup at SS: -103.2 ps on P16r's final stage (TNS -11,711 ps), with
  442 endpoints in sign-off (S28). The register tree is about 850 to
  1,040 ps deep, so 5% derate costs about 85 ps on paths that part near
  the root, and the worst paths take their launch clock late (P16's final
  stage report): a partial buffer's read pointer clocked at
  1,035 ps into its write data register clocked at 844 ps, and the bank
  answer registers (about 920 ps) into the tiles' answer inputs (tile clock
  pin about 600 ps, plus the tile's own latency), with seven or eight wire
  buffers across the spine. The ECO stage's setup repair leaves these. A
  register for the tile answers in each spine slice was tried on a branch
  that did not land (hit latency 7 cycles against the limit of 8, workload
  2.828, the test command passing; the run record of P17, section 7). It
  changes the tile's fetch loop too, so both levels would need new
  layouts. The branch was lost with the machine and is not in the
  repository. Moving late launch registers to earlier
  leaves in the fix stage (P17) lost setup on the route and is removed.
  On probe F4 sign-off (S29) reads -116.4 ps, worst on the fill response
  valid input into `fill_rsp_ready_reg` through a hold buffer, a path not
  yet traced; the answer select follows it. The builder's
  last-level branch buffers stand between x = 152 and 849 um of the
  1,192 um strip (`runs/top_p13.rst`, section 8); two probes that moved the
  far leaves made them later, and no tree change is in the flow.
- Top hold: P16r's final stage reads -9.4 ps (SS) and -11.3 ps (FF) on the
  A inputs into the dispatcher's lookahead. The fix stage repaired hold to
  +12.1 and +8.8 ps on the ECO route's extraction, and its full route then
  routed the clock nets again; sign-off (S28) reads -2.9 ps at FF on 6 of
  them, met at SS and TT. A second pass of the fix stage on P16r's routed
  database, routing only its 175 changed nets (probe F3, run by hand),
  routed without a marker and reads hold +12.6 ps (SS) and +5.8 ps (FF) with setup
  -103.3 ps (the run record of P16r, section 6). The second pass is now
  a stage of the flow (`6_5_fix2`). Probe F4 (the second pass with the
  fix stage's new steps, on P16r's first pass) reads hold -8.8 ps at FF in
  sign-off (S29) on 21 endpoints, from `u_tile_0`'s overflow outputs into
  the core registers, where its repair had left 10 ps; the clock edits of
  the pass add wire to tree nets that the repair times on the placement
  estimate, which fits the miss but was not traced.
- Skew across the hierarchy (project's flat timing, P16r): at SS, setup skew
  336.2 ps and hold skew 354.1 ps against 100 ps, 11,011 of 33,264
  tile-port register pairs over 30 ps; flat setup -158.8 ps and hold
  +14.7 ps. At FF: hold skew 254.3 ps, 12,522 pairs over 30 ps, hold
  -20.7 ps on the same A inputs that sign-off reads at -2.9 ps. Probe F4
  reads hold skew 350.1 ps (SS) and 259.1 ps (FF), 11,115 pairs, and flat
  hold -13.7 ps at FF on the tile-to-core-register path that S29 reads.
- Top clocks and design rules (S28 on P16r): port skew 132.2 ps at SS against
  50 ps, but only 2 of 1,622 port registers are over, the core reset
  synchronizer's first stage among them (1,007 ps against a mean of
  875 ps), for which the fix stage's port step found no earlier leaf
  within its radius (its report: +130.4 ps on its own leaf, which it
  shares with the core reset root register at the west edge); clock slew
  74.9 ps at TT on 3 register pins (F1: 110.2 ps on 12); slew over its
  limit on 60 pins at SS, worst at a hold buffer's input (377.3 ps against 320 ps)
  and a bank answer register's data input, and 1 pin over its capacitance
  limit. On probe F4 (S29): slew over its limit on 4 pins at SS and none at
  TT or FF, 1 pin over its capacitance limit (46.78 fF against 46.08 fF);
  port skew and clock slew met. Three of the four slew misses are the
  first buffers of fill data inputs, whose ports on the north edge lie
  120 um across a tile of the north row; the halfway point for a buffer
  lies over the tile, so the fix stage cannot shorten that wire.
- Top size: 112,665 cells at synthesis and about 104,500 without buffers
  and ties routed (S28), against the planned 38,000 and the limit of 57,000.
- Throughput: 2.819 against 8 B elements a cycle. Regions and column-window
  re-runs bound it; the column register costs one cycle of hit latency.
- Mutant survivors: the top's 24 (a clock gate's test enable stuck at 0), 91
  and 109, the tile's 4, 17, 27, 97 and 102. Survivors 91, 109 and 102
  cannot change an output once a reset has acted (k-induction proofs in
  `tests/proofs/`, run by `make test`, each with a fault task that fails as
  it must); 4, 17 and 27 cannot change an output (`runs/tile_t3.rst`,
  section 6). Survivors 24 and 97 change an output only while `scan_en` is
  high, where the RTL has no scan chains and the specification gives no
  functional result, so no testbench case can catch them; they stay open.
  On the tile netlist with survivor 24's test enable tied low, the scan
  shift simulation fails (251 bits wrong on chains 0 and 1); that
  demonstration was run outside the repository.
- The bench's runs take 255 s in all in sign-off (S31) against the 40 s
  aimed at; the 65,535-element B row of the `random` run takes most of it,
  and the core reset sweep of `reset_core` about 26 s.
- The core reset sweep cuts REGION_SIZE accesses only, at one phase of
  `pclk` against `clk`. While `rst_n` falls inside a read it accepts either
  an error or the answer, since the ports do not show which reached the
  APB side first.
- The slice has no LEF or Liberty view of its own (the integration notes,
  section 5). Its constraint views (`spgemm_slice_func.sdc`, `_shift`) are
  written by the final stage (first on P18).
- Round robin in a bank can keep one tile waiting while another repeats
  (protocol model finding); no bound is given.
- The tile's scan insertion links its flops in name order until the
  stitch; the tile closes timing (S27), so it was left as it is.
