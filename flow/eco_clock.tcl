# Waitara-RME clock balance on the routed database

# Read the slow corner alone and without derates, as make clock-tree does, because a second corner would mix its
# arrivals into the early ones
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners slow
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty -corner slow $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
foreach macro $macros {
  read_liberty -corner slow $platform_dir/lib/NLDM/$macro.lib
}
read_db build/flow/routed.odb
set ::clock_tree_built 1
read_sdc flow/flow.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef build/flow/route.spef
set db [ord::get_db]

# Window for every sink, in ps: the latest late arrival and the earliest early one
# The targets are 400 ps of insertion and 50 ps of skew, and 4 ps of each is kept for sign-off's own extraction.
# The slew limit at SS stands for about 54 ps at TT, where sign-off's limit is 60 ps (run 035).
set insertion_target 396.0
set skew_target 46.0
set latest_limit $insertion_target
set earliest_limit [expr {$latest_limit - $skew_target}]
set early_room 6.0
set slew_limit 72.0
set vt_ladder {R L SL}

# Collect core_clk's register and macro clock pins
set sink_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}
foreach macro $macros {
  set clock_pin_names {}
  foreach lib_pin [get_lib_pins */$macro/*] {
    if {[get_property $lib_pin is_clock]} { lappend clock_pin_names [get_name $lib_pin] }
  }
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] in $clock_pin_names} { dict set sink_pins [get_full_name $pin] $pin }
    }
  }
}

# Find each sink's clock drivers up to the root, and the sinks under each driver
set sink_count 0
set node_sinks [dict create]
set node_inst [dict create]
set node_leaf [dict create]
set node_parent [dict create]
set node_children [dict create]
dict for {name pin} $sink_pins {
  set sink($sink_count) $pin
  set iterm [sta::sta_to_db_pin $pin]
  set level 0
  set child ""
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set node [$inst getName]
    dict lappend node_sinks $node $sink_count
    dict set node_inst $node $inst
    if {$level == 0} { dict set node_leaf $node 1 }
    if {$child ne ""} {
      dict set node_parent $child $node
      dict set node_children $node $child 1
    }
    set child $node
    set iterm NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getMTerm] getName] in {A CLK}} {
        set iterm $candidate
      }
    }
    if {$iterm eq "NULL"} break
    incr level
  }
  incr sink_count
}
puts "clock-eco: $sink_count core_clk sinks under [dict size $node_sinks] clock cells"

# The master one threshold voltage faster (step 1) or slower (step -1), or NULL
proc vt_master {inst step} {
  global vt_ladder db
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base vt]} { return NULL }
  set index [expr {[lsearch -exact $vt_ladder $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_ladder]} { return NULL }
  return [$db findMaster ${base}_ASAP7_75t_[lindex $vt_ladder $index]]
}

# Read every sink's arrivals
proc read_arrivals {} {
  global sink sink_count late early
  for {set index 0} {$index < $sink_count} {incr index} {
    set late($index) [get_property $sink($index) arrival_max_rise]
    set early($index) [get_property $sink($index) arrival_min_rise]
  }
}
proc report_window {label} {
  global sink_count
  lassign [global_extremes] earliest latest
  set total [lindex [subtree [lsort -integer [array names ::late]] 0.0 0.0] 0]
  puts [format "clock-eco: %s: latest %.1f ps, earliest %.1f ps, skew %.1f ps, excess %.1f ps" $label $latest \
    $earliest [expr {$latest - $earliest}] $total]
}
proc max_sink_slew {indices} {
  global sink
  set worst 0.0
  foreach index $indices { set worst [expr {max($worst, [get_property $sink($index) slew_max])}] }
  return $worst
}

# Expected arrival step of a swap, by master and direction, as measured at the swapped cell's output; a first
# guess until a swap of that kind has been measured
set step_guess [dict create 1 -5.0 -1 9.0]
set step_seen [dict create]
proc expected_step {inst step} {
  global step_guess step_seen
  set key "[regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}],$step"
  if {[dict exists $step_seen $key]} { return [dict get $step_seen $key] }
  return [dict get $step_guess $step]
}
proc output_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  error "clock-eco: [$inst getName] has no output"
}

# Excess over the window of a driver's sinks unshifted and at two shifts, and their earliest and latest arrivals
proc subtree {indices up down} {
  global late early latest_limit earliest_limit
  set totals {0.0 0.0 0.0}
  set earliest 1e9
  set latest -1e9
  foreach index $indices {
    set earliest [expr {min($earliest, $early($index))}]
    set latest [expr {max($latest, $late($index))}]
    set position 0
    foreach shift [list 0.0 $up $down] {
      set over [expr {$late($index) + $shift - $latest_limit}]
      set under [expr {$earliest_limit - $early($index) - $shift}]
      lset totals $position [expr {[lindex $totals $position] + max($over, 0.0) + max($under, 0.0)}]
      incr position
    }
  }
  return [concat $totals $earliest $latest]
}
proc global_extremes {} {
  global sink_count late early
  set earliest 1e9
  set latest -1e9
  for {set index 0} {$index < $sink_count} {incr index} {
    set earliest [expr {min($earliest, $early($index))}]
    set latest [expr {max($latest, $late($index))}]
  }
  return [list $earliest $latest]
}

# Swap threshold voltages greedily, since the kit draws the three flavours of a cell alike and every wire stays
# Each round takes the swap that most reduces the excess over the window of the sinks below it. No swap may take a
# sink past the window or past the tree's present extremes, whichever is wider, and a leaf's slower swap goes back
# if its sinks' slew passes the limit.
read_arrivals
report_window before
set swaps {}
set rejected [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  set pass_swaps 0
  set out_of_window [dict create]
  set cache [dict create]
  for {set round 0} {$round < 2000} {incr round} {
    lassign [global_extremes] earliest latest
    set floor [expr {min($earliest_limit, $earliest)}]
    set ceiling [expr {max($latest_limit, $latest)}]
    set best ""
    set best_gain 0.5
    dict for {node indices} $node_sinks {
      if {![dict exists $cache $node]} {
        set inst [dict get $node_inst $node]
        set up ""
        set down ""
        if {[vt_master $inst 1] ne "NULL" && ![dict exists $out_of_window "$node,1"]} { set up [expected_step $inst 1] }
        if {[vt_master $inst -1] ne "NULL" && ![dict exists $out_of_window "$node,-1"] && ![dict exists $rejected $node]} {
          set down [expected_step $inst -1]
        }
        set figures {}
        if {$up ne "" || $down ne ""} {
          set figures [subtree $indices [expr {$up eq "" ? 0.0 : $up}] [expr {$down eq "" ? 0.0 : $down}]]
        }
        dict set cache $node [list $up $down $figures]
      }
      lassign [dict get $cache $node] up down figures
      if {$figures eq ""} continue
      lassign $figures now faster slower sub_earliest sub_latest
      foreach step {1 -1} shift [list $up $down] after [list $faster $slower] {
        if {$shift eq "" || $sub_earliest + $shift < $floor || $sub_latest + $shift > $ceiling} continue
        if {$now - $after > $best_gain} {
          set best [list $node $step]
          set best_gain [expr {$now - $after}]
        }
      }
    }
    if {$best eq ""} break
    lassign $best node step
    set inst [dict get $node_inst $node]
    set from [$inst getMaster]
    set key "[regsub {_ASAP7_75t_(R|L|SL)$} [$from getName] {}],$step"
    set before [output_arrival $inst]
    $inst swapMaster [vt_master $inst $step]
    set measured [expr {[output_arrival $inst] - $before}]
    set indices [dict get $node_sinks $node]
    if {$step < 0 && [dict exists $node_leaf $node] && [max_sink_slew $indices] > $slew_limit} {
      $inst swapMaster $from
      dict set rejected $node 1
      dict unset cache $node
      continue
    }

    # Read again the sinks under the swapped driver's parent, whose load changed with the swap, and forget the
    # figures of every driver above or below that parent, or of all once a new kind of swap is measured
    if {![dict exists $step_seen $key]} { set cache [dict create] }
    dict set step_seen $key $measured
    set changed [expr {[dict exists $node_parent $node] ? [dict get $node_parent $node] : $node}]
    set outside 0
    foreach index [dict get $node_sinks $changed] {
      set late($index) [get_property $sink($index) arrival_max_rise]
      set early($index) [get_property $sink($index) arrival_min_rise]
      if {$late($index) > $ceiling + 0.5 || $early($index) < $floor - 0.5} { set outside 1 }
    }

    # Take the swap back if a sink passed the window or the extremes after all
    if {$outside} {
      $inst swapMaster $from
      dict set out_of_window "$node,$step" 1
      foreach index [dict get $node_sinks $changed] {
        set late($index) [get_property $sink($index) arrival_max_rise]
        set early($index) [get_property $sink($index) arrival_min_rise]
      }
    }
    set stale [list $changed]
    while {[llength $stale]} {
      set stale_node [lindex $stale end]
      set stale [lrange $stale 0 end-1]
      dict unset cache $stale_node
      if {[dict exists $node_children $stale_node]} { lappend stale {*}[dict keys [dict get $node_children $stale_node]] }
    }
    set ancestor $changed
    while {[dict exists $node_parent $ancestor]} {
      set ancestor [dict get $node_parent $ancestor]
      dict unset cache $ancestor
    }
    if {$outside} continue
    lappend swaps "$node [$from getName] [[$inst getMaster] getName] [format %+.1f $measured]"
    incr pass_swaps
  }
  read_arrivals
  report_window "pass $pass, $pass_swaps swaps"

  # Slide the window down to the earliest sink, so that the next pass speeds up the latest, and start it a few ps
  # above that sink, so that the sinks just above it move later and give their parents room to speed up
  lassign [global_extremes] earliest latest
  set limit [expr {min($insertion_target, $earliest + $skew_target)}]
  if {$pass_swaps == 0 && $limit >= $latest_limit - 0.05} break
  if {$limit < $latest_limit - 0.05} {
    set latest_limit $limit
    set earliest_limit [expr {$earliest + $early_room}]
    puts [format "clock-eco: window now %.1f to %.1f ps" $earliest_limit $latest_limit]
  }
}

# List the sinks left outside the window, with the cell that drives each
set outside {}
for {set index 0} {$index < $sink_count} {incr index} {
  if {$late($index) > $latest_limit || $early($index) < $earliest_limit} {
    lappend outside [list $index [expr {max($late($index) - $latest_limit, $earliest_limit - $early($index))}]]
  }
}
puts "clock-eco: [llength $outside] sinks outside the window"
foreach item [lrange [lsort -real -decreasing -index 1 $outside] 0 19] {
  set index [lindex $item 0]
  set driver [[[sta::sta_to_db_pin $sink($index)] getNet] getFirstOutput]
  puts [format "clock-eco:   %s late %.1f early %.1f, driven by %s (%s)" [get_full_name $sink($index)] $late($index) \
    $early($index) [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
}

# List the swaps and write the database for the timing ECO
foreach swap $swaps { puts "clock-eco: swap $swap" }
puts "clock-eco: [llength $swaps] swaps"
write_db build/flow/eco_clock.odb
