# Waitara-RME clock trees

source flow/setup.tcl
read_db build/flow/placed.odb
read_sdc flow/flow.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
# Wire capacitance fitted to the extraction, which reads it about 18% above the platform's values (runs 025, 029)
source flow/layer_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source flow/clock_stats.tcl

# Estimate clock wires on M5, because the platform's clock estimate assumes 51 ohm/um where M5 has 19
set_wire_rc -clock -layer M5

# Report skew, insertion delay, slack and electrical violations
proc report_stage {label} {
  puts "cts: ---- $label ----"
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  puts "cts: max slew violations [sta::max_slew_violation_count], max capacitance violations\
    [sta::max_capacitance_violation_count], max fanout violations [sta::max_fanout_violation_count]"
}

# Find each macro's clock pins by their Liberty view
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  foreach lib_pin [get_lib_pins */$master/*] {
    if {![get_property $lib_pin is_clock]} continue
    set iterm [$inst findITerm [get_name $lib_pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[lsearch -exact $macro_clock_pins $iterm] < 0} { lappend macro_clock_pins $iterm }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins"

# Detach the macro clock pins so that the tree builder does not give the macros a tree of their own, which arrives
# apart from the registers that drive and take their data
set macro_clock_nets {}
foreach iterm $macro_clock_pins {
  dict set macro_clock_nets $iterm [[$iterm getNet] getName]
  $iterm disconnect
}

# Split each clock gate into clones of at most 16 registers within 40 um, half perimeter, and size each clone to
# its fanout in LVT like the flops
# ICGx2 on eight registers over 24 x 15 um read 78 ps of clock slew at TT after routing, where ICGx3 on up to 16
# read at most 56 (run 028). ICGx4 and ICGx5 have the same clock pin capacitance and 10 to 16% more area.
# A gate of up to 189 registers needs a subtree of its own, about 170 ps deep, which the tree builder either pays
# for by clocking the gate early (the enable path loses it) or adds to the skew. A clone of 16 drives its registers
# directly; clones of 24 took up to 75 ps where the median gate took 25 (run 023). Groups cut along the longer side of their box until small enough, because strips cut west to east alone
# ran the full height of a column of registers.
proc split_loads {loads limit span} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width + $height <= $span} { return [list $loads] }
  if {[llength $loads] < 2} { return [list $loads] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_loads [lrange $sorted $half end] $limit $span]]
}

set db [ord::get_db]
set gate_limit 16
set gate_span [expr {40 * [$block getDbUnitsPerMicron]}]
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [concat [[$iterm getInst] getLocation] $iterm] }
  }
  if {[llength $loads] == 0} continue
  set groups [split_loads $loads $gate_limit $gate_span]

  # Keep the first group on the gate itself, and give each other group a clone, each at its group's centre
  set group_index 0
  foreach members $groups {
    if {$group_index == 0} {
      set gate $inst
    } else {
      set name "[$inst getName]_clone$group_index"
      set gate [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block "${name}_gclk"]
      [$gate findITerm GCLK] connect $clone_net
      foreach load $members {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr clones
    }
    set size [expr {[llength $members] <= 4 ? 2 : ([llength $members] <= 8 ? 4 : 5)}]
    $gate swapMaster [$db findMaster ICGx${size}_ASAP7_75t_L]
    set sum_x 0
    set sum_y 0
    foreach load $members {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    $gate setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $gate setPlacementStatus PLACED
    incr group_index
  }
}
puts "cts: $clones clock gate clones"
detailed_placement

# Put core_clk's directly clocked registers behind leaf buffers of their own, at most 12 within 30 um, before the
# tree, so that every register is one cell below a tree leaf, as the registers behind the clock gates are, and the
# tree builder balances the load that its leaves will drive
# Inserted after the tree, these buffers left the leaves that had driven the registers far lighter than the gates'
# leaves, which arrived up to 87 ps apart at SS on placement parasitics, 108 ps at the registers. BUFx5 is not in
# the tree's buffer list, because the tree builder skips a clock net that already drives one of its own buffers.
set root_nets {}
foreach port {core_clk cfg_clk} {
  lappend root_nets [[[$block findBTerm $port] getNet] getName]
}
set core_root [lindex $root_nets 0]
set loads {}
foreach iterm [[$block findNet $core_root] getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    lappend loads [concat [[$iterm getInst] getLocation] $iterm]
  }
}
set units [$block getDbUnitsPerMicron]
set leaf_buffers 0
foreach group [split_loads $loads 12 [expr {30 * $units}]] {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach load $group {
    set iterm [lindex $load 2]
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  set x [expr {double($sum_x) / [llength $group] / $units}]
  set y [expr {double($sum_y) / [llength $group] / $units}]
  insert_buffer -buffer_cell BUFx5_ASAP7_75t_L -net [get_nets $core_root] -load_pins $pins -location [list $x $y] \
    -buffer_name clock_match_$leaf_buffers
  incr leaf_buffers
}
puts "cts: $leaf_buffers leaf buffers for directly clocked registers"
detailed_placement

# Build the core_clk and cfg_clk trees
# BUFx12 and BUFx8 drive the trunk across the 300 um core and over the macro row and keep the clock pins under
# 60 ps of slew. BUFx6f and BUFx4f are offered for the small branches behind the clock gates, where a strong
# buffer only adds input load. All are LVT like the flops, so that the tree and the registers move together
# across corners.
# Build trees on the two clock pins' nets alone, so that each gate clone and leaf buffer drives its registers
# without a subtree of its own
# Leaves of at most 16 sinks within 30 um keep the leaf buffers' delay alike: at 24 within 40 um a BUFx16f leaf took
# 51 to 90 ps at SS on placement parasitics, and its slew slowed the clock gates behind it.
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets $root_nets \
  -buf_list {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -repair_clock_nets \
  -no_insertion_delay
report_cts

# Move each tree buffer that stands across a macro from its sinks to the sinks' side (run 031)
source flow/clock_place.tcl
puts "cts: [place_clock_buffers $root_nets 0] tree buffers moved to their sinks' side of a macro"

# Collect the tree's leaf nets below a clock source net: those that drive registers or their leaf buffers
proc register_leaf_nets {source_net} {
  set leaves {}
  set pending [list $source_net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match clock_match_* [[$iterm getInst] getName]]} {
        set drives_register 1
      } elseif {[string match BUF* $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[string match *DFF* $name] || [string match SDF* $name]} {
        set drives_register 1
      }
    }
    if {$drives_register} { lappend leaves $net }
  }
  return $leaves
}

# Return the location of a net's driver
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return {}
}

# Hang each macro clock pin on the nearest leaf of the register tree of its own clock that holds no more than one
# other macro pin
# Nearest alone put the two counter register files' four clock pins and u_pg_narrow's on one BUFx16f leaf with
# 14 other sinks: 158 ps of slew at SS, and its clock gates' registers 490 ps late against a mean of 407 (run 036).
set macro_pins_per_leaf 2
set leaf_macro_pins [dict create]
set leaf_cache {}
dict for {iterm net_name} $macro_clock_nets {
  if {![dict exists $leaf_cache $net_name]} {
    dict set leaf_cache $net_name [register_leaf_nets [$block findNet $net_name]]
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_net ""
  set best_distance 0
  foreach leaf [dict get $leaf_cache $net_name] {
    set location [driver_location $leaf]
    if {$location eq ""} continue
    if {[dict exists $leaf_macro_pins [$leaf getName]] && [dict get $leaf_macro_pins [$leaf getName]] >= $macro_pins_per_leaf} continue
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best_net eq "" || $distance < $best_distance} {
      set best_net $leaf
      set best_distance $distance
    }
  }
  if {$best_net eq ""} { error "cts: no register leaf on $net_name for [[$iterm getInst] getName]" }
  $iterm connect $best_net
  dict incr leaf_macro_pins [$best_net getName]
  puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best_net getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

set_propagated_clock [all_clocks]
source flow/clock_balance.tcl
report_clock_spread core_clk "after the tree"

# Read the constraints again so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc flow/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the cfg_clk root until its registers' mean arrival meets core_clk's at the slow corner, because the two
# clocks are timed together and the tree builder balances each clock on its own
# The chain is measured after each batch of buffers, since the later ones drive a lighter load than the first.
set core_mean [mean_clock_arrival core_clk slow]
set cfg_mean [mean_clock_arrival cfg_clk slow]
puts [format "cts: mean arrival core_clk %.1f ps, cfg_clk %.1f ps" $core_mean $cfg_mean]
set delay_buffers 0
while {$core_mean - $cfg_mean > 10.0 && $delay_buffers < 40} {
  set steps [expr {max(1, int(($core_mean - $cfg_mean) / $::balance_step_delay))}]
  for {set step 0} {$step < $steps} {incr step} {
    insert_buffer -net cfg_clk -buffer_cell $::balance_step_cell -buffer_name cfg_clk_delay_$delay_buffers
    incr delay_buffers
  }
  estimate_parasitics -placement
  set cfg_mean [mean_clock_arrival cfg_clk slow]
}
puts [format "cts: %d delay buffers on cfg_clk, mean arrival %.1f ps against %.1f ps" $delay_buffers $cfg_mean \
  $core_mean]
detailed_placement

# Read the constraints again for the delayed cfg_clk
read_sdc flow/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage "after the tree"
report_sink_classes

# Repair slew and capacitance left after the tree
estimate_parasitics -placement
repair_design_all_modes 20
detailed_placement
estimate_parasitics -placement

# Repair setup on the worst tenth of the failing endpoints, which bounds the run time at this size, then hold
# with margin, at both corners
repair_timing -setup -repair_tns 10 -verbose
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 15 -verbose
puts "cts: [expr {[llength [$block getInsts]] - $before_hold}] hold buffers"

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage "after repair"
report_sink_classes
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_design_area

write_db build/flow/cts_func.odb
