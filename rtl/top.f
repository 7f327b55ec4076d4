rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/round_robin.sv
rtl/gated_fifo.sv
rtl/dispatcher.sv
rtl/region_allocator.sv
rtl/partial_buffer.sv
rtl/group_merger.sv
rtl/output_collector.sv
rtl/apb_slave.sv
rtl/core_regs.sv
rtl/spgemm_slice.sv
