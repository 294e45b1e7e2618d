{
  "top": "malaita_rc",
  "files": [
    "build/eco/rtl/rc_pkg.sv",
    "build/eco/rtl/rc_tables_pkg.sv",
    "build/eco/rtl/sync_cell.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/revision_bit.sv",
    "build/eco/rtl/sram_sp_64x256.sv",
    "build/eco/rtl/sram_2p_128x64.sv",
    "build/eco/rtl/ahb_regs.sv",
    "build/eco/rtl/axi_reader.sv",
    "build/eco/rtl/record_buffer.sv",
    "build/eco/rtl/summary_store.sv",
    "build/eco/rtl/sequencer.sv",
    "build/eco/rtl/propagation_lane.sv",
    "build/eco/rtl/update_crossbar.sv",
    "build/eco/rtl/accumulator_bank.sv",
    "build/eco/rtl/offset_unit.sv",
    "build/eco/rtl/malaita_rc.sv"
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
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
