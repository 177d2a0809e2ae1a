{
  "top": "ssbs",
  "files": [
    "rtl/ssbs_pkg.sv",
    "rtl/ssbs_clock_gate.sv",
    "rtl/ssbs_synchronizer.sv",
    "rtl/ssbs_reset_synchronizer.sv",
    "rtl/ssbs_sram_256x128.sv",
    "rtl/ssbs_sram_256x64.sv",
    "rtl/ssbs_apb_registers.sv",
    "rtl/ssbs_search_control.sv",
    "rtl/ssbs_ingest.sv",
    "rtl/ssbs_dmrs_generator.sv",
    "rtl/ssbs_correlator_schedule.sv",
    "rtl/ssbs_correlator_lane.sv",
    "rtl/ssbs_accumulator_file.sv",
    "rtl/ssbs_metric.sv",
    "rtl/ssbs_correlator.sv",
    "rtl/ssbs_re_buffer.sv",
    "rtl/ssbs_equalizer.sv",
    "rtl/ssbs_combiner.sv",
    "rtl/ssbs_llr_output.sv",
    "rtl/ssbs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8138, "target_ns": 0.8138},
    {"port": "pclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ssbs_tb",
    "files": ["tb/ssbs_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=combining", "+test=decoder", "+test=malformed",
                 "+test=registers", "+test=resets", "+test=races", "+test=verdict_start",
                 "+test=port_faults"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssbs_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ssbs_func.sdc"]},
  "goal": {"figure": "bench_candidate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
