rtl/lmm_pkg.sv
rtl/lmm_clock_gate.sv
rtl/lmm_clock_mux.sv
rtl/lmm_sync.sv
rtl/lmm_reset_sync.sv
rtl/lmm_sram_1p.sv
rtl/lmm_sram_2clk.sv
rtl/lmm_cmd_decoder.sv
rtl/lmm_mode_regs.sv
rtl/lmm_rule_timer.sv
rtl/lmm_bank_tracker.sv
rtl/lmm_row_directory.sv
rtl/lmm_sector_row.sv
rtl/lmm_sector_state.sv
rtl/lmm_slot_queue.sv
rtl/lmm_stall_control.sv
rtl/lmm_host_pipe.sv
rtl/lmm_write_assembly.sv
rtl/lmm_macro_port.sv
rtl/lmm_read_channel.sv
rtl/lmm_read_mux.sv
rtl/lmm_read_serializer.sv
rtl/lmm_held_sectors.sv
rtl/lmm_data_path.sv
rtl/lmm_pointer_sync.sv
rtl/lmm_beat_fifo.sv
rtl/lmm_desc_fifo.sv
rtl/lmm_link_handshake.sv
rtl/lmm_miss_queue.sv
rtl/lmm_evict_reader.sv
rtl/lmm_fill_writer.sv
rtl/lmm_link_tx.sv
rtl/lmm_link_rx.sv
rtl/lmm_fill_evict.sv
rtl/lmm_reg_port.sv
rtl/lmm_event_counters.sv
rtl/carmel_lmm.sv
