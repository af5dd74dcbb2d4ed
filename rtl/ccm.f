rtl/ccm_clock_gate.sv
rtl/ccm_reset_sync.sv
rtl/ccm_clock_div.sv
rtl/ccm_corner_order.sv
rtl/ccm_lerp.sv
rtl/ccm_lane.sv
rtl/ccm_matrix.sv
rtl/ccm_csr.sv
rtl/ccm_grid_loader.sv
rtl/ccm_indexer.sv
rtl/ccm_bank_addr.sv
rtl/ccm_sram_bank.sv
rtl/ccm_out_queue.sv
rtl/ccm.sv
