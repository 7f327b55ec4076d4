rtl/line_hash.sv
rtl/line_unhash.sv
rtl/round_robin_tree.sv
rtl/bank_arbiter.sv
rtl/sram_256x32.sv
rtl/sram_64x21.sv
rtl/sram_256x64.sv
rtl/spine_slice.sv
rtl/cache_bank.sv
rtl/fill_unit.sv
rtl/cache_system.sv
