{
  "top": "malaita_rc",
  "files": [
    "rtl/config/lanes_4.sv",
    "rtl/rc_pkg.sv",
    "rtl/rc_tables_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/revision_bit.sv",
    "rtl/sram_sp_64x256.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/ahb_regs.sv",
    "rtl/axi_reader.sv",
    "rtl/record_buffer.sv",
    "rtl/summary_store.sv",
    "rtl/sequencer.sv",
    "rtl/propagation_lane.sv",
    "rtl/update_crossbar.sv",
    "rtl/accumulator_bank.sv",
    "rtl/offset_unit.sv",
    "rtl/malaita_rc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_malaita_rc",
    "files": [
      "tb/axi_slave.sv",
      "tb/ahb_master.sv",
      "tb/stream_sink.sv",
      "tb/tb_malaita_rc.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=stalls +seed=2",
      "+test=adversarial +seed=3",
      "+test=scenecut",
      "+test=zerovec",
      "+test=width256",
      "+test=uncoded",
      "+test=config_after_start +seed=4",
      "+test=resets +seed=5",
      "+test=gop_max",
      "+test=gop_after_start +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rc_model.c",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "propagation_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l4/l4.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "rerun_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
