# Waitara-RME buffers for nets with many loads, placed among groups of their loads before global routing

# Cut a list of places {x y payload} into groups of at most max_size whose width plus height is at most max_span um,
# by halving each group across its longer side at the median
proc fanout_groups {places max_size max_span} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $places] <= $max_size && $width + $height <= $max_span} {
    return [list $places]
  }
  if {[llength $places] < 2} {
    return [list $places]
  }
  set places [lsort -real -index [expr {$width >= $height ? 0 : 1}] $places]
  set half [expr {[llength $places] / 2}]
  return [concat [fanout_groups [lrange $places 0 [expr {$half - 1}]] $max_size $max_span] \
    [fanout_groups [lrange $places $half end] $max_size $max_span]]
}

# The place of an instance in um, with one of its terminals as an STA pin and as a database terminal
proc fanout_place {iterm units} {
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {$x / $units}] [expr {$y / $units}] \
    [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $iterm]
}

# Put each group of places behind a buffer of its own at the group's centroid, driven from net_name; returns the new
# buffers' input pins as places
proc fanout_buffer_groups {net_name groups buffer_cell prefix units} {
  upvar #0 ::fanout_buffer_count count
  set inputs {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins [lmap place $group {lindex $place 2}] \
      -location [list $x $y] -buffer_name ${prefix}_$count
    incr count
    # insert_buffer appends a number to the name, so the new buffer is found as the first load's driver
    set output [[[lindex $group 0 3] getNet] getFirstOutput]
    if {$output eq "NULL" || ![string match ${prefix}_* [[$output getInst] getName]]} {
      error "fanout: insert_buffer put no buffer before [get_full_name [lindex $group 0 2]]"
    }
    set buffer [$output getInst]
    lappend inputs [list $x $y [get_pins [$buffer getName]/A] [$buffer findITerm A]]
  }
  return $inputs
}

# Where a net reaches more than max_loads scan-enable pins of scan flops and clock gates, put those pins into groups
# of at most max_loads within max_span um, each behind a buffer of its own placed among them; the net's other loads,
# the buffers of the scan-enable tree, stay on its driver
# Global route reads such nets well under the slew limit, but after detailed routing a BUFx10 on 86 SE pins over
# 89 x 14 um read 0.365 ns at SS against 0.32, where no faster flavour or stronger cell fitted the routed wires
# (run 037, route stage and sign-off).
proc split_scan_enable_nets {max_loads max_span buffer_cell} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set ::fanout_buffer_count 0
  set added 0
  set split_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set places {}
    set driver ""
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SE" &&
          ([string match {SDF*} [$master getName]] || [string match {ICG*} [$master getName]])} {
        lappend places [fanout_place $iterm $units]
      } else {
        incr other
      }
    }
    if {$driver eq "" || [llength $places] <= $max_loads} continue
    set groups [fanout_groups $places $max_loads $max_span]
    puts [format "fanout: scan enable %s, %d pins into %d groups, %d other loads" [$net getName] [llength $places] \
      [llength $groups] $other]
    set inputs [fanout_buffer_groups [$net getName] $groups $buffer_cell scan_enable_split $units]
    incr added [llength $inputs]
    incr split_nets
  }
  return [list $split_nets $added]
}

# Where a signal net reaches more than min_loads logic inputs and its driver has at least min_slack ps of setup
# slack, put those inputs into groups of at most group_size within max_span um, each behind a buffer of its own
# placed among them; clock and clock-gate pins, register pins other than D, and macro pins stay on the driver
# Placement's repair sizes such drivers on estimated wires, and global route read them under the slew limit, but
# after routing a BUFx10 on 105 logic inputs over 15 x 8 um read 0.3899 ns at SS and a BUFx5 on 45 read 0.38 ns,
# against 0.32, with setup slack to spare (run 038, route stage). The slack guard, read on placement's estimate,
# keeps the extra buffer off paths that need the time; on run 038's tree database, more than 40 loads and 100 ps
# picked 424 nets, both of those among them, and left the worst setup slack where it was.
proc split_logic_nets {min_loads group_size max_span buffer_cell min_slack} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set added 0
  set split_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    if {[llength [$net getITerms]] <= $min_loads + 1} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set places {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || [string match {ICG*} $name] || $pin in {CLK SE SI RESETN SETN}
          || ([regexp {^(SDF|DFF|DHL|DLL)} $name] && $pin ne "D")} {
        incr other
      } else {
        lappend places [fanout_place $iterm $units]
      }
    }
    if {[llength $places] <= $min_loads} continue
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    if {![string is double -strict $slack] || $slack < $min_slack} continue
    set groups [fanout_groups $places $group_size $max_span]
    puts [format "fanout: logic %s, %d pins into %d groups, %d other loads, %.1f ps of slack" [$net getName] \
      [llength $places] [llength $groups] $other $slack]
    set inputs [fanout_buffer_groups [$net getName] $groups $buffer_cell logic_split $units]
    incr added [llength $inputs]
    incr split_nets
  }
  return [list $split_nets $added]
}
