{
  "top": "beam_partition",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/ensemble_bank.sv",
    "rtl/peak_memory.sv",
    "rtl/bank_arbiter.sv",
    "rtl/pulse_window.sv",
    "rtl/sweep_control.sv",
    "rtl/lane.sv",
    "rtl/peak_tracker.sv",
    "rtl/result_readout.sv",
    "rtl/memory_bist.sv",
    "rtl/beam_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "beam_partition_suite_tb",
    "files": [
      "rtl/reset_synchronizer.sv",
      "rtl/bit_synchronizer.sv",
      "rtl/port_synchronizer.sv",
      "rtl/rf_capture.sv",
      "rtl/ensemble_sequencer.sv",
      "rtl/result_merge.sv",
      "rtl/log_power.sv",
      "rtl/output_skid.sv",
      "rtl/bist_controller.sv",
      "rtl/register_file.sv",
      "rtl/ring_node.sv",
      "rtl/log_power_engine.sv",
      "rtl/escolar_fe.sv",
      "tb/escolar_fe_tb.sv",
      "tb/beam_partition_tb.sv",
      "tb/beam_partition_suite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_beam",
      "+test=mbist",
      "+test=mbist_traffic",
      "+test=ring",
      "+test=resets",
      "+test=reset_phases +seed=2",
      "+test=backpressure",
      "+test=errors",
      "+test=edges",
      "+test=partition_resets"
    ],
    "instance": "top.dut.u_beam0"
  },
  "spec": "doc/plan.rst",
  "model": "model/escolar_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/beam_partition/setup.tcl",
    "sdc": [
      "constraints/beam_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
