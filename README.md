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
- **Top (`spgemm_slice`)**: not signed off. Run P18 is the committed flow
  from synthesis on the current RTL (the core registers of commit
  `985aa84` keep the answer that the APB side is taking through a core
  reset; the run record of P18, section 1). It is routed without a router
  marker through every stage, and its final stage writes the slice's
  constraint views. Its whole sign-off run S32 was stopped by the end of
  the session after 4 hours 10 minutes, without a verdict line: 26 groups
  had ended, 23 of them passing and `size`, `electrical` and `slack` open
  on their pending rows; `routing` (its rule check on strip 21 of the
  routed database), `goals` and `levels` have no result (the run record
  of P18, section 10).
- Passed in S32: `lock`, `design`, `structure`, `equiv`, `bench`,
  `coverage`, `rtl`, `gatesim`, `grid`, `crossings`, `placement`,
  `mutants`, `lvs`, `parasitics`, `corners`, `drc` (its deck on 888 of
  the die's 4,440 windows, the tool's draw), `power`, `macros`, `ir`,
  `exceptions`, `constrained`, `clocks` (port skew and clock slew) and
  `sdc`.
  Hold is met at every corner for the first time on a top layout
  (+23.5 ps at SS, +18.8 ps at TT, +10.0 ps at FF; P16r in S28: -2.9 ps
  at FF).
- What keeps the top open: setup at SS (-144.2 ps, 461 of 56,974
  endpoints, the answer select across the spine into the tiles; P16r on
  the earlier RTL: -103.2 ps); slew over its limit on 9 pins at SS and 1
  pin over its capacitance limit; size (1.0489e+05 cells against 57,000);
  throughput (2.819 against 8 B elements a cycle). The project's flat
  timing has not run on P18; on probe F4 (earlier RTL) it read skew across
  the hierarchy of 350.1 ps against 100 ps.
- How the top got here, run by run: `runs/history.rst`, the run table
  `runs/runs.rst` and the run records in `runs/`.

