rtl/spgemm_pkg.sv
rtl/clock_gate.sv
rtl/fp32_add.sv
rtl/bf16_mul.sv
rtl/tile_regfile.sv
rtl/tile_select.sv
rtl/tile_fetch.sv
rtl/tile_partial.sv
rtl/tile_way.sv
rtl/tile_node.sv
rtl/tile_sink.sv
rtl/tile_control.sv
rtl/merge_tile.sv
