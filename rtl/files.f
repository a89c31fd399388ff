rtl/lovell_pkg.sv
rtl/pcore_pkg.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/sram_sp_256x64.sv
rtl/sram_1r1w_128x64.sv
rtl/hdr_ingress.sv
rtl/conn_table.sv
rtl/ctx_store.sv
rtl/slot_file.sv
rtl/miss_link.sv
rtl/pcore_operand.sv
rtl/pcore_alu.sv
rtl/pcore.sv
rtl/ooo_engine.sv
rtl/result_out.sv
rtl/ring_node.sv
rtl/lovell_toe.sv
