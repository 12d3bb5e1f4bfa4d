# Clock tree arrivals and leaf buffers

# Delay step of the cfg_clk chain: a plain buffer and its slow-corner delay in ps
# The kit's delay cells are not used, because their weak output edge added as much delay again in the buffer or gate
# behind them (run 022).
set ::balance_step_cell BUFx2_ASAP7_75t_L
set ::balance_step_delay 20.0

# Largest register group behind one leaf buffer: pins, and width plus height in um
set ::leaf_group_pins 12
set ::leaf_group_span 30.0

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

# Put the registers that a clock buffer drives directly behind a buffer of their own at their centre, so that
# every register is one cell below the leaves, as the registers behind a clock gate are
proc buffer_direct_registers {clock cell} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set added 0
  dict for {driver sinks} [clock_sink_groups $clock] {
    set inst [$block findInst $driver]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    # Leave the macro clock pins on the leaf itself: behind a BUFx4f with 25 loads they arrived 70 ps later than
    # the leaf, at 130 ps of slew, and the macros' read paths start there (run 024, placement parasitics)
    set pins {}
    foreach pin $sinks {
      if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend pins $pin }
    }
    if {[llength $pins] == 0} continue

    # Split a wide or heavy group along its longer side, because one BUFx4f on 24 registers over 58.8 um gave
    # 140.9 ps of clock slew at TT against 60 (run 025, sign-off)
    set places {}
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend places [list [expr {$x / $units}] [expr {$y / $units}] $pin]
    }
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {max(int(ceil([llength $places] / double($::leaf_group_pins))),
                         int(ceil(($width + $height) / $::leaf_group_span)), 1)}]
    set places [lsort -real -index [expr {$width >= $height ? 0 : 1}] $places]
    set size [expr {int(ceil([llength $places] / double($parts)))}]
    set net [get_nets [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]]
    for {set first 0} {$first < [llength $places]} {incr first $size} {
      set group [lrange $places $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}]
      insert_buffer -buffer_cell $cell -net $net -load_pins [lmap place $group {lindex $place 2}] \
        -location [list $x $y] -buffer_name clock_match_$added
      incr added
    }
  }
  return $added
}
