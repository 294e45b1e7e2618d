// ============================================================================
// files.f : testbench files
// ============================================================================
tb/axi_slave.sv
tb/ahb_master.sv
tb/stream_sink.sv
tb/tb_malaita_rc.sv
