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
# Bench
# ----------------------------------------------------------------------------
# The tile is tested in the slice's bench, whose top holds these SRAMs.
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["par_rd_data[48]", "par_rd_data[49]", "par_rd_data[5*]", "par_rd_data[6*]"]
reason = "bits 63:48 of a partial entry hold the output row, which the tile already knows; it reads the column and value"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode bypasses the reset synchronizers, which sit at the top; the tile has none"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis"
