# Waitara-RME timing ECO on the routed database

source flow/setup.tcl
read_db build/flow/routed.odb
set ::clock_tree_built 1
read_sdc flow/flow.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# Wire capacitance fitted to the extraction, which reads it about 18% above the platform's values (runs 025, 029)
source flow/layer_rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Free the HB delay cells for hold, because each replaces two or three BUFx2 on a short path
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

source flow/eco_timing.tcl
define_process_corner -ext_model_index 0 X
eco_extract build/flow/eco_before.spef
eco_report before

# The sign-off pin of an odb terminal, named as the odb names it
proc eco_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} { error "eco: no single pin named $name" }
  return $pins
}
proc eco_um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Insert a buffer by name and put it at a place in database units, which legalization then moves onto a row;
# the tool may add a number to the name, so the new cell is found by its name's start
proc eco_insert {name x y args} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  set result [insert_buffer -buffer_name $name {*}$args]
  set insts [$block getInsts]
  set added [expr {[llength $insts] - $before}]
  if {$added != 1} { error "eco: insert_buffer for $name added $added cells (it returned '$result')" }
  set inst [lindex $insts end]
  if {![string match "${name}*" [$inst getName]]} {
    set inst NULL
    foreach candidate $insts {
      if {[string match "${name}*" [$candidate getName]]} { set inst $candidate }
    }
  }
  if {$inst eq "NULL"} { error "eco: no cell named ${name}* after insert_buffer (it returned '$result')" }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Note every instance's place and master, so that new, moved and resized cells and their nets can be found
proc eco_state {inst} { list [$inst getLocation] [[$inst getMaster] getName] }
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [eco_state $inst]
}

# Remove the fill and route every net globally, so that the router knows the usage of the wires that stay, then
# follow the netlist changes from here
# A global route started incremental in a fresh session has no usage at all: in run 021 it routed the cleared nets
# through full regions (GRT-0096 showed 7.6% usage), and the detailed router then met 2.7 million violations.
remove_fillers
source scripts/grt_reserves.tcl
apply_grt_reserves
# Resistance-aware as at global route (flow/grt.tcl)
global_route -congestion_iterations 30 -congestion_report_file build/flow/congestion_eco.rpt -resistance_aware
global_route -start_incremental

# Buffer each port net that still meets a cell other than a buffer
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  eco_insert eco_port_buf_$port_buffers $x $y -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]]
  incr port_buffers
}
puts "eco: $port_buffers port buffers"

# Split clock leaves whose sinks spread over more than 70 um, half perimeter, into groups of nearby sinks, each
# behind its own buffer at the group's centre, since the longest leaves break the clock slew limit
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend sinks [list $x $y $iterm]
  }
  # Leaves only: every sink a register's or macro's clock pin or a tree's dummy load
  set leaf 1
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    if {[string toupper [[$iterm getMTerm] getName]] ne "CLK" && ![string match clkload* [[$iterm getInst] getName]]} { set leaf 0 }
  }
  if {!$leaf || $driver eq "" || [llength $sinks] < 4} continue
  set xs [lmap s $sinks {lindex $s 0}]
  set ys [lmap s $sinks {lindex $s 1}]
  set width [eco_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [eco_um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$width + $height <= 70} continue
  set axis [expr {$width >= $height ? 0 : 1}]
  set groups [expr {int(ceil(($width + $height) / 40.0))}]
  set sorted [lsort -real -index $axis $sinks]
  set size [expr {int(ceil([llength $sorted] / double($groups)))}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lrange $sorted $first [expr {$first + $size - 1}]]
    set gx [expr {([tcl::mathfunc::max {*}[lmap s $group {lindex $s 0}]] + [tcl::mathfunc::min {*}[lmap s $group {lindex $s 0}]]) / 2}]
    set gy [expr {([tcl::mathfunc::max {*}[lmap s $group {lindex $s 1}]] + [tcl::mathfunc::min {*}[lmap s $group {lindex $s 1}]]) / 2}]
    eco_insert eco_clock_split_${split_leaves}_$first $gx $gy -buffer_cell BUFx4_ASAP7_75t_L \
      -load_pins [lmap s $group {eco_pin [lindex $s 2]}]
  }
  puts "eco: clock leaf [$net getName], [llength $sinks] sinks over [format %.1f [expr {$width + $height}]] um, in $groups groups"
  incr split_leaves
}
puts "eco: $split_leaves clock leaves split"

# Repair slew first
repair_design_all_modes 10
repair_timing -setup -repair_tns 10 -max_iterations 2000 -verbose
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -max_iterations 4000 -verbose
puts "eco: [expr {[llength [$block getInsts]] - $before_hold}] hold cells"

# Lock every cell that kept its place and master, so that legalization moves only new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [eco_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Clear the wires of every net on a new, moved or resized cell, then route those nets again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [eco_state $inst]} continue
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

# Route the changed nets globally against the usage of the others, and keep their guides in the database
global_route -end_incremental -congestion_report_file build/flow/congestion_eco_repair.rpt -resistance_aware
write_db build/flow/eco_placed.odb
