{
  "top": "tyr_part",
  "files": [
    "rtl/tyr_pkg.sv",
    "rtl/tyr_clock_gate.sv",
    "rtl/tyr_sram_256x128.sv",
    "rtl/tyr_sram_128x64.sv",
    "rtl/tyr_bist_collar.sv",
    "rtl/tyr_bist_engine.sv",
    "rtl/tyr_coef_store.sv",
    "rtl/tyr_grid_macro.sv",
    "rtl/tyr_grid_reader.sv",
    "rtl/tyr_grid_state.sv",
    "rtl/tyr_grid_writer.sv",
    "rtl/tyr_lane.sv",
    "rtl/tyr_lane_control.sv",
    "rtl/tyr_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tyr_tb",
    "files": [
      "rtl/tyr_sync.sv",
      "rtl/tyr_reset_sync.sv",
      "rtl/tyr_sram_256x64.sv",
      "rtl/tyr_aes_sbox.sv",
      "rtl/tyr_aes_engine.sv",
      "rtl/tyr_key_expand.sv",
      "rtl/tyr_keystream.sv",
      "rtl/tyr_sincos.sv",
      "rtl/tyr_builder.sv",
      "rtl/tyr_sequencer.sv",
      "rtl/tyr_fanout.sv",
      "rtl/tyr_revision.sv",
      "rtl/tyr_apb.sv",
      "rtl/tyr_tap.sv",
      "rtl/tyr_core_regs.sv",
      "rtl/tyr_bist_ctrl.sv",
      "rtl/tyr_snd.sv",
      "tb/tyr_ref_pkg.sv",
      "tb/tyr_tb_if.sv",
      "tb/tyr_bench_pkg.sv",
      "tb/tyr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=ndps",
      "+test=stalls",
      "+test=apb",
      "+test=bist",
      "+test=bist_fault +sram_stuck=u_part2.g_chain[1].g_buffer[0].g_bank[3].u_grid.u_mem.u_mem +fail_bit=48",
      "+test=bist_fault +sram_stuck=u_builder.u_mask.u_mem +fail_bit=1",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tyr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/tyr_part.tcl",
    "sdc": [
      "constraints/tyr_part.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
