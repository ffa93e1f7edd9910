{
  "top": "laoag_dp",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/core_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sine_rom.sv",
    "rtl/pcm_port.sv",
    "rtl/spi_port.sv",
    "rtl/regs.sv",
    "rtl/host_port.sv",
    "rtl/bank_port.sv",
    "rtl/lms_lane.sv",
    "rtl/echo_stage.sv",
    "rtl/eq_stage.sv",
    "rtl/call_seq.sv",
    "rtl/dp_core.sv",
    "rtl/laoag_dp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.428, "target_ns": 11.428},
    {"port": "pcm_clk", "period_ns": 488.28, "target_ns": 488.28},
    {"port": "spi_sck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "laoag_dp_tb",
    "files": ["tb/pcm_source.sv", "tb/spi_master.sv", "tb/host_checker.sv", "tb/laoag_dp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rst_n",
      "+test=soft_reset",
      "+test=cs_framing",
      "+test=window",
      "+test=spi_read",
      "+test=close_sync",
      "+test=eq_single",
      "+test=bulk480",
      "+test=reuse",
      "+test=lanes_any",
      "+test=roll"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/laoag_model.py",
  "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/laoag_dp_flow.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
