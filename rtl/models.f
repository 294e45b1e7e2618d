// ============================================================================
// models.f : behavioural models of the SRAM macros
// ============================================================================
rtl/models/fakeram7_64x256.sv
rtl/models/fakeregfile_128x64.sv
