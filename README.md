# Melun-SpGEMM slice

Melun-SpGEMM is the row-merge sparse matrix multiply slice of the graph-analytics
accelerator: sixteen merge tiles (`merge_tile`) that scale B rows by A values
and merge them by Gustavson's method in an eight-way FP32 merge tree, and a top
(`spgemm_slice`) with the dispatcher, a 16-bank B-row cache (32 SRAMs), four
partial-output buffers (4 SRAMs), the bank crossbar, the output collector and
APB registers. It is implemented on ASAP7 for 1.0 GHz. The tile is hardened as
a block of its own and placed sixteen times in the top.

![Routed merge tile (run T4e)](runs/pictures/merge_tile_routed.png)

The slice is **not signed off**. The merge tile is: its whole sign-off run S6
on the routed tile with its ECO (run T4e) ended `SIGNOFF PASS merge_tile`.
The top's run P3 is the first pass of the top through every stage to GDS:
global route without overflow, a detailed route that leaves 18,743 router
markers after two iterations, and timing far from closed (setup -874 ps,
hold -172 ps on its own extraction, -993 ps of setup in flat timing with the
tiles). It was judged by `signoff run --only` runs: the RTL-level checks and
equivalence, placement, grid, macros, crossings and antenna pass, size,
structure and LVS are open, and the DRC, routing, IR and timing checks had
not ended when the session closed (`runs/top_p3.rst`, section 6).

![Routed slice top (run P3)](runs/pictures/spgemm_slice_routed.png) The open items are listed below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification with the figure measured and
the run that gave it. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, tile, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | routed, sign-off extraction: setup +27.3 ps, hold +9.7 ps (FF), both modes | T4e, S6 |
| Core clock, top | 1.0 GHz | routed: setup -874 ps (SS, flow extraction), -993 ps flat with the tiles; no repair after global route | P3 |
| Hold at the fast corner | met | tile +9.7 ps; top -172 ps | S6, P3 |
| Sustained throughput, workload, warm cache | >= 8 B elements a cycle | 2.912 | B6 (`signoff run --only bench`) |
| Cache hit latency, every tile-bank pair | <= 8 cycles | 5 cycles, all 256 pairs | `make hit-latency` |
| Skew across the hierarchy | <= 100 ps | flat at SS: setup skew 394.2 ps, hold skew 355.3 ps; tile-port pairs (30 ps) not measured | P3 (`make top-flat-timing`) |
| SLVT share | <= 25% of cells | tile 1.0% routed | T4 (`tests/checks`) |
| Tile utilization, routed | 58% | 56.8% | T4, S3 |
| Channels between tiles | <= 12 um | 10.3 um | P3 floorplan |
| Outline | about 3:1 | 1,196.6 x 360.7 um (3.3:1) | P3 |
| Static IR drop | 1% tile, 2% top | tile 0.24%; top not run | S6 |
| Power, workload, TT | -- | tile 11.06 mW | S6 |
| Planned size, tile | 44,000 cells | 49,506 at synthesis | T4 |
| Planned size, top | 38,000 cells | 102,386 at synthesis, 130,417 after hold repair | P3 |
| Layers | tile M1-M6, top M1-M7, power M8-M9 | tile routed on M2-M6 | T4 |
| Line and branch coverage | 90% | passes at both levels | S3; top `--only coverage` |
| Full scan, four chains a tile | every chain shifts | tile: 4 chains of 2,247 to 2,248 flops, 0 mismatches; top: 9 chains (0-3 through all 16 tile netlists) on the final netlists of P3 and T4e, 0 mismatches | T3 (`tests/scan`), P3 (`tests/scan_top`) |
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

- Throughput: 2.912 against 8 B elements a cycle (runs B1 to B6). Regions and
  column-window re-runs bound it.
- Top timing: after global route of P3 the worst paths run from `c_ready` into
  the output collector, from the output ports of the tiles at the row ends,
  and along the request broadcast into the bank arbiters (edge 2). The plan
  answers edge 2 with a wire stage on every tile-bank path. That stage is
  built and tested outside the main line (hit latency 6 cycles, workload
  2.819), but it needs the tile's round-trip constant changed from 4 to 5 and
  so a new tile, and is not in this RTL.
- Top clock tree: the tree builder puts the 218 clock gates on the macro tree
  with the tiles, about 200 ps ahead of the free registers, which leaves
  10,710 hold endpoints after the tree; hold repair capped at 10% left
  -174 ps (`runs/top_p3.rst`).
- Top size: 102,386 cells at synthesis against the planned 38,000; the cache
  system alone maps to about 43,000.
- Top structure: the APB slave starts a transfer on `psel` and never reads
  `apb_penable`, which sign-off's structure check reports as an unread input.
- Top sign-off: no whole run; DRC, routing, IR, slack, clocks, electrical and
  corners were not finished on P3, and gate simulation and power of the whole
  top were not run. The flat timing script still stops at the tile-port
  pairs (it calls `all_fanin`, which sta lacks), and its fast corner was not
  run to the end.
- Top layout: P3's detailed route was stopped after two iterations with
  18,743 router markers, so its GDS is not clean; the spine centre carries
  the densest routing.
- Tile mutants: 26 of 30 caught (S6). Survivors 4, 17 and 27 cannot change an
  output; survivor 1 (`begin_passes`) has no test that reaches it
  (`runs/tile_t3.rst`, section 6).
- The bench takes about 150 s against the 40 s aimed at; the 65,535-element B
  row of the `random` run takes most of it.
- Round robin in a bank can keep one tile waiting while another repeats
  (protocol model finding); no bound is given.

RTL freeze has not been declared: the wire stage above, which the top's
placement calls for, and the `apb_penable` finding are still to come.
