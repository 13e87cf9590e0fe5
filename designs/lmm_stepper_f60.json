{
  "top": "lmm_stepper_f60",
  "files": [
    "rtl/lmm_pkg.sv",
    "rtl/lmm_sync.sv",
    "rtl/lmm_reset.sv",
    "rtl/lmm_apb.sv",
    "rtl/lmm_regs.sv",
    "rtl/lmm_dwu_table.sv",
    "rtl/lmm_dwu.sv",
    "rtl/lmm_drift.sv",
    "rtl/lmm_update.sv",
    "rtl/lmm_carry.sv",
    "rtl/lmm_ram_loading.sv",
    "rtl/lmm_ram_loading_wide.sv",
    "rtl/lmm_ram_state.sv",
    "rtl/lmm_ldmem_pair.sv",
    "rtl/lmm_ldmem.sv",
    "rtl/lmm_state.sv",
    "rtl/lmm_x0.sv",
    "rtl/lmm_nrm_in.sv",
    "rtl/lmm_sched.sv",
    "rtl/lmm_fwd_out.sv",
    "rtl/lmm_stepper.sv",
    "rtl/lmm_stepper_f60.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "apb_pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lmm_tb",
    "files": [
      "tb/lmm_tb_pkg.sv",
      "tb/lmm_tb_apb.sv",
      "tb/lmm_tb_source.sv",
      "tb/lmm_tb_sink.sv",
      "tb/lmm_tb.sv"
    ],
    "inc": [],
    "defines": [
      "LMM_PART_F60"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=edges",
      "+test=saturation",
      "+test=apb",
      "+test=pause",
      "+test=resets",
      "+test=sat_pause",
      "+test=sat_meets",
      "+test=scan_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lmm_model.c",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_f60.mk",
    "sdc": [
      "constraints/lmm_stepper.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_update",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
