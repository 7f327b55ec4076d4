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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis"