![Routed slice top, M6 and M7 (run P18)](runs/pictures/spgemm_slice_p18_routed.png)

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
run P18 on the current RTL, read by sign-off run S32, where a row does not
name another run; P16r and F4 are layouts of the RTL before commit
`985aa84`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, tile, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | routed, sign-off extraction: setup +30.6 ps, both modes | T6r, S30 (T6 in S27; T5 in S7: +21.9 ps) |
| Core clock, top | 1.0 GHz | routed without router markers, sign-off extraction: setup -144.2 ps at SS, 461 of 56,974 endpoints, the answer select across the spine into tile 15 (P16r in S28: -103.2 ps, 442; P13 in S12: -214.0 ps) | P18, S32 |
| Hold, every corner | met | tile +10.8 ps (FF); top met at every corner: +23.5 ps (SS), +18.8 ps (TT), +10.0 ps (FF) (P16r in S28: -2.9 ps at FF) | S30; P18, S32 |
| Port skew; clock slew | 50 ps; 60 ps | top: met, `clocks` passes 16 of 16 items (P16r in S28: port skew 132.2 ps on 2 of 1,622 port registers, clock slew 74.9 ps on 3 pins); tile: met | P18, S32; S30 |
| Slew and capacitance | Liberty and SDC | top: 9 pins over the slew limit at SS, 4 at TT, 2 at FF (worst 356.8 ps against 320 ps, the first buffer of a fill data input), 1 over capacitance (46.7 fF against 46.08 fF); tile: met | P18, S32; S30 |
| Sustained throughput, workload, warm cache | >= 8 B elements a cycle | 2.819 | S30 and S31 benches (2.912 before the column register, B6) |
| Cache hit latency, every tile-bank pair | <= 8 cycles | 6 cycles, all 256 pairs | `make hit-latency` |
| Skew across the hierarchy | <= 100 ps; 30 ps at tile ports | not run on P18; on the earlier RTL, flat at SS: setup skew 336.2 ps, hold skew 354.1 ps (FF: 245.8 and 254.3 ps); 11,011 of 33,264 tile-port register pairs over 30 ps (FF: 12,522); flat setup -158.8 ps (SS), hold -20.7 ps (FF, the A inputs); probe F4: hold skew 350.1 ps (SS) and 259.1 ps (FF), 11,115 pairs, flat hold -13.7 ps (FF) | P16r, F4 (`make top-flat-timing`) |
| SLVT share | <= 25% of cells | tile 1.1% routed; top 6.7% routed | T5; P18 (`make top-check`) |
| Tile utilization, routed | 58% | 56.6% | S7 |
| Channels between tiles | <= 12 um | 10.3 um | P5 floorplan |
| Outline | about 3:1 | 1,192.3 x 362.9 um (3.3:1) with the T6 tile | P10 to P18 |
| Static IR drop | 1% tile, 2% top | tile 0.32% VDD (S11); top 1.26% VDD (8.84 mV) and 1.00% VSS (7.01 mV) | S11; S28 |
| Power, workload, TT | -- | tile 11.10 mW; top 269 mW (tiles by their own runs, SRAMs at the integration notes' estimates) | S30; S28 |
| Planned size, tile | 44,000 cells | 49,676 at synthesis | T6r, S30 |
| Planned size, top | 38,000 cells | 113,220 at synthesis; 1.0489e+05 without buffers and ties routed (limit 57,000) | P18, S32 |
| Layers | tile M1-M6, top M1-M7, power M8-M9 | tile routed on M2-M6; top routed on M2-M7 | T5, P18 |
| DRC and LVS | clean | tile clean (S30); top: `drc` passes on 888 of 4,440 windows and `lvs` passes (P18, S32); `routing` found no open, short or rule violation on P16r (S28) | S30; P18, S32; P16r, S28 |
| Line and branch coverage | 90% | tile 97.3% and 95.1%; top 99.5% and 98.8% | S30; S31 `coverage` passes |
| Mutants | 85%, control 70% | tile 27 of 30, control 18 of 20; top 29 of 30, control 18 of 20 | S30, S31 `mutants` pass |
| Full scan, four chains a tile | every chain shifts | tile: 4 chains, 0 mismatches (T3); top: 9 chains on P18's final netlist with T6r's, 0 mismatches (P13 to P16r and F4 too) | `tests/scan_top` |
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

- Top setup at SS: -144.2 ps in sign-off S32 on P18 (TNS -8,503 ps in
  the final stage; 461 of 56,974 endpoints), worst from
  `u_cache.answer_data[239]_reg` into `u_tile_15/rsp_data[15]`, the answer
  select across the spine into the tiles. P16r, on the RTL before
  `985aa84`, read -103.2 ps. P18's ECO stage read -92.2 ps on its global
  route and -142.2 ps on its detailed route's extraction: the last wire
  buffers of the answer select stand about 200 um short of some tiles'
  answer pins (tile 15's `rsp_data[15]`: a BUFx24 in the spine, a 62.9 fF
  net on M7 and M6 along the tile's edge, 381 ps of slew at the pin and
  126 ps of wire delay), which the global route's estimate prices lower;
  every repair step of the flow buffers a wire only beyond 250 um
  (`MAX_WIRE_UM`), and this one is about 235 um (the run record of P18,
  section 7). The tile's Liberty view has no slew
  limit and scalar setup constraints on these inputs, so the slew at the
  pin does not reach the tile's own timing there; the project's flat
  timing reads the tile's netlist and does. The register tree is about
  850 to 1,040 ps deep, so 5% derate costs about 85 ps on paths that part
  near the root, and the bank answer registers launch late (about 930 ps)
  into the tiles' clock pins (about 560 ps). A register for the tile
  answers in each spine slice was tried on a branch that did not land
  (hit latency 7 cycles against 8; the run record of P17, section 7); it
  changes the tile's fetch loop too, and the branch was lost with the
  machine.
- Top hold: met at every corner in S32 on P18 (+10.0 ps at FF). The fix
  stage's second pass routes only its own 110 changed nets; its full
  first pass lost 11.7 ps of hold at FF against its repair, which the
  second pass repaired again.
- The ECO stage's hold buffer step reads each trial swap's hold slack
  before the resizer estimates the swapped cell's nets again, so a swap
  may rest on a stale figure (its summary line on P18 reads -1,014.9 ps,
  where setup repair's first line after it reads -155.1 ps). Hold repair
  runs after it; the effect was not traced.
- Skew across the hierarchy (project's flat timing): not run on P18; its
  run beside S32 was stopped when free memory fell to 5 GB. On P16r (RTL
  before `985aa84`) at SS: setup skew 336.2 ps and hold skew 354.1 ps
  against 100 ps, 11,011 of 33,264 tile-port register pairs over 30 ps,
  flat setup -158.8 ps; at FF hold -20.7 ps. Probe F4: hold skew
  350.1 ps (SS) and 259.1 ps (FF), flat hold -13.7 ps at FF.
- Top design rules (S32 on P18): slew over its limit on 9 pins at SS, 4 at
  TT and 2 at FF, 8 of the 9 at SS the first buffers of fill data inputs
  (worst `hold62034/A` on `fill_rsp_data[125]`, 356.8 ps against 320 ps),
  whose ports on the north edge lie across a tile of the north row, so
  that the halfway point for a buffer lies over the tile; 1 pin over its
  capacitance limit (`_189617_/Y`, the answer select driving
  `u_tile_4/rsp_data[8]`, 46.7 fF against 46.08 fF). Port skew and clock
  slew are met (`clocks` passes).
- Top size: 113,220 cells at synthesis and 1.0489e+05 without buffers
  and ties routed (S32 on P18), against the planned 38,000 and the limit
  of 57,000.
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
