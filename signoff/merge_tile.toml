# ----------------------------------------------------------------------------
# merge_tile.toml  Sign-off configuration of the merge tile
# ----------------------------------------------------------------------------
include = "signoff/merge_tile.limits.toml"
design  = "designs/merge_tile.json"
patience = 4

[files]
synth = "build/merge_tile/1_synth.v"
odb   = "build/merge_tile/6_final.odb"
gds   = "build/merge_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/merge_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/merge_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every tile port meets a register beside the tile in the spine or a group
# bus, so each side keeps 600 ps of the period. Answers come after a crossing
# of the spine and leave the tile 300 ps.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3.0

[[timing.port]]
name      = "rsp_*"
input_ns  = [0.0, 0.7]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis"
