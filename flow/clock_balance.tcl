# Clock tree balancing by measured arrival

# Padding buffer and its slow-corner delay in ps into one clock buffer or gate input
# Plain buffers pad in steps, because the kit's delay cells have weak outputs: their slow edge into the leaf buffer
# or clock gate behind them added as much delay again, and branches overshot their target by up to 70 ps.
set ::balance_step_cell BUFx2_ASAP7_75t_L
set ::balance_step_delay 20.0

# Group a clock's register and macro clock pins by the cell that drives their clock net
proc clock_sink_groups {clock} {
  set groups {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend groups [[$driver getInst] getName] $pin
  }
  return $groups
}

# Return the clock input terminal of a tree cell: a buffer's A or a clock gate's CLK
proc clock_input_iterm {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

proc slow_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { return "" }
  return $value
}

# Print the spread of a clock's sink arrivals at the slow corner
proc report_clock_spread {clock label} {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set value [slow_arrival $pin]
    if {$value ne ""} { lappend values $value }
  }
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} { error "clock_balance: $clock has no timed clock pin" }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  puts [format "clock_balance: %s %s: %d pins, slow arrival min %.1f p2 %.1f mean %.1f p98 %.1f max %.1f, spread %.1f ps" \
    $label $clock $count [lindex $values 0] [lindex $values [expr {$count / 50}]] $mean \
    [lindex $values [expr {$count - 1 - $count / 50}]] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

# Order tree cells so that buffers come before clock gates
proc compare_drivers {first second} {
  set block [ord::get_db_block]
  set first_gate [string match ICG* [[[$block findInst $first] getMaster] getName]]
  set second_gate [string match ICG* [[[$block findInst $second] getMaster] getName]]
  if {$first_gate != $second_gate} { return [expr {$first_gate - $second_gate}] }
  return [string compare $first $second]
}

# Balance a clock's leaves on the slow corner's estimated arrivals
# The target is a high quantile of the leaf means in the first round. Each round pads the leaves that arrive early
# with buffers at their driver's input. Padding only adds delay, so a round never undoes an earlier one. Moving
# late clock gates up the tree and upsizing late drivers were tried and loaded the trunk, so the latest leaves set
# the target instead.
proc balance_clock {clock rounds tolerance quantile} {
  set block [ord::get_db_block]
  set padding 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set groups [clock_sink_groups $clock]
    set means {}
    dict for {driver pins} $groups {
      set values {}
      foreach pin $pins {
        set value [slow_arrival $pin]
        if {$value ne ""} { lappend values $value }
      }
      if {[llength $values] == 0} continue
      dict set means $driver [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    # Fix the target in the first round, so that padding cannot raise it
    if {$round == 1} {
      set sorted [lsort -real [dict values $means]]
      set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
    }
    set padded 0

    # Note the latest clock gate group on each leaf net, so that padding a leaf never makes its gates late
    set gate_means {}
    dict for {driver mean} $means {
      set inst [$block findInst $driver]
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set net_name [[[clock_input_iterm $inst] getNet] getName]
      if {![dict exists $gate_means $net_name] || [dict get $gate_means $net_name] < $mean} {
        dict set gate_means $net_name $mean
      }
    }

    # Take buffer-driven leaves before the clock gates below them, and leave a gate for the next round when the
    # leaf that feeds it changed in this one, so that a branch is never corrected twice in one round
    set changed_nets {}
    set ordered [lsort -command compare_drivers [dict keys $means]]
    foreach driver $ordered {
      set mean [dict get $means $driver]
      set inst [$block findInst $driver]
      set master [[$inst getMaster] getName]
      set input [clock_input_iterm $inst]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
      set input_net [$input getNet]
      if {[dict exists $changed_nets [$input_net getName]]} continue
      set output_net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {[dict exists $gate_means [$output_net getName]]} {
        set mean [expr {max($mean, [dict get $gate_means [$output_net getName]])}]
      }
      if {$mean > $target - $tolerance} continue

      # Early: pad the driver's input with a chain of buffers that does not overshoot
      set deficit [expr {$target - $mean}]
      set steps [expr {int($deficit / $::balance_step_delay)}]
      if {$steps < 1} continue
      set location [$inst getLocation]
      set units [expr {double([$block getDbUnitsPerMicron])}]
      set pin_name "[$inst getName]/[[$input getMTerm] getName]"
      for {set step 0} {$step < $steps} {incr step} {
        set feeding_net [[$inst findITerm [[$input getMTerm] getName]] getNet]
        insert_buffer -buffer_cell $::balance_step_cell -net [get_nets [$feeding_net getName]] \
          -load_pins [get_pins $pin_name] \
          -location [list [expr {[lindex $location 0] / $units}] [expr {[lindex $location 1] / $units}]] \
          -buffer_name clock_pad_$padding
        incr padding
      }
      dict set changed_nets [$output_net getName] 1
      incr padded
    }
    puts [format "clock_balance: %s round %d: %d leaves, target %.1f ps, %d padded" $clock $round [dict size $means] \
      $target $padded]
    if {$padded == 0} break
  }
  estimate_parasitics -placement
  return $padding
}

# Put the registers that a clock buffer drives directly behind a buffer of their own at their centre, so that
# every register is one cell below the leaves, as the registers behind a clock gate are
proc buffer_direct_registers {clock cell} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set added 0
  dict for {driver pins} [clock_sink_groups $clock] {
    set inst [$block findInst $driver]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    set net [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
    insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins $pins \
      -location [list [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]] \
      -buffer_name clock_match_$added
    incr added
  }
  return $added
}
