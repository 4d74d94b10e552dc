{
  "top": "pelite_bpc",
  "files": [
    "rtl/pelite_bpc.v",
    "rtl/pelite_bank_array.v",
    "rtl/pelite_block_buffer.v",
    "rtl/pelite_clock_gate.v",
    "rtl/pelite_clock_mux.v",
    "rtl/pelite_clock_select.v",
    "rtl/pelite_coder.v",
    "rtl/pelite_descriptor_queue.v",
    "rtl/pelite_framer.v",
    "rtl/pelite_ingest.v",
    "rtl/pelite_output_fifo.v",
    "rtl/pelite_packer.v",
    "rtl/pelite_plane_lane.v",
    "rtl/pelite_read_rotator.v",
    "rtl/pelite_read_sequencer.v",
    "rtl/pelite_reset_sync.v",
    "rtl/pelite_reset_sync_edge.v",
    "rtl/pelite_sign_magnitude.v",
    "rtl/pelite_sram_bank.v",
    "rtl/pelite_step_control.v",
    "rtl/pelite_sync.v",
    "rtl/pelite_token_compactor.v",
    "rtl/pelite_token_stage.v",
    "rtl/pelite_write_stage.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_lnk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lnk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pelite_bpc_tb",
    "files": [
      "tb/pelite_bpc_tb_pkg.sv",
      "tb/pelite_bpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=framing",
      "+test=zeros",
      "+test=reset_smp",
      "+test=reset_lnk",
      "+test=reset_both",
      "+test=vectors",
      "+test=test_mode",
      "+test=credit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pelite_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stall_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
