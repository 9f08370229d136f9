{
  "top": "wenchi_rtr",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_sync.sv",
    "rtl/rtr_reset_sync.sv",
    "rtl/rtr_flit_ram.sv",
    "rtl/rtr_input_port.sv",
    "rtl/rtr_route_unit.sv",
    "rtl/rtr_flow_table.sv",
    "rtl/rtr_congestion.sv",
    "rtl/rtr_interval_timer.sv",
    "rtl/rtr_vc_alloc.sv",
    "rtl/rtr_sw_alloc.sv",
    "rtl/rtr_crossbar.sv",
    "rtl/rtr_output_port.sv",
    "rtl/rtr_config.sv",
    "rtl/wenchi_rtr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.2987, "target_ns": 1.2987},
    {"port": "ref_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ref_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "wenchi_rtr_tb",
    "files": ["tb/wenchi_rtr_bus.sv", "tb/wenchi_tb_pkg.sv", "tb/wenchi_bench_pkg.sv", "tb/wenchi_rtr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_flit",
      "+test=latency",
      "+test=congestion,credit_room",
      "+test=flow_order",
      "+test=config,status_untracked",
      "+test=core_reset,release_register_turns",
      "+test=ref_reset,interval_length",
      "+test=ready_toggle",
      "+test=protocol_errors,flow_error_release,live_flow_second_input,shared_error_register",
      "+test=release_return_path,count_collision,escape_release_collision,room_on_busy_input",
      "+test=pin_after_late_grant,unpinned_escape,output_vc_turns,pin_ends_on_busy_input"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wenchi_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
