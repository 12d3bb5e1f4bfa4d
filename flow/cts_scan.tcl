# Waitara-RME hold repair in scan shift

source flow/setup.tcl
read_db build/flow/cts_func.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
# Wire capacitance fitted to the extraction, which reads it about 18% above the platform's values (runs 025, 029)
source flow/layer_rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time the scan shift mode in a session of its own, because its clock replaces the functional ones on the same pins.
# There test_mode takes the reset synchronizers out of the reset paths and a reset port may change at the clock's
# mean arrival, which the functional constraints never time.
read_sdc constraints/waitara_rme_scan_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts_scan: before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Repair hold and removal with the functional stage's margin
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 15 -verbose
puts "cts_scan: [expr {[llength [$block getInsts]] - $before}] hold buffers"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts_scan: after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -through [get_ports {core_rst_n cfg_rst_n}] -digits 1

write_db build/flow/cts.odb
