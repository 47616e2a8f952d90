{
  "top": "carmel_lmm",
  "files": [
    "rtl/lmm_pkg.sv",
    "rtl/lmm_clock_gate.sv",
    "rtl/lmm_clock_mux.sv",
    "rtl/lmm_sync.sv",
    "rtl/lmm_reset_sync.sv",
    "rtl/lmm_sram_1p.sv",
    "rtl/lmm_sram_2clk.sv",
    "rtl/lmm_cmd_decoder.sv",
    "rtl/lmm_mode_regs.sv",
    "rtl/lmm_rule_timer.sv",
    "rtl/lmm_bank_tracker.sv",
    "rtl/lmm_row_directory.sv",
    "rtl/lmm_sector_row.sv",
    "rtl/lmm_sector_state.sv",
    "rtl/lmm_slot_queue.sv",
    "rtl/lmm_stall_control.sv",
    "rtl/lmm_host_pipe.sv",
    "rtl/lmm_write_assembly.sv",
    "rtl/lmm_macro_port.sv",
    "rtl/lmm_read_channel.sv",
    "rtl/lmm_read_mux.sv",
    "rtl/lmm_read_serializer.sv",
    "rtl/lmm_held_sectors.sv",
    "rtl/lmm_data_path.sv",
    "rtl/lmm_pointer_sync.sv",
    "rtl/lmm_beat_fifo.sv",
    "rtl/lmm_desc_fifo.sv",
    "rtl/lmm_link_handshake.sv",
    "rtl/lmm_miss_queue.sv",
    "rtl/lmm_evict_reader.sv",
    "rtl/lmm_fill_writer.sv",
    "rtl/lmm_link_tx.sv",
    "rtl/lmm_link_rx.sv",
    "rtl/lmm_fill_evict.sv",
    "rtl/lmm_reg_port.sv",
    "rtl/lmm_event_counters.sv",
    "rtl/carmel_lmm.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "ck_link",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "ck_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ck_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carmel_lmm_tb",
    "files": [
      "tb/lmm_ref_model.sv",
      "tb/carmel_lmm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=stalls",
      "+test=coldstart",
      "+test=dmi",
      "+test=violations",
      "+test=registers",
      "+test=resets",
      "+test=modelcases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=saturation +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/lmm_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/carmel_lmm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
