{
  "top": "tridacna_rb",
  "files": [
    "rtl/tridacna_pkg.sv",
    "rtl/slice_ecc_pkg.sv",
    "rtl/tridacna_rb.sv",
    "rtl/bank_slice.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/ctrl_ack_engine.sv",
    "rtl/ctrl_admission.sv",
    "rtl/ctrl_class.sv",
    "rtl/ctrl_desc_port.sv",
    "rtl/ctrl_desc_write.sv",
    "rtl/ctrl_free_chains.sv",
    "rtl/ctrl_ingress.sv",
    "rtl/ctrl_link_port.sv",
    "rtl/ctrl_loop.sv",
    "rtl/ctrl_pools.sv",
    "rtl/ctrl_request_pipe.sv",
    "rtl/ctrl_sequencer.sv",
    "rtl/ctrl_walker.sv",
    "rtl/replay_ctrl.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/slice_ecc_correct.sv",
    "rtl/slice_ecc_encode.sv",
    "rtl/slice_read_stage.sv",
    "rtl/slice_write_stage.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/top_axi_slave.sv",
    "rtl/top_core_events.sv",
    "rtl/top_egress.sv",
    "rtl/top_event_counter.sv",
    "rtl/top_ingress.sv",
    "rtl/top_register_file.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_tridacna_rb",
    "files": [
      "tests/model/tridacna_model_pkg.sv",
      "tests/tb/tb_agents_pkg.sv",
      "tests/tb/tb_tridacna_rb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=ecc +seed=3",
      "+test=one_class +seed=4",
      "+test=acks +seed=5",
      "+test=credits +seed=6",
      "+test=full +seed=7",
      "+test=preempt +seed=8",
      "+test=rotate +seed=9",
      "+test=latency +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tests/model/tridacna_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "bank_slice",
    "replay_ctrl"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tridacna_rb/config.mk",
    "sdc": [
      "constraints/tridacna_rb/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
