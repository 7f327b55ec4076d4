# Melun-SpGEMM slice

Melun-SpGEMM is the row-merge sparse matrix multiply slice of the graph-analytics
accelerator: sixteen merge tiles (`merge_tile`) that scale B rows by A values
and merge them by Gustavson's method in an eight-way FP32 merge tree, and a top
(`spgemm_slice`) with the dispatcher, a 16-bank B-row cache (32 SRAMs), four
partial-output buffers (4 SRAMs), the bank crossbar, the output collector and
APB registers. It is implemented on ASAP7 for 1.0 GHz. The tile is hardened as
a block of its own and placed sixteen times in the top.

![Routed merge tile (run T2)](runs/pictures/merge_tile_routed.png)

The design is **not signed off**. The tile has been routed to GDS with its
hand-off views; the top has been placed and globally routed with timing far
from closed; no whole `signoff run` has passed at either level. The open items are listed below and
in `signoff/pending`.

## Targets and results

The table gives each target of the specification with the figure measured and
the run that gave it. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, tile, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | routed, sign-off extraction: setup +17.8 ps, hold +5.6 ps (FF), both modes; `signoff` slack, clocks, electrical, sdc and constrained pass | T2, S1 |
| Core clock, top | 1.0 GHz | setup -2,116 ps after global route | P1 |
| Hold at the fast corner | met | tile +5.6 ps; top -93 ps after global route | S1, P1 |
| Sustained throughput, workload, warm cache | >= 8 B elements a cycle | 2.912 | B6 (`signoff run --only bench`) |
| Cache hit latency, every tile-bank pair | <= 8 cycles | 5 cycles, all 256 pairs | `make hit-latency` |
| Skew across the hierarchy | <= 100 ps | not measured (no routed top) | -- |
| SLVT share | <= 25% of cells | tile 0.9% routed | T2 (`tests/checks`) |
| Tile utilization, routed | 58% | 55.7% (own check allows 3 points) | T2 (`tests/checks`) |
| Channels between tiles | <= 12 um | 10.2 um | P1 |
| Outline | about 3:1 | 1,209.6 x 365.0 um (3.3:1) | P1 |
| Static IR drop | 1% tile, 2% top | not run | -- |
| Planned size, tile | 44,000 cells | 49,506 at synthesis | T2 |
| Planned size, top | 38,000 cells | 103,025 at synthesis | P1 |
| Layers | tile M1-M6, top M1-M7, power M8-M9 | tile routed on M1-M6 | T2 |
| Full scan, four chains a tile | every chain shifts | 4 chains of 2,247 to 2,248 flops shift a pattern through, 0 mismatches | T2 (`tests/scan`) |
| No control output unknown after reset | none | none (Icarus, four-state) | `make fourstate` |

The tile's sign-off run S1 (`signoff run signoff/merge_tile.toml`, drc left
out) on run T2 passed lock, design, size, equivalence, RTL comparison,
crossings, placement, grid, routing (0 markers), LVS, corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions. Bench, coverage,
mutants, gatesim, power and IR did not build at the tile level for want of the
SRAM entries in the tile's configuration, which now has them; structure found
`scan_out` driven by both the last flop and the RTL's tie, which the stitch
now removes. Neither fix has been run through a new layout yet.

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
| `make top-synth`, `top-place` | top flow stages into `build/spgemm_slice/` |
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
- Top timing: the spine paths and the APB read-back miss by up to 1.5 ns after
  global route, and the A and C routes overflow M7 over the centre tiles.
- Top size: 103,025 cells at synthesis against the planned 38,000; the cache
  system alone maps to about 43,000.
- Not run yet: the top's clock tree, detailed route and GDS, flat timing and
  skew across the hierarchy, IR drop, the whole sign-off of either level.
- The bench takes about 150 s against the 40 s aimed at; the 65,535-element B
  row of the `random` run takes most of it.
- Round robin in a bank can keep one tile waiting while another repeats
  (protocol model finding); no bound is given.

RTL freeze has not been declared.
