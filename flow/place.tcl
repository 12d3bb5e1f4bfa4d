# Waitara-RME placement

source flow/setup.tcl
source flow/scan.tcl
read_db build/flow/pdn.odb
read_sdc flow/flow.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
# Wire capacitance fitted to the extraction, which reads it about 18% above the platform's values (runs 025, 029)
source flow/layer_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Insert well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0
global_connect

# Buffer the ports so that every switching port has its own driver or load
buffer_ports -inputs -outputs

# Place globally, timing-driven
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.62

# Stitch the chains now that the flops have locations
stitch_scan_chains 32 {core_clk cfg_clk}

# Buffer the scan inputs that the chains now reach, each next to its port
# Buffering all ports after stitching was tried: repair_design then drove scan_en through a chain of 19 BUFx16f,
# 2.5 ns long, where the timing-driven placement had built it a tree of four levels.
set block [ord::get_db_block]
set core [$block getCoreArea]
set scan_port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 2000)}]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name scan_port_buffer_$scan_port_buffers
  incr scan_port_buffers
}
puts "place: $scan_port_buffers scan input buffers"

# Give every tie load a tie cell of its own, because one tie from synthesis drives over a hundred buffers
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$tie_pin] 0]
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalize
detailed_placement

# Repair the slew that legalization leaves
estimate_parasitics -placement
repair_design_all_modes 20
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db build/flow/placed.odb
