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
(`runs/tile_t5.rst`). The top's run P5, the committed flow on the current
RTL and the T5 views, reached global route without overflow, with setup at
-438 ps and hold at -241 ps against the flow's constraints
(`runs/top_p5.rst`, after run P4 in `runs/top_p4.rst`); it was not
detail-routed. The last top with a GDS is run P3, on the RTL before the
column register, whose detailed route was stopped with 18,743 router markers
(`runs/top_p3.rst`).

![Placed slice top (run P5)](runs/pictures/spgemm_slice_p5_placed.png)

RTL freeze is declared at commit `cab77f7` (the tile as signed off in S7
and the top as routed globally in P5). Every later change to `rtl/` needs a
reason from a report, a review or a failing test, written in its commit.
The open items are listed below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification with the figure measured and
the run that gave it. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, tile, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | routed, sign-off extraction: setup +21.9 ps, hold +9.5 ps (FF), both modes | T5, S7 |
| Core clock, top | 1.0 GHz | global route, flow estimate: setup -438 ps (SS); routed P3: -874 ps, -993 ps flat with the tiles | P5, P3 |
| Hold at the fast corner | met | tile +9.5 ps; top -219 ps at global route (-241 ps at SS) | S7, P5 |
| Sustained throughput, workload, warm cache | >= 8 B elements a cycle | 2.819 | S7 bench (2.912 before the column register, B6) |
| Cache hit latency, every tile-bank pair | <= 8 cycles | 6 cycles, all 256 pairs | `make hit-latency` |
| Skew across the hierarchy | <= 100 ps; 30 ps at tile ports | flat, P3: setup skew 394.2 ps (SS), 287.7 ps (FF); hold skew 355.3 and 280.8 ps; 15,946 of 33,520 tile-port pairs over 30 ps (SS), worst 156.1 ps. P4 and P5 have no final netlist | P3 (`make top-flat-timing`) |
| SLVT share | <= 25% of cells | tile 1.1% routed; top 5.8% at global route | T5, P5 |
| Tile utilization, routed | 58% | 56.6% | S7 |
| Channels between tiles | <= 12 um | 10.3 um | P5 floorplan |
| Outline | about 3:1 | 1,196.6 x 360.7 um (3.3:1) | P5 |
| Static IR drop | 1% tile, 2% top | tile 0.25%; top not run | S7 |
| Power, workload, TT | -- | tile 11.12 mW | S7 |
| Planned size, tile | 44,000 cells | 49,632 at synthesis | T5 |
| Planned size, top | 38,000 cells | 112,445 at synthesis, 145,953 after hold repair | P5 |
| Layers | tile M1-M6, top M1-M7, power M8-M9 | tile routed on M2-M6; top globally routed on M2-M7 | T5, P5 |
| Line and branch coverage | 90% | tile 97.2% and 94.7%; top 99.5% and 98.7% | S7; top `--only coverage` |
| Mutants | 85%, control 70% | tile 26 of 30 in S7, 27 of 30 with the bench case added after it; control 18 of 20; top 29 of 30, control 18 of 20 | S7, tile and top `--only mutants` |
| Full scan, four chains a tile | every chain shifts | tile: 4 chains, 0 mismatches; top: 9 chains on the final netlists of P3 and T4e, 0 mismatches; not run on P4 or P5 | T3 (`tests/scan`), P3 (`tests/scan_top`) |
| No control output unknown after reset | none | none (Icarus, four-state) | `make fourstate` |

## Running it

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`rumur` (Debian package) runs the protocol models.

| Command | What it does |
|---|---|
| `make test` | model tests, all twelve testbench runs in Verilator, four-state reset check (the test command; CI runs it) |
| `make hit-latency` | cache-hit latency over all 256 tile-bank pairs |
| `make model` | Murphi models of the bank protocol (about 12 minutes; outside CI) |
| `make cases` | regenerates the testbench vectors in `tests/cases/` from the reference model |
| `make tile-gpl`, `tile-place`, `tile-route`, `tile-final`, `tile-views` | tile flow stages into `build/merge_tile/` |
| `make tile-check` | floorplan and scan check of the placed tile |
| `make top-synth`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | top flow stages into `build/spgemm_slice/` |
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
- Top placement: the placer gathers the all-to-all cache system (column
  registers, spine slices, bank logic) in the middle of the spine, so the far
  tiles reach it over up to 500 um and spine columns 2 to 4 carry most of the
  routing. A placement with fences for the cache flip-flops is recorded in
  `runs/top_p4.rst`, section 5.
- Top clock tree: the register tree sits about 860 ps deep, so 5% derate
  alone costs about 85 ps on paths that part near the root; a few branches
  run 100 to 170 ps late, and the partial SRAMs hang on the nearest leaf,
  late or not. Hold repair at its 10% cap left -217.5 ps after the tree in
  P5.
- Top timing at global route of P5: the column registers through the bank
  arbitration to the bank SRAMs' addresses (-438 ps), where the bank logic
  sits in the middle of the spine and the SRAMs along it. Until P5 the top's
  synthesis merged the RTL's reset copies into one register each
  (`runs/top_p4.rst`, section 5); keeping them apart took placement TNS from
  -68,511 to -15,092 ps.
- Top size: 112,445 cells at synthesis against the planned 38,000.
- Top sign-off: no whole run. DRC, LVS and the timing checks of a final
  layout wait for a routed top on the current RTL; P3's `--only` run of
  IR, corners, parasitics and electrical was stopped to free memory for the
  tile's detailed route. Gate simulation and power of the whole top have
  not been run.
- Tile mutants: S7 leaves survivors 1, 4, 17 and 27 of the whole draw and
  97 and 102 of the control draw. A bench case added after S7 catches
  survivor 1 (tile `--only mutants`: 27 of 30). Survivors 4, 17 and 27
  cannot change an output (`runs/tile_t3.rst`, section 6). Small k-induction
  proofs run outside the repository showed that 97 and 102 cannot change an
  output either; the proofs are not part of the repository.
- The bench takes about 150 s against the 40 s aimed at; the 65,535-element B
  row of the `random` run takes most of it.
- Round robin in a bank can keep one tile waiting while another repeats
  (protocol model finding); no bound is given.
