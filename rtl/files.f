rtl/lmm_pkg.sv
rtl/lmm_clock_gate.sv
rtl/lmm_clock_mux.sv
rtl/lmm_sync.sv
rtl/lmm_reset_sync.sv
rtl/lmm_sram_1p.sv
rtl/lmm_sram_2clk.sv
rtl/lmm_cmd_decoder.sv
rtl/lmm_mode_regs.sv
rtl/lmm_bank_tracker.sv
rtl/lmm_row_directory.sv
rtl/lmm_sector_state.sv
rtl/lmm_data_path.sv
rtl/lmm_fill_evict.sv
rtl/lmm_reg_port.sv
rtl/lmm_event_counters.sv
rtl/carmel_lmm.sv
