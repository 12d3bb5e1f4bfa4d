# Waitara-RME timing ECO on the routed database

source flow/setup.tcl
read_db build/flow/routed.odb
set ::clock_tree_built 1
read_sdc flow/flow.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Free the HB delay cells for hold, because each replaces two or three BUFx2 on a short path
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "eco: before repair, extracted"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Note every instance's place, so that the nets of new and moved cells can be found after legalization
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [$inst getLocation]
}

# Remove the fill, repair slew, setup and then hold, and legalize only the new and resized cells
remove_fillers
global_route -start_incremental

# Repair slew first, with test_mode and the BIST select free as in the earlier stages
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins u_mbist/u_select_buf/Y]
repair_design
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins u_mbist/u_select_buf/Y]
repair_timing -setup -repair_tns 10 -max_iterations 2000 -verbose
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -max_iterations 4000 -verbose
puts "eco: [expr {[llength [$block getInsts]] - $before_hold}] hold cells"

foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Clear the wires of every net on a new or moved cell, then route those nets again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets cleared for routing"
global_route -end_incremental -congestion_report_file build/flow/congestion_eco.rpt

set_thread_count 8
detailed_route -droute_end_iter 30 -output_drc build/flow/eco_drc.rpt -verbose 1
puts "eco: router markers in build/flow/eco_drc.rpt"
write_db build/flow/eco.odb

# Report on extracted parasitics of the patched wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "eco: after repair, extracted"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
