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
# The SRAMs' timing views are the kit's, read from copies without the kit's
# placeholder power tables (flow/top/sram_views.py, made by make
# top-sram-views); [power] gives each SRAM the specification's estimate.
[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/sram_views/fakeram7_256x32.lib", typical = "build/sram_views/fakeram7_256x32.lib", fast = "build/sram_views/fakeram7_256x32.lib" }

[[macro]]
name = "fakeram7_64x21"
lib = { slow = "build/sram_views/fakeram7_64x21.lib", typical = "build/sram_views/fakeram7_64x21.lib", fast = "build/sram_views/fakeram7_64x21.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/sram_views/fakeram_256x64.lib", typical = "build/sram_views/fakeram_256x64.lib", fast = "build/sram_views/fakeram_256x64.lib" }

[[macro]]
name = "merge_tile"
lef  = "build/merge_tile/merge_tile.lef"
gds  = "build/merge_tile/6_final.gds"
lib  = { slow = "build/merge_tile/merge_tile_slow.lib", typical = "build/merge_tile/merge_tile_typical.lib", fast = "build/merge_tile/merge_tile_fast.lib" }
model = ["rtl/merge_tile.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The APB block and the core exchange one command and one answer at a time by
# a toggle handshake. Each toggle enters a two-flop synchronizer, and the
# command and answer registers hold still until the other side has seen it.
[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the APB slave starts a transfer in the setup phase on apb_psel and registers its answer, so every transfer has a wait state and apb_pready is never high in a setup phase; apb_penable adds nothing that the slave needs (Interface, APB)"

[[crossing]]
scheme = "synchroniser"
from   = ["ack_toggle_reg", "req_toggle_reg"]
reason = "APB handshake toggles, one change per transfer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta_n_reg", "u_core_reset_in_apb.meta_n_reg"]
reason = "core reset pin, which may change at any time; a two-flop synchronizer in each domain takes both edges"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.meta_n_reg", "u_apb_reset_in_core.meta_n_reg"]
reason = "APB reset pin, which may change at any time; a two-flop synchronizer in each domain takes both edges"

[[crossing]]
scheme = "qualified"
from   = ["req_write_reg", "req_index[*]_reg", "req_wdata[*]_reg"]
to     = ["u_regs.command_write_reg", "u_regs.command_index[*]_reg", "u_regs.command_data[*]_reg"]
reason = "command held by the APB side until the core has taken it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["rsp_error_reg", "rsp_rdata[*]_reg"]
to     = ["apb_prdata[*]_reg", "apb_pslverr_reg"]
reason = "answer held by the core until the APB side has taken it on the synchronized acknowledge toggle"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops of the top are swapped and stitched after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The slice is fed from bumps on its M9 straps, each rail every 50 um along
# each strap (integration notes, section 4).
[power]
# SRAM power at 1 GHz as the specification estimates it for the static drop
# (integration notes, section 4); their views carry no power of their own.
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram7_64x21 = 0.5
macro_mw.fakeram_256x64 = 2.0
# Generated by flow/top/power_sources.py from the top's final database.
sources.VDD = [
  ["M9", 49.200, 19.000], ["M9", 49.200, 23.000], ["M9", 49.200, 27.000], ["M9", 49.200, 31.000],
  ["M9", 49.200, 69.000], ["M9", 49.200, 73.000], ["M9", 49.200, 77.000], ["M9", 49.200, 81.000],
  ["M9", 49.200, 119.000], ["M9", 49.200, 123.000], ["M9", 49.200, 127.000], ["M9", 49.200, 131.000],
  ["M9", 49.200, 169.000], ["M9", 49.200, 173.000], ["M9", 49.200, 177.000], ["M9", 49.200, 181.000],
  ["M9", 49.200, 219.000], ["M9", 49.200, 223.000], ["M9", 49.200, 227.000], ["M9", 49.200, 231.000],
  ["M9", 49.200, 269.000], ["M9", 49.200, 273.000], ["M9", 49.200, 277.000], ["M9", 49.200, 281.000],
  ["M9", 49.200, 319.000], ["M9", 49.200, 323.000], ["M9", 49.200, 327.000], ["M9", 49.200, 331.000],
  ["M9", 99.200, 19.000], ["M9", 99.200, 23.000], ["M9", 99.200, 27.000], ["M9", 99.200, 31.000],
  ["M9", 99.200, 69.000], ["M9", 99.200, 73.000], ["M9", 99.200, 77.000], ["M9", 99.200, 81.000],
  ["M9", 99.200, 119.000], ["M9", 99.200, 123.000], ["M9", 99.200, 127.000], ["M9", 99.200, 131.000],
  ["M9", 99.200, 169.000], ["M9", 99.200, 173.000], ["M9", 99.200, 177.000], ["M9", 99.200, 181.000],
  ["M9", 99.200, 219.000], ["M9", 99.200, 223.000], ["M9", 99.200, 227.000], ["M9", 99.200, 231.000],
  ["M9", 99.200, 269.000], ["M9", 99.200, 273.000], ["M9", 99.200, 277.000], ["M9", 99.200, 281.000],
  ["M9", 99.200, 319.000], ["M9", 99.200, 323.000], ["M9", 99.200, 327.000], ["M9", 99.200, 331.000],
  ["M9", 149.200, 19.000], ["M9", 149.200, 23.000], ["M9", 149.200, 27.000], ["M9", 149.200, 31.000],
  ["M9", 149.200, 69.000], ["M9", 149.200, 73.000], ["M9", 149.200, 77.000], ["M9", 149.200, 81.000],
  ["M9", 149.200, 119.000], ["M9", 149.200, 123.000], ["M9", 149.200, 127.000], ["M9", 149.200, 131.000],
  ["M9", 149.200, 169.000], ["M9", 149.200, 173.000], ["M9", 149.200, 177.000], ["M9", 149.200, 181.000],
  ["M9", 149.200, 219.000], ["M9", 149.200, 223.000], ["M9", 149.200, 227.000], ["M9", 149.200, 231.000],
  ["M9", 149.200, 269.000], ["M9", 149.200, 273.000], ["M9", 149.200, 277.000], ["M9", 149.200, 281.000],
  ["M9", 149.200, 319.000], ["M9", 149.200, 323.000], ["M9", 149.200, 327.000], ["M9", 149.200, 331.000],
  ["M9", 199.200, 19.000], ["M9", 199.200, 23.000], ["M9", 199.200, 27.000], ["M9", 199.200, 31.000],
  ["M9", 199.200, 69.000], ["M9", 199.200, 73.000], ["M9", 199.200, 77.000], ["M9", 199.200, 81.000],
  ["M9", 199.200, 119.000], ["M9", 199.200, 123.000], ["M9", 199.200, 127.000], ["M9", 199.200, 131.000],
  ["M9", 199.200, 169.000], ["M9", 199.200, 173.000], ["M9", 199.200, 177.000], ["M9", 199.200, 181.000],
  ["M9", 199.200, 219.000], ["M9", 199.200, 223.000], ["M9", 199.200, 227.000], ["M9", 199.200, 231.000],
  ["M9", 199.200, 269.000], ["M9", 199.200, 273.000], ["M9", 199.200, 277.000], ["M9", 199.200, 281.000],
  ["M9", 199.200, 319.000], ["M9", 199.200, 323.000], ["M9", 199.200, 327.000], ["M9", 199.200, 331.000],
  ["M9", 249.200, 19.000], ["M9", 249.200, 23.000], ["M9", 249.200, 27.000], ["M9", 249.200, 31.000],
  ["M9", 249.200, 69.000], ["M9", 249.200, 73.000], ["M9", 249.200, 77.000], ["M9", 249.200, 81.000],
  ["M9", 249.200, 119.000], ["M9", 249.200, 123.000], ["M9", 249.200, 127.000], ["M9", 249.200, 131.000],
  ["M9", 249.200, 169.000], ["M9", 249.200, 173.000], ["M9", 249.200, 177.000], ["M9", 249.200, 181.000],
  ["M9", 249.200, 219.000], ["M9", 249.200, 223.000], ["M9", 249.200, 227.000], ["M9", 249.200, 231.000],
  ["M9", 249.200, 269.000], ["M9", 249.200, 273.000], ["M9", 249.200, 277.000], ["M9", 249.200, 281.000],
  ["M9", 249.200, 319.000], ["M9", 249.200, 323.000], ["M9", 249.200, 327.000], ["M9", 249.200, 331.000],
  ["M9", 299.200, 19.000], ["M9", 299.200, 23.000], ["M9", 299.200, 27.000], ["M9", 299.200, 31.000],
  ["M9", 299.200, 69.000], ["M9", 299.200, 73.000], ["M9", 299.200, 77.000], ["M9", 299.200, 81.000],
  ["M9", 299.200, 119.000], ["M9", 299.200, 123.000], ["M9", 299.200, 127.000], ["M9", 299.200, 131.000],
  ["M9", 299.200, 169.000], ["M9", 299.200, 173.000], ["M9", 299.200, 177.000], ["M9", 299.200, 181.000],
  ["M9", 299.200, 219.000], ["M9", 299.200, 223.000], ["M9", 299.200, 227.000], ["M9", 299.200, 231.000],
  ["M9", 299.200, 269.000], ["M9", 299.200, 273.000], ["M9", 299.200, 277.000], ["M9", 299.200, 281.000],
  ["M9", 299.200, 319.000], ["M9", 299.200, 323.000], ["M9", 299.200, 327.000], ["M9", 299.200, 331.000],
  ["M9", 349.200, 19.000], ["M9", 349.200, 23.000], ["M9", 349.200, 27.000], ["M9", 349.200, 31.000],
  ["M9", 349.200, 69.000], ["M9", 349.200, 73.000], ["M9", 349.200, 77.000], ["M9", 349.200, 81.000],
  ["M9", 349.200, 119.000], ["M9", 349.200, 123.000], ["M9", 349.200, 127.000], ["M9", 349.200, 131.000],
  ["M9", 349.200, 169.000], ["M9", 349.200, 173.000], ["M9", 349.200, 177.000], ["M9", 349.200, 181.000],
  ["M9", 349.200, 219.000], ["M9", 349.200, 223.000], ["M9", 349.200, 227.000], ["M9", 349.200, 231.000],
  ["M9", 349.200, 269.000], ["M9", 349.200, 273.000], ["M9", 349.200, 277.000], ["M9", 349.200, 281.000],
  ["M9", 349.200, 319.000], ["M9", 349.200, 323.000], ["M9", 349.200, 327.000], ["M9", 349.200, 331.000],
  ["M9", 399.200, 19.000], ["M9", 399.200, 23.000], ["M9", 399.200, 27.000], ["M9", 399.200, 31.000],
  ["M9", 399.200, 69.000], ["M9", 399.200, 73.000], ["M9", 399.200, 77.000], ["M9", 399.200, 81.000],
  ["M9", 399.200, 119.000], ["M9", 399.200, 123.000], ["M9", 399.200, 127.000], ["M9", 399.200, 131.000],
  ["M9", 399.200, 169.000], ["M9", 399.200, 173.000], ["M9", 399.200, 177.000], ["M9", 399.200, 181.000],
  ["M9", 399.200, 219.000], ["M9", 399.200, 223.000], ["M9", 399.200, 227.000], ["M9", 399.200, 231.000],
  ["M9", 399.200, 269.000], ["M9", 399.200, 273.000], ["M9", 399.200, 277.000], ["M9", 399.200, 281.000],
  ["M9", 399.200, 319.000], ["M9", 399.200, 323.000], ["M9", 399.200, 327.000], ["M9", 399.200, 331.000],
  ["M9", 449.200, 19.000], ["M9", 449.200, 23.000], ["M9", 449.200, 27.000], ["M9", 449.200, 31.000],
  ["M9", 449.200, 69.000], ["M9", 449.200, 73.000], ["M9", 449.200, 77.000], ["M9", 449.200, 81.000],
  ["M9", 449.200, 119.000], ["M9", 449.200, 123.000], ["M9", 449.200, 127.000], ["M9", 449.200, 131.000],
  ["M9", 449.200, 169.000], ["M9", 449.200, 173.000], ["M9", 449.200, 177.000], ["M9", 449.200, 181.000],
  ["M9", 449.200, 219.000], ["M9", 449.200, 223.000], ["M9", 449.200, 227.000], ["M9", 449.200, 231.000],
  ["M9", 449.200, 269.000], ["M9", 449.200, 273.000], ["M9", 449.200, 277.000], ["M9", 449.200, 281.000],
  ["M9", 449.200, 319.000], ["M9", 449.200, 323.000], ["M9", 449.200, 327.000], ["M9", 449.200, 331.000],
  ["M9", 499.200, 19.000], ["M9", 499.200, 23.000], ["M9", 499.200, 27.000], ["M9", 499.200, 31.000],
  ["M9", 499.200, 69.000], ["M9", 499.200, 73.000], ["M9", 499.200, 77.000], ["M9", 499.200, 81.000],
  ["M9", 499.200, 119.000], ["M9", 499.200, 123.000], ["M9", 499.200, 127.000], ["M9", 499.200, 131.000],
  ["M9", 499.200, 169.000], ["M9", 499.200, 173.000], ["M9", 499.200, 177.000], ["M9", 499.200, 181.000],
  ["M9", 499.200, 219.000], ["M9", 499.200, 223.000], ["M9", 499.200, 227.000], ["M9", 499.200, 231.000],
  ["M9", 499.200, 269.000], ["M9", 499.200, 273.000], ["M9", 499.200, 277.000], ["M9", 499.200, 281.000],
  ["M9", 499.200, 319.000], ["M9", 499.200, 323.000], ["M9", 499.200, 327.000], ["M9", 499.200, 331.000],
  ["M9", 549.200, 19.000], ["M9", 549.200, 23.000], ["M9", 549.200, 27.000], ["M9", 549.200, 31.000],
  ["M9", 549.200, 69.000], ["M9", 549.200, 73.000], ["M9", 549.200, 77.000], ["M9", 549.200, 81.000],
  ["M9", 549.200, 119.000], ["M9", 549.200, 123.000], ["M9", 549.200, 127.000], ["M9", 549.200, 131.000],
  ["M9", 549.200, 169.000], ["M9", 549.200, 173.000], ["M9", 549.200, 177.000], ["M9", 549.200, 181.000],
  ["M9", 549.200, 219.000], ["M9", 549.200, 223.000], ["M9", 549.200, 227.000], ["M9", 549.200, 231.000],
  ["M9", 549.200, 269.000], ["M9", 549.200, 273.000], ["M9", 549.200, 277.000], ["M9", 549.200, 281.000],
  ["M9", 549.200, 319.000], ["M9", 549.200, 323.000], ["M9", 549.200, 327.000], ["M9", 549.200, 331.000],
  ["M9", 599.200, 19.000], ["M9", 599.200, 23.000], ["M9", 599.200, 27.000], ["M9", 599.200, 31.000],
  ["M9", 599.200, 69.000], ["M9", 599.200, 73.000], ["M9", 599.200, 77.000], ["M9", 599.200, 81.000],
  ["M9", 599.200, 119.000], ["M9", 599.200, 123.000], ["M9", 599.200, 127.000], ["M9", 599.200, 131.000],
  ["M9", 599.200, 169.000], ["M9", 599.200, 173.000], ["M9", 599.200, 177.000], ["M9", 599.200, 181.000],
  ["M9", 599.200, 219.000], ["M9", 599.200, 223.000], ["M9", 599.200, 227.000], ["M9", 599.200, 231.000],
  ["M9", 599.200, 269.000], ["M9", 599.200, 273.000], ["M9", 599.200, 277.000], ["M9", 599.200, 281.000],
  ["M9", 599.200, 319.000], ["M9", 599.200, 323.000], ["M9", 599.200, 327.000], ["M9", 599.200, 331.000],
  ["M9", 649.200, 19.000], ["M9", 649.200, 23.000], ["M9", 649.200, 27.000], ["M9", 649.200, 31.000],
  ["M9", 649.200, 69.000], ["M9", 649.200, 73.000], ["M9", 649.200, 77.000], ["M9", 649.200, 81.000],
  ["M9", 649.200, 119.000], ["M9", 649.200, 123.000], ["M9", 649.200, 127.000], ["M9", 649.200, 131.000],
  ["M9", 649.200, 169.000], ["M9", 649.200, 173.000], ["M9", 649.200, 177.000], ["M9", 649.200, 181.000],
  ["M9", 649.200, 219.000], ["M9", 649.200, 223.000], ["M9", 649.200, 227.000], ["M9", 649.200, 231.000],
  ["M9", 649.200, 269.000], ["M9", 649.200, 273.000], ["M9", 649.200, 277.000], ["M9", 649.200, 281.000],
  ["M9", 649.200, 319.000], ["M9", 649.200, 323.000], ["M9", 649.200, 327.000], ["M9", 649.200, 331.000],
  ["M9", 699.200, 19.000], ["M9", 699.200, 23.000], ["M9", 699.200, 27.000], ["M9", 699.200, 31.000],
  ["M9", 699.200, 69.000], ["M9", 699.200, 73.000], ["M9", 699.200, 77.000], ["M9", 699.200, 81.000],
  ["M9", 699.200, 119.000], ["M9", 699.200, 123.000], ["M9", 699.200, 127.000], ["M9", 699.200, 131.000],
  ["M9", 699.200, 169.000], ["M9", 699.200, 173.000], ["M9", 699.200, 177.000], ["M9", 699.200, 181.000],
  ["M9", 699.200, 219.000], ["M9", 699.200, 223.000], ["M9", 699.200, 227.000], ["M9", 699.200, 231.000],
  ["M9", 699.200, 269.000], ["M9", 699.200, 273.000], ["M9", 699.200, 277.000], ["M9", 699.200, 281.000],
  ["M9", 699.200, 319.000], ["M9", 699.200, 323.000], ["M9", 699.200, 327.000], ["M9", 699.200, 331.000],
  ["M9", 749.200, 19.000], ["M9", 749.200, 23.000], ["M9", 749.200, 27.000], ["M9", 749.200, 31.000],
  ["M9", 749.200, 69.000], ["M9", 749.200, 73.000], ["M9", 749.200, 77.000], ["M9", 749.200, 81.000],
  ["M9", 749.200, 119.000], ["M9", 749.200, 123.000], ["M9", 749.200, 127.000], ["M9", 749.200, 131.000],
  ["M9", 749.200, 169.000], ["M9", 749.200, 173.000], ["M9", 749.200, 177.000], ["M9", 749.200, 181.000],
  ["M9", 749.200, 219.000], ["M9", 749.200, 223.000], ["M9", 749.200, 227.000], ["M9", 749.200, 231.000],
  ["M9", 749.200, 269.000], ["M9", 749.200, 273.000], ["M9", 749.200, 277.000], ["M9", 749.200, 281.000],
  ["M9", 749.200, 319.000], ["M9", 749.200, 323.000], ["M9", 749.200, 327.000], ["M9", 749.200, 331.000],
  ["M9", 799.200, 19.000], ["M9", 799.200, 23.000], ["M9", 799.200, 27.000], ["M9", 799.200, 31.000],
  ["M9", 799.200, 69.000], ["M9", 799.200, 73.000], ["M9", 799.200, 77.000], ["M9", 799.200, 81.000],
  ["M9", 799.200, 119.000], ["M9", 799.200, 123.000], ["M9", 799.200, 127.000], ["M9", 799.200, 131.000],
  ["M9", 799.200, 169.000], ["M9", 799.200, 173.000], ["M9", 799.200, 177.000], ["M9", 799.200, 181.000],
  ["M9", 799.200, 219.000], ["M9", 799.200, 223.000], ["M9", 799.200, 227.000], ["M9", 799.200, 231.000],
  ["M9", 799.200, 269.000], ["M9", 799.200, 273.000], ["M9", 799.200, 277.000], ["M9", 799.200, 281.000],
  ["M9", 799.200, 319.000], ["M9", 799.200, 323.000], ["M9", 799.200, 327.000], ["M9", 799.200, 331.000],
  ["M9", 849.200, 19.000], ["M9", 849.200, 23.000], ["M9", 849.200, 27.000], ["M9", 849.200, 31.000],
  ["M9", 849.200, 69.000], ["M9", 849.200, 73.000], ["M9", 849.200, 77.000], ["M9", 849.200, 81.000],
  ["M9", 849.200, 119.000], ["M9", 849.200, 123.000], ["M9", 849.200, 127.000], ["M9", 849.200, 131.000],
  ["M9", 849.200, 169.000], ["M9", 849.200, 173.000], ["M9", 849.200, 177.000], ["M9", 849.200, 181.000],
  ["M9", 849.200, 219.000], ["M9", 849.200, 223.000], ["M9", 849.200, 227.000], ["M9", 849.200, 231.000],
  ["M9", 849.200, 269.000], ["M9", 849.200, 273.000], ["M9", 849.200, 277.000], ["M9", 849.200, 281.000],
  ["M9", 849.200, 319.000], ["M9", 849.200, 323.000], ["M9", 849.200, 327.000], ["M9", 849.200, 331.000],
  ["M9", 899.200, 19.000], ["M9", 899.200, 23.000], ["M9", 899.200, 27.000], ["M9", 899.200, 31.000],
  ["M9", 899.200, 69.000], ["M9", 899.200, 73.000], ["M9", 899.200, 77.000], ["M9", 899.200, 81.000],
  ["M9", 899.200, 119.000], ["M9", 899.200, 123.000], ["M9", 899.200, 127.000], ["M9", 899.200, 131.000],
  ["M9", 899.200, 169.000], ["M9", 899.200, 173.000], ["M9", 899.200, 177.000], ["M9", 899.200, 181.000],
  ["M9", 899.200, 219.000], ["M9", 899.200, 223.000], ["M9", 899.200, 227.000], ["M9", 899.200, 231.000],
  ["M9", 899.200, 269.000], ["M9", 899.200, 273.000], ["M9", 899.200, 277.000], ["M9", 899.200, 281.000],
  ["M9", 899.200, 319.000], ["M9", 899.200, 323.000], ["M9", 899.200, 327.000], ["M9", 899.200, 331.000],
  ["M9", 949.200, 19.000], ["M9", 949.200, 23.000], ["M9", 949.200, 27.000], ["M9", 949.200, 31.000],
  ["M9", 949.200, 69.000], ["M9", 949.200, 73.000], ["M9", 949.200, 77.000], ["M9", 949.200, 81.000],
  ["M9", 949.200, 119.000], ["M9", 949.200, 123.000], ["M9", 949.200, 127.000], ["M9", 949.200, 131.000],
  ["M9", 949.200, 169.000], ["M9", 949.200, 173.000], ["M9", 949.200, 177.000], ["M9", 949.200, 181.000],
  ["M9", 949.200, 219.000], ["M9", 949.200, 223.000], ["M9", 949.200, 227.000], ["M9", 949.200, 231.000],
  ["M9", 949.200, 269.000], ["M9", 949.200, 273.000], ["M9", 949.200, 277.000], ["M9", 949.200, 281.000],
  ["M9", 949.200, 319.000], ["M9", 949.200, 323.000], ["M9", 949.200, 327.000], ["M9", 949.200, 331.000],
  ["M9", 999.200, 19.000], ["M9", 999.200, 23.000], ["M9", 999.200, 27.000], ["M9", 999.200, 31.000],
  ["M9", 999.200, 69.000], ["M9", 999.200, 73.000], ["M9", 999.200, 77.000], ["M9", 999.200, 81.000],
  ["M9", 999.200, 119.000], ["M9", 999.200, 123.000], ["M9", 999.200, 127.000], ["M9", 999.200, 131.000],
  ["M9", 999.200, 169.000], ["M9", 999.200, 173.000], ["M9", 999.200, 177.000], ["M9", 999.200, 181.000],
  ["M9", 999.200, 219.000], ["M9", 999.200, 223.000], ["M9", 999.200, 227.000], ["M9", 999.200, 231.000],
  ["M9", 999.200, 269.000], ["M9", 999.200, 273.000], ["M9", 999.200, 277.000], ["M9", 999.200, 281.000],
  ["M9", 999.200, 319.000], ["M9", 999.200, 323.000], ["M9", 999.200, 327.000], ["M9", 999.200, 331.000],
  ["M9", 1049.200, 19.000], ["M9", 1049.200, 23.000], ["M9", 1049.200, 27.000], ["M9", 1049.200, 31.000],
  ["M9", 1049.200, 69.000], ["M9", 1049.200, 73.000], ["M9", 1049.200, 77.000], ["M9", 1049.200, 81.000],
  ["M9", 1049.200, 119.000], ["M9", 1049.200, 123.000], ["M9", 1049.200, 127.000], ["M9", 1049.200, 131.000],
  ["M9", 1049.200, 169.000], ["M9", 1049.200, 173.000], ["M9", 1049.200, 177.000], ["M9", 1049.200, 181.000],
  ["M9", 1049.200, 219.000], ["M9", 1049.200, 223.000], ["M9", 1049.200, 227.000], ["M9", 1049.200, 231.000],
  ["M9", 1049.200, 269.000], ["M9", 1049.200, 273.000], ["M9", 1049.200, 277.000], ["M9", 1049.200, 281.000],
  ["M9", 1049.200, 319.000], ["M9", 1049.200, 323.000], ["M9", 1049.200, 327.000], ["M9", 1049.200, 331.000],
  ["M9", 1099.200, 19.000], ["M9", 1099.200, 23.000], ["M9", 1099.200, 27.000], ["M9", 1099.200, 31.000],
  ["M9", 1099.200, 69.000], ["M9", 1099.200, 73.000], ["M9", 1099.200, 77.000], ["M9", 1099.200, 81.000],
  ["M9", 1099.200, 119.000], ["M9", 1099.200, 123.000], ["M9", 1099.200, 127.000], ["M9", 1099.200, 131.000],
  ["M9", 1099.200, 169.000], ["M9", 1099.200, 173.000], ["M9", 1099.200, 177.000], ["M9", 1099.200, 181.000],
  ["M9", 1099.200, 219.000], ["M9", 1099.200, 223.000], ["M9", 1099.200, 227.000], ["M9", 1099.200, 231.000],
  ["M9", 1099.200, 269.000], ["M9", 1099.200, 273.000], ["M9", 1099.200, 277.000], ["M9", 1099.200, 281.000],
  ["M9", 1099.200, 319.000], ["M9", 1099.200, 323.000], ["M9", 1099.200, 327.000], ["M9", 1099.200, 331.000],
  ["M9", 1149.200, 19.000], ["M9", 1149.200, 23.000], ["M9", 1149.200, 27.000], ["M9", 1149.200, 31.000],
  ["M9", 1149.200, 69.000], ["M9", 1149.200, 73.000], ["M9", 1149.200, 77.000], ["M9", 1149.200, 81.000],
  ["M9", 1149.200, 119.000], ["M9", 1149.200, 123.000], ["M9", 1149.200, 127.000], ["M9", 1149.200, 131.000],
  ["M9", 1149.200, 169.000], ["M9", 1149.200, 173.000], ["M9", 1149.200, 177.000], ["M9", 1149.200, 181.000],
  ["M9", 1149.200, 219.000], ["M9", 1149.200, 223.000], ["M9", 1149.200, 227.000], ["M9", 1149.200, 231.000],
  ["M9", 1149.200, 269.000], ["M9", 1149.200, 273.000], ["M9", 1149.200, 277.000], ["M9", 1149.200, 281.000],
  ["M9", 1149.200, 319.000], ["M9", 1149.200, 323.000], ["M9", 1149.200, 327.000], ["M9", 1149.200, 331.000],
]
sources.VSS = [
  ["M9", 24.200, 19.000], ["M9", 24.200, 23.000], ["M9", 24.200, 27.000], ["M9", 24.200, 31.000],
  ["M9", 24.200, 69.000], ["M9", 24.200, 73.000], ["M9", 24.200, 77.000], ["M9", 24.200, 81.000],
  ["M9", 24.200, 119.000], ["M9", 24.200, 123.000], ["M9", 24.200, 127.000], ["M9", 24.200, 131.000],
  ["M9", 24.200, 169.000], ["M9", 24.200, 173.000], ["M9", 24.200, 177.000], ["M9", 24.200, 181.000],
  ["M9", 24.200, 219.000], ["M9", 24.200, 223.000], ["M9", 24.200, 227.000], ["M9", 24.200, 231.000],
  ["M9", 24.200, 269.000], ["M9", 24.200, 273.000], ["M9", 24.200, 277.000], ["M9", 24.200, 281.000],
  ["M9", 24.200, 319.000], ["M9", 24.200, 323.000], ["M9", 24.200, 327.000], ["M9", 24.200, 331.000],
  ["M9", 74.200, 19.000], ["M9", 74.200, 23.000], ["M9", 74.200, 27.000], ["M9", 74.200, 31.000],
  ["M9", 74.200, 69.000], ["M9", 74.200, 73.000], ["M9", 74.200, 77.000], ["M9", 74.200, 81.000],
  ["M9", 74.200, 119.000], ["M9", 74.200, 123.000], ["M9", 74.200, 127.000], ["M9", 74.200, 131.000],
  ["M9", 74.200, 169.000], ["M9", 74.200, 173.000], ["M9", 74.200, 177.000], ["M9", 74.200, 181.000],
  ["M9", 74.200, 219.000], ["M9", 74.200, 223.000], ["M9", 74.200, 227.000], ["M9", 74.200, 231.000],
  ["M9", 74.200, 269.000], ["M9", 74.200, 273.000], ["M9", 74.200, 277.000], ["M9", 74.200, 281.000],
  ["M9", 74.200, 319.000], ["M9", 74.200, 323.000], ["M9", 74.200, 327.000], ["M9", 74.200, 331.000],
  ["M9", 124.200, 19.000], ["M9", 124.200, 23.000], ["M9", 124.200, 27.000], ["M9", 124.200, 31.000],
  ["M9", 124.200, 69.000], ["M9", 124.200, 73.000], ["M9", 124.200, 77.000], ["M9", 124.200, 81.000],
  ["M9", 124.200, 119.000], ["M9", 124.200, 123.000], ["M9", 124.200, 127.000], ["M9", 124.200, 131.000],
  ["M9", 124.200, 169.000], ["M9", 124.200, 173.000], ["M9", 124.200, 177.000], ["M9", 124.200, 181.000],
  ["M9", 124.200, 219.000], ["M9", 124.200, 223.000], ["M9", 124.200, 227.000], ["M9", 124.200, 231.000],
  ["M9", 124.200, 269.000], ["M9", 124.200, 273.000], ["M9", 124.200, 277.000], ["M9", 124.200, 281.000],
  ["M9", 124.200, 319.000], ["M9", 124.200, 323.000], ["M9", 124.200, 327.000], ["M9", 124.200, 331.000],
  ["M9", 174.200, 19.000], ["M9", 174.200, 23.000], ["M9", 174.200, 27.000], ["M9", 174.200, 31.000],
  ["M9", 174.200, 69.000], ["M9", 174.200, 73.000], ["M9", 174.200, 77.000], ["M9", 174.200, 81.000],
  ["M9", 174.200, 119.000], ["M9", 174.200, 123.000], ["M9", 174.200, 127.000], ["M9", 174.200, 131.000],
  ["M9", 174.200, 169.000], ["M9", 174.200, 173.000], ["M9", 174.200, 177.000], ["M9", 174.200, 181.000],
  ["M9", 174.200, 219.000], ["M9", 174.200, 223.000], ["M9", 174.200, 227.000], ["M9", 174.200, 231.000],
  ["M9", 174.200, 269.000], ["M9", 174.200, 273.000], ["M9", 174.200, 277.000], ["M9", 174.200, 281.000],
  ["M9", 174.200, 319.000], ["M9", 174.200, 323.000], ["M9", 174.200, 327.000], ["M9", 174.200, 331.000],
  ["M9", 224.200, 19.000], ["M9", 224.200, 23.000], ["M9", 224.200, 27.000], ["M9", 224.200, 31.000],
  ["M9", 224.200, 69.000], ["M9", 224.200, 73.000], ["M9", 224.200, 77.000], ["M9", 224.200, 81.000],
  ["M9", 224.200, 119.000], ["M9", 224.200, 123.000], ["M9", 224.200, 127.000], ["M9", 224.200, 131.000],
  ["M9", 224.200, 169.000], ["M9", 224.200, 173.000], ["M9", 224.200, 177.000], ["M9", 224.200, 181.000],
  ["M9", 224.200, 219.000], ["M9", 224.200, 223.000], ["M9", 224.200, 227.000], ["M9", 224.200, 231.000],
  ["M9", 224.200, 269.000], ["M9", 224.200, 273.000], ["M9", 224.200, 277.000], ["M9", 224.200, 281.000],
  ["M9", 224.200, 319.000], ["M9", 224.200, 323.000], ["M9", 224.200, 327.000], ["M9", 224.200, 331.000],
  ["M9", 274.200, 19.000], ["M9", 274.200, 23.000], ["M9", 274.200, 27.000], ["M9", 274.200, 31.000],
  ["M9", 274.200, 69.000], ["M9", 274.200, 73.000], ["M9", 274.200, 77.000], ["M9", 274.200, 81.000],
  ["M9", 274.200, 119.000], ["M9", 274.200, 123.000], ["M9", 274.200, 127.000], ["M9", 274.200, 131.000],
  ["M9", 274.200, 169.000], ["M9", 274.200, 173.000], ["M9", 274.200, 177.000], ["M9", 274.200, 181.000],
  ["M9", 274.200, 219.000], ["M9", 274.200, 223.000], ["M9", 274.200, 227.000], ["M9", 274.200, 231.000],
  ["M9", 274.200, 269.000], ["M9", 274.200, 273.000], ["M9", 274.200, 277.000], ["M9", 274.200, 281.000],
  ["M9", 274.200, 319.000], ["M9", 274.200, 323.000], ["M9", 274.200, 327.000], ["M9", 274.200, 331.000],
  ["M9", 324.200, 19.000], ["M9", 324.200, 23.000], ["M9", 324.200, 27.000], ["M9", 324.200, 31.000],
  ["M9", 324.200, 69.000], ["M9", 324.200, 73.000], ["M9", 324.200, 77.000], ["M9", 324.200, 81.000],
  ["M9", 324.200, 119.000], ["M9", 324.200, 123.000], ["M9", 324.200, 127.000], ["M9", 324.200, 131.000],
  ["M9", 324.200, 169.000], ["M9", 324.200, 173.000], ["M9", 324.200, 177.000], ["M9", 324.200, 181.000],
  ["M9", 324.200, 219.000], ["M9", 324.200, 223.000], ["M9", 324.200, 227.000], ["M9", 324.200, 231.000],
  ["M9", 324.200, 269.000], ["M9", 324.200, 273.000], ["M9", 324.200, 277.000], ["M9", 324.200, 281.000],
  ["M9", 324.200, 319.000], ["M9", 324.200, 323.000], ["M9", 324.200, 327.000], ["M9", 324.200, 331.000],
  ["M9", 374.200, 19.000], ["M9", 374.200, 23.000], ["M9", 374.200, 27.000], ["M9", 374.200, 31.000],
  ["M9", 374.200, 69.000], ["M9", 374.200, 73.000], ["M9", 374.200, 77.000], ["M9", 374.200, 81.000],
  ["M9", 374.200, 119.000], ["M9", 374.200, 123.000], ["M9", 374.200, 127.000], ["M9", 374.200, 131.000],
  ["M9", 374.200, 169.000], ["M9", 374.200, 173.000], ["M9", 374.200, 177.000], ["M9", 374.200, 181.000],
  ["M9", 374.200, 219.000], ["M9", 374.200, 223.000], ["M9", 374.200, 227.000], ["M9", 374.200, 231.000],
  ["M9", 374.200, 269.000], ["M9", 374.200, 273.000], ["M9", 374.200, 277.000], ["M9", 374.200, 281.000],
  ["M9", 374.200, 319.000], ["M9", 374.200, 323.000], ["M9", 374.200, 327.000], ["M9", 374.200, 331.000],
  ["M9", 424.200, 19.000], ["M9", 424.200, 23.000], ["M9", 424.200, 27.000], ["M9", 424.200, 31.000],
  ["M9", 424.200, 69.000], ["M9", 424.200, 73.000], ["M9", 424.200, 77.000], ["M9", 424.200, 81.000],
  ["M9", 424.200, 119.000], ["M9", 424.200, 123.000], ["M9", 424.200, 127.000], ["M9", 424.200, 131.000],
  ["M9", 424.200, 169.000], ["M9", 424.200, 173.000], ["M9", 424.200, 177.000], ["M9", 424.200, 181.000],
  ["M9", 424.200, 219.000], ["M9", 424.200, 223.000], ["M9", 424.200, 227.000], ["M9", 424.200, 231.000],
  ["M9", 424.200, 269.000], ["M9", 424.200, 273.000], ["M9", 424.200, 277.000], ["M9", 424.200, 281.000],
  ["M9", 424.200, 319.000], ["M9", 424.200, 323.000], ["M9", 424.200, 327.000], ["M9", 424.200, 331.000],
  ["M9", 474.200, 19.000], ["M9", 474.200, 23.000], ["M9", 474.200, 27.000], ["M9", 474.200, 31.000],
  ["M9", 474.200, 69.000], ["M9", 474.200, 73.000], ["M9", 474.200, 77.000], ["M9", 474.200, 81.000],
  ["M9", 474.200, 119.000], ["M9", 474.200, 123.000], ["M9", 474.200, 127.000], ["M9", 474.200, 131.000],
  ["M9", 474.200, 169.000], ["M9", 474.200, 173.000], ["M9", 474.200, 177.000], ["M9", 474.200, 181.000],
  ["M9", 474.200, 219.000], ["M9", 474.200, 223.000], ["M9", 474.200, 227.000], ["M9", 474.200, 231.000],
  ["M9", 474.200, 269.000], ["M9", 474.200, 273.000], ["M9", 474.200, 277.000], ["M9", 474.200, 281.000],
  ["M9", 474.200, 319.000], ["M9", 474.200, 323.000], ["M9", 474.200, 327.000], ["M9", 474.200, 331.000],
  ["M9", 524.200, 19.000], ["M9", 524.200, 23.000], ["M9", 524.200, 27.000], ["M9", 524.200, 31.000],
  ["M9", 524.200, 69.000], ["M9", 524.200, 73.000], ["M9", 524.200, 77.000], ["M9", 524.200, 81.000],
  ["M9", 524.200, 119.000], ["M9", 524.200, 123.000], ["M9", 524.200, 127.000], ["M9", 524.200, 131.000],
  ["M9", 524.200, 169.000], ["M9", 524.200, 173.000], ["M9", 524.200, 177.000], ["M9", 524.200, 181.000],
  ["M9", 524.200, 219.000], ["M9", 524.200, 223.000], ["M9", 524.200, 227.000], ["M9", 524.200, 231.000],
  ["M9", 524.200, 269.000], ["M9", 524.200, 273.000], ["M9", 524.200, 277.000], ["M9", 524.200, 281.000],
  ["M9", 524.200, 319.000], ["M9", 524.200, 323.000], ["M9", 524.200, 327.000], ["M9", 524.200, 331.000],
  ["M9", 574.200, 19.000], ["M9", 574.200, 23.000], ["M9", 574.200, 27.000], ["M9", 574.200, 31.000],
  ["M9", 574.200, 69.000], ["M9", 574.200, 73.000], ["M9", 574.200, 77.000], ["M9", 574.200, 81.000],
  ["M9", 574.200, 119.000], ["M9", 574.200, 123.000], ["M9", 574.200, 127.000], ["M9", 574.200, 131.000],
  ["M9", 574.200, 169.000], ["M9", 574.200, 173.000], ["M9", 574.200, 177.000], ["M9", 574.200, 181.000],
  ["M9", 574.200, 219.000], ["M9", 574.200, 223.000], ["M9", 574.200, 227.000], ["M9", 574.200, 231.000],
  ["M9", 574.200, 269.000], ["M9", 574.200, 273.000], ["M9", 574.200, 277.000], ["M9", 574.200, 281.000],
  ["M9", 574.200, 319.000], ["M9", 574.200, 323.000], ["M9", 574.200, 327.000], ["M9", 574.200, 331.000],
  ["M9", 624.200, 19.000], ["M9", 624.200, 23.000], ["M9", 624.200, 27.000], ["M9", 624.200, 31.000],
  ["M9", 624.200, 69.000], ["M9", 624.200, 73.000], ["M9", 624.200, 77.000], ["M9", 624.200, 81.000],
  ["M9", 624.200, 119.000], ["M9", 624.200, 123.000], ["M9", 624.200, 127.000], ["M9", 624.200, 131.000],
  ["M9", 624.200, 169.000], ["M9", 624.200, 173.000], ["M9", 624.200, 177.000], ["M9", 624.200, 181.000],
  ["M9", 624.200, 219.000], ["M9", 624.200, 223.000], ["M9", 624.200, 227.000], ["M9", 624.200, 231.000],
  ["M9", 624.200, 269.000], ["M9", 624.200, 273.000], ["M9", 624.200, 277.000], ["M9", 624.200, 281.000],
  ["M9", 624.200, 319.000], ["M9", 624.200, 323.000], ["M9", 624.200, 327.000], ["M9", 624.200, 331.000],
  ["M9", 674.200, 19.000], ["M9", 674.200, 23.000], ["M9", 674.200, 27.000], ["M9", 674.200, 31.000],
  ["M9", 674.200, 69.000], ["M9", 674.200, 73.000], ["M9", 674.200, 77.000], ["M9", 674.200, 81.000],
  ["M9", 674.200, 119.000], ["M9", 674.200, 123.000], ["M9", 674.200, 127.000], ["M9", 674.200, 131.000],
  ["M9", 674.200, 169.000], ["M9", 674.200, 173.000], ["M9", 674.200, 177.000], ["M9", 674.200, 181.000],
  ["M9", 674.200, 219.000], ["M9", 674.200, 223.000], ["M9", 674.200, 227.000], ["M9", 674.200, 231.000],
  ["M9", 674.200, 269.000], ["M9", 674.200, 273.000], ["M9", 674.200, 277.000], ["M9", 674.200, 281.000],
  ["M9", 674.200, 319.000], ["M9", 674.200, 323.000], ["M9", 674.200, 327.000], ["M9", 674.200, 331.000],
  ["M9", 724.200, 19.000], ["M9", 724.200, 23.000], ["M9", 724.200, 27.000], ["M9", 724.200, 31.000],
  ["M9", 724.200, 69.000], ["M9", 724.200, 73.000], ["M9", 724.200, 77.000], ["M9", 724.200, 81.000],
  ["M9", 724.200, 119.000], ["M9", 724.200, 123.000], ["M9", 724.200, 127.000], ["M9", 724.200, 131.000],
  ["M9", 724.200, 169.000], ["M9", 724.200, 173.000], ["M9", 724.200, 177.000], ["M9", 724.200, 181.000],
  ["M9", 724.200, 219.000], ["M9", 724.200, 223.000], ["M9", 724.200, 227.000], ["M9", 724.200, 231.000],
  ["M9", 724.200, 269.000], ["M9", 724.200, 273.000], ["M9", 724.200, 277.000], ["M9", 724.200, 281.000],
  ["M9", 724.200, 319.000], ["M9", 724.200, 323.000], ["M9", 724.200, 327.000], ["M9", 724.200, 331.000],
  ["M9", 774.200, 19.000], ["M9", 774.200, 23.000], ["M9", 774.200, 27.000], ["M9", 774.200, 31.000],
  ["M9", 774.200, 69.000], ["M9", 774.200, 73.000], ["M9", 774.200, 77.000], ["M9", 774.200, 81.000],
  ["M9", 774.200, 119.000], ["M9", 774.200, 123.000], ["M9", 774.200, 127.000], ["M9", 774.200, 131.000],
  ["M9", 774.200, 169.000], ["M9", 774.200, 173.000], ["M9", 774.200, 177.000], ["M9", 774.200, 181.000],
  ["M9", 774.200, 219.000], ["M9", 774.200, 223.000], ["M9", 774.200, 227.000], ["M9", 774.200, 231.000],
  ["M9", 774.200, 269.000], ["M9", 774.200, 273.000], ["M9", 774.200, 277.000], ["M9", 774.200, 281.000],
  ["M9", 774.200, 319.000], ["M9", 774.200, 323.000], ["M9", 774.200, 327.000], ["M9", 774.200, 331.000],
  ["M9", 824.200, 19.000], ["M9", 824.200, 23.000], ["M9", 824.200, 27.000], ["M9", 824.200, 31.000],
  ["M9", 824.200, 69.000], ["M9", 824.200, 73.000], ["M9", 824.200, 77.000], ["M9", 824.200, 81.000],
  ["M9", 824.200, 119.000], ["M9", 824.200, 123.000], ["M9", 824.200, 127.000], ["M9", 824.200, 131.000],
  ["M9", 824.200, 169.000], ["M9", 824.200, 173.000], ["M9", 824.200, 177.000], ["M9", 824.200, 181.000],
  ["M9", 824.200, 219.000], ["M9", 824.200, 223.000], ["M9", 824.200, 227.000], ["M9", 824.200, 231.000],
  ["M9", 824.200, 269.000], ["M9", 824.200, 273.000], ["M9", 824.200, 277.000], ["M9", 824.200, 281.000],
  ["M9", 824.200, 319.000], ["M9", 824.200, 323.000], ["M9", 824.200, 327.000], ["M9", 824.200, 331.000],
  ["M9", 874.200, 19.000], ["M9", 874.200, 23.000], ["M9", 874.200, 27.000], ["M9", 874.200, 31.000],
  ["M9", 874.200, 69.000], ["M9", 874.200, 73.000], ["M9", 874.200, 77.000], ["M9", 874.200, 81.000],
  ["M9", 874.200, 119.000], ["M9", 874.200, 123.000], ["M9", 874.200, 127.000], ["M9", 874.200, 131.000],
  ["M9", 874.200, 169.000], ["M9", 874.200, 173.000], ["M9", 874.200, 177.000], ["M9", 874.200, 181.000],
  ["M9", 874.200, 219.000], ["M9", 874.200, 223.000], ["M9", 874.200, 227.000], ["M9", 874.200, 231.000],
  ["M9", 874.200, 269.000], ["M9", 874.200, 273.000], ["M9", 874.200, 277.000], ["M9", 874.200, 281.000],
  ["M9", 874.200, 319.000], ["M9", 874.200, 323.000], ["M9", 874.200, 327.000], ["M9", 874.200, 331.000],
  ["M9", 924.200, 19.000], ["M9", 924.200, 23.000], ["M9", 924.200, 27.000], ["M9", 924.200, 31.000],
  ["M9", 924.200, 69.000], ["M9", 924.200, 73.000], ["M9", 924.200, 77.000], ["M9", 924.200, 81.000],
  ["M9", 924.200, 119.000], ["M9", 924.200, 123.000], ["M9", 924.200, 127.000], ["M9", 924.200, 131.000],
  ["M9", 924.200, 169.000], ["M9", 924.200, 173.000], ["M9", 924.200, 177.000], ["M9", 924.200, 181.000],
  ["M9", 924.200, 219.000], ["M9", 924.200, 223.000], ["M9", 924.200, 227.000], ["M9", 924.200, 231.000],
  ["M9", 924.200, 269.000], ["M9", 924.200, 273.000], ["M9", 924.200, 277.000], ["M9", 924.200, 281.000],
  ["M9", 924.200, 319.000], ["M9", 924.200, 323.000], ["M9", 924.200, 327.000], ["M9", 924.200, 331.000],
  ["M9", 974.200, 19.000], ["M9", 974.200, 23.000], ["M9", 974.200, 27.000], ["M9", 974.200, 31.000],
  ["M9", 974.200, 69.000], ["M9", 974.200, 73.000], ["M9", 974.200, 77.000], ["M9", 974.200, 81.000],
  ["M9", 974.200, 119.000], ["M9", 974.200, 123.000], ["M9", 974.200, 127.000], ["M9", 974.200, 131.000],
  ["M9", 974.200, 169.000], ["M9", 974.200, 173.000], ["M9", 974.200, 177.000], ["M9", 974.200, 181.000],
  ["M9", 974.200, 219.000], ["M9", 974.200, 223.000], ["M9", 974.200, 227.000], ["M9", 974.200, 231.000],
  ["M9", 974.200, 269.000], ["M9", 974.200, 273.000], ["M9", 974.200, 277.000], ["M9", 974.200, 281.000],
  ["M9", 974.200, 319.000], ["M9", 974.200, 323.000], ["M9", 974.200, 327.000], ["M9", 974.200, 331.000],
  ["M9", 1024.200, 19.000], ["M9", 1024.200, 23.000], ["M9", 1024.200, 27.000], ["M9", 1024.200, 31.000],
  ["M9", 1024.200, 69.000], ["M9", 1024.200, 73.000], ["M9", 1024.200, 77.000], ["M9", 1024.200, 81.000],
  ["M9", 1024.200, 119.000], ["M9", 1024.200, 123.000], ["M9", 1024.200, 127.000], ["M9", 1024.200, 131.000],
  ["M9", 1024.200, 169.000], ["M9", 1024.200, 173.000], ["M9", 1024.200, 177.000], ["M9", 1024.200, 181.000],
  ["M9", 1024.200, 219.000], ["M9", 1024.200, 223.000], ["M9", 1024.200, 227.000], ["M9", 1024.200, 231.000],
  ["M9", 1024.200, 269.000], ["M9", 1024.200, 273.000], ["M9", 1024.200, 277.000], ["M9", 1024.200, 281.000],
  ["M9", 1024.200, 319.000], ["M9", 1024.200, 323.000], ["M9", 1024.200, 327.000], ["M9", 1024.200, 331.000],
  ["M9", 1074.200, 19.000], ["M9", 1074.200, 23.000], ["M9", 1074.200, 27.000], ["M9", 1074.200, 31.000],
  ["M9", 1074.200, 69.000], ["M9", 1074.200, 73.000], ["M9", 1074.200, 77.000], ["M9", 1074.200, 81.000],
  ["M9", 1074.200, 119.000], ["M9", 1074.200, 123.000], ["M9", 1074.200, 127.000], ["M9", 1074.200, 131.000],
  ["M9", 1074.200, 169.000], ["M9", 1074.200, 173.000], ["M9", 1074.200, 177.000], ["M9", 1074.200, 181.000],
  ["M9", 1074.200, 219.000], ["M9", 1074.200, 223.000], ["M9", 1074.200, 227.000], ["M9", 1074.200, 231.000],
  ["M9", 1074.200, 269.000], ["M9", 1074.200, 273.000], ["M9", 1074.200, 277.000], ["M9", 1074.200, 281.000],
  ["M9", 1074.200, 319.000], ["M9", 1074.200, 323.000], ["M9", 1074.200, 327.000], ["M9", 1074.200, 331.000],
  ["M9", 1124.200, 19.000], ["M9", 1124.200, 23.000], ["M9", 1124.200, 27.000], ["M9", 1124.200, 31.000],
  ["M9", 1124.200, 69.000], ["M9", 1124.200, 73.000], ["M9", 1124.200, 77.000], ["M9", 1124.200, 81.000],
  ["M9", 1124.200, 119.000], ["M9", 1124.200, 123.000], ["M9", 1124.200, 127.000], ["M9", 1124.200, 131.000],
  ["M9", 1124.200, 169.000], ["M9", 1124.200, 173.000], ["M9", 1124.200, 177.000], ["M9", 1124.200, 181.000],
  ["M9", 1124.200, 219.000], ["M9", 1124.200, 223.000], ["M9", 1124.200, 227.000], ["M9", 1124.200, 231.000],
  ["M9", 1124.200, 269.000], ["M9", 1124.200, 273.000], ["M9", 1124.200, 277.000], ["M9", 1124.200, 281.000],
  ["M9", 1124.200, 319.000], ["M9", 1124.200, 323.000], ["M9", 1124.200, 327.000], ["M9", 1124.200, 331.000],
  ["M9", 1174.200, 19.000], ["M9", 1174.200, 23.000], ["M9", 1174.200, 27.000], ["M9", 1174.200, 31.000],
  ["M9", 1174.200, 69.000], ["M9", 1174.200, 73.000], ["M9", 1174.200, 77.000], ["M9", 1174.200, 81.000],
  ["M9", 1174.200, 119.000], ["M9", 1174.200, 123.000], ["M9", 1174.200, 127.000], ["M9", 1174.200, 131.000],
  ["M9", 1174.200, 169.000], ["M9", 1174.200, 173.000], ["M9", 1174.200, 177.000], ["M9", 1174.200, 181.000],
  ["M9", 1174.200, 219.000], ["M9", 1174.200, 223.000], ["M9", 1174.200, 227.000], ["M9", 1174.200, 231.000],
  ["M9", 1174.200, 269.000], ["M9", 1174.200, 273.000], ["M9", 1174.200, 277.000], ["M9", 1174.200, 281.000],
  ["M9", 1174.200, 319.000], ["M9", 1174.200, 323.000], ["M9", 1174.200, 327.000], ["M9", 1174.200, 331.000],
]
