# ----------------------------------------------------------------------------
# spgemm_slice.toml  Sign-off configuration of the slice top level
# ----------------------------------------------------------------------------
include = "signoff/spgemm_slice.limits.toml"
design  = "design.json"
patience = 8

[files]
synth = "build/spgemm_slice/1_synth.v"
odb   = "build/spgemm_slice/6_final.odb"
gds   = "build/spgemm_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/top/spgemm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/top/spgemm_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# The neighbouring blocks drive through a four-times buffer and load each
# output with 4 fF; the budgets of the links are the locked ones.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan data is shifted at 100 MHz; in functional mode it keeps the A and C
# budget of the south edge.
[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.4]

# Scan shift keeps the functional budgets of each link.
[[timing.port]]
name      = "a_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "c_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "fill_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "merge_tile"
lef  = "build/merge_tile/merge_tile.lef"
gds  = "build/merge_tile/6_final.gds"
lib  = { slow = "build/merge_tile/merge_tile_slow.lib", typical = "build/merge_tile/merge_tile_typical.lib", fast = "build/merge_tile/merge_tile_fast.lib" }
model = ["rtl/merge_tile.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops of the top are swapped and stitched after synthesis"
