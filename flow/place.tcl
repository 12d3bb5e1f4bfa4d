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

# Cap the cell density in the pocket west of posted bank 0, below its top edge, during global placement
# The macro's pins face east, so a cell in the pocket reaches the rest of the block only over the macro, where M6 is
# the one horizontal layer left, or through the band above it. Uncapped, the pocket took 42.7% of its area in cells
# and 998 nets crossed the macro, and the global route overflowed there on M6 (run 040); capped at 60%, it takes
# 24.4%, 921 nets cross, and a trial global route of the placed database has no overflow (run 041).
set pocket_density 60
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set pr0_box [[$block findInst {u_match\/u_posted\/g_bank\[0\].u_pr\/u_macro}] getBBox]
set pocket [list [expr {[$core xMin] / $units}] [expr {[$core yMin] / $units}] \
  [expr {[$pr0_box xMin] / $units - 2.0}] [expr {[$pr0_box yMax] / $units - 2.0}]]
set pocket_blockage [create_blockage -region $pocket -max_density $pocket_density]
puts "place: cells held to $pocket_density% of the pocket $pocket um"

# Place globally, timing-driven
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.62

# Take the cap off again, because the detailed placer reads any blockage as a hard one (3,485 cells failed to
# legalize with it in place)
odb::dbBlockage_destroy $pocket_blockage
set pocket_cells 0
set pocket_area 0.0
set pocket_box [odb::Rect pocket_rect [expr {round([lindex $pocket 0] * $units)}] [expr {round([lindex $pocket 1] * $units)}] \
  [expr {round([lindex $pocket 2] * $units)}] [expr {round([lindex $pocket 3] * $units)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  if {[$box xMax] > [$pocket_box xMax] || [$box yMax] > [$pocket_box yMax]} continue
  incr pocket_cells
  set pocket_area [expr {$pocket_area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
}
puts [format "place: %d cells, %.1f um2, in the pocket after global placement (%.1f%% of its area)" $pocket_cells \
  $pocket_area [expr {100.0 * $pocket_area / [$pocket_box area] * $units * $units}]]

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
