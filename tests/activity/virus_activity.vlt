`verilator_config

// Trace the netlist's nets, not the cell, macro or testbench internals
tracing_off -file "*/cells.v"
tracing_off -file "*/clock_gates.v"
tracing_off -file "*/fakeram_256x128.v"
tracing_off -file "*/fakeram_256x64.v"
tracing_off -file "*/fakeregfile_128x64.v"
tracing_off -file "*/rme_ref_pkg.sv"
tracing_off -scope "waitara_rme_tb" -levels 1

// Bench state that bounds the measured window
public_flat_rd -module "waitara_rme_tb" -var "cycle"
public_flat_rd -module "waitara_rme_tb" -var "match_window_start"
public_flat_rd -module "waitara_rme_tb" -var "match_window_end"
