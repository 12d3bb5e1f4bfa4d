# Clock arrival figures

# Mean clock arrival at a clock's register clock pins, the late arrival at the slow corner and the early one at the fast
proc mean_clock_arrival {clock corner} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set values {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock==1"] {
    set value [get_property $pin $property]
    if {$value ne ""} { lappend values $value }
  }
  if {[llength $values] == 0} { error "clock_stats: no register clock pins on $clock" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Print the slow-corner arrival at clock gates, registers and macros
proc report_sink_classes {} {
  set classes {gate {} register {} macro {}}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      set class gate
      set pin_names CLK
    } elseif {[string match *DFF* $name] || [string match SDF* $name]} {
      set class register
      set pin_names CLK
    } elseif {[$master isBlock]} {
      set class macro
      set pin_names {clk wclk rclk}
    } else {
      continue
    }
    foreach pin_name $pin_names {
      set pin [get_pins -quiet "[$inst getName]/$pin_name"]
      if {[llength $pin] == 0} continue
      set value [get_property $pin arrival_max_rise]
      if {$value ne ""} { dict lappend classes $class $value }
    }
  }
  dict for {class values} $classes {
    if {[llength $values] == 0} continue
    set sorted [lsort -real $values]
    puts [format "cts: %-8s %6d pins, slow arrival min %.1f mean %.1f max %.1f ps" $class [llength $values] \
      [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
  }
}
