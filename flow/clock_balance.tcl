# Clock tree arrivals

# Delay step of the cfg_clk chain: a plain buffer and its slow-corner delay in ps
# The kit's delay cells are not used, because their weak output edge added as much delay again in the buffer or gate
# behind them (run 022).
set ::balance_step_cell BUFx2_ASAP7_75t_L
set ::balance_step_delay 20.0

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
