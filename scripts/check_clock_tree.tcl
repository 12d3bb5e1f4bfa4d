# Waitara-RME clock tree skew and insertion delay at one corner
#
# CLOCK_CORNER=slow|fast CLOCK_DB=FILE [CLOCK_SPEF=FILE] openroad -exit -no_init scripts/check_clock_tree.tcl
# scripts/check_clock_tree.sh runs both corners and gives the verdict.

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/final/waitara_rme.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set clocks {core_clk cfg_clk}
set skew_limit 50.0
set insertion_limit 400.0
set mean_difference_limit 50.0
set failures 0

proc fail {message} {
  global failures corner
  puts "clock-tree: $corner: FAIL $message"
  incr failures
}

if {![dict exists {slow SS fast FF} $corner]} {
  puts "clock-tree: corner $corner is neither slow nor fast"
  exit 1
}
foreach file [concat $database $spef] {
  if {![file exists $file]} {
    puts "clock-tree: $corner: $file does not exist"
    exit 1
  }
}

# Read the physical views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# Read the timing views of this corner alone, because a second corner would mix its latencies into the arrivals
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners $corner
set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
  }
}
foreach macro $macros {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}

# Read the design with the constraints of the built tree
puts "clock-tree: $corner: reading $database"
read_db $database
set ::clock_tree_built 1
read_sdc flow/flow.sdc
set_propagated_clock [all_clocks]

# Measure the tree without the OCV derates, which the insertion target already allows for
unset_timing_derate

# Take the extracted parasitics when given, else estimate the wires with clock nets on M5 as the flow does
if {$spef ne ""} {
  puts "clock-tree: $corner: parasitics from $spef"
  read_spef $spef
} else {
  puts "clock-tree: $corner: parasitics estimated from placement"
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Collect the macro clock pins by their Liberty view
set macro_pins {}
foreach macro $macros {
  set clock_pin_names {}
  foreach lib_pin [get_lib_pins */$macro/*] {
    if {[get_property $lib_pin is_clock]} { lappend clock_pin_names [get_name $lib_pin] }
  }
  if {[llength $clock_pin_names] == 0} {
    fail "$macro has no clock pin in its Liberty view"
  }
  foreach inst [get_cells -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[lsearch -exact $clock_pin_names [get_property $pin lib_pin_name]] >= 0} { lappend macro_pins $pin }
    }
  }
}
set macro_pin_names {}
foreach pin $macro_pins {
  dict set macro_pin_names [get_full_name $pin] 1
}
puts "clock-tree: $corner: [llength $macro_pins] macro clock pins"

# Read the rising arrivals at every register and macro clock pin of each clock
set means {}
set counted_macro_pins 0
foreach clock $clocks {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![dict exists $macro_pin_names [get_full_name $pin]]} { lappend sinks $pin }
  }
  set registers [llength $sinks]
  foreach pin $macro_pins {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} { lappend sinks $pin }
  }
  set macro_count [expr {[llength $sinks] - $registers}]
  incr counted_macro_pins $macro_count
  if {$registers == 0} {
    fail "$clock reaches no register"
    continue
  }

  # Take skew as the latest late arrival less the earliest early one, as report_clock_latency does
  set early {}
  set late {}
  set missing 0
  foreach pin $sinks {
    set min_arrival [get_property $pin arrival_min_rise]
    set max_arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $min_arrival] || ![string is double -strict $max_arrival]} {
      incr missing
      continue
    }
    lappend early [list $min_arrival [get_full_name $pin]]
    lappend late [list $max_arrival [get_full_name $pin]]
  }
  if {$missing > 0} { fail "$missing clock pins of $clock have no arrival" }
  if {[llength $late] == 0} continue

  lassign [lindex [lsort -real -index 0 $early] 0] earliest earliest_pin
  lassign [lindex [lsort -real -index 0 $late] end] latest latest_pin
  set sum 0.0
  foreach item $late { set sum [expr {$sum + [lindex $item 0]}] }
  set mean [expr {$sum / [llength $late]}]
  dict set means $clock $mean
  set skew [expr {$latest - $earliest}]
  puts [format "clock-tree: %s: %s %d registers, %d macro pins, arrival min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $corner $clock $registers $macro_count $earliest $mean $latest $skew]
  puts "clock-tree: $corner: $clock earliest at $earliest_pin, latest at $latest_pin"

  # Hold the slow corner to the tree targets
  if {$corner eq "slow"} {
    if {$skew > $skew_limit} { fail [format "%s skew %.1f ps is above %.0f ps" $clock $skew $skew_limit] }
    if {$latest > $insertion_limit} {
      fail [format "%s insertion delay %.1f ps is above %.0f ps" $clock $latest $insertion_limit]
    }
  }
}
if {$counted_macro_pins != [llength $macro_pins]} {
  fail "[expr {[llength $macro_pins] - $counted_macro_pins}] macro clock pins are on neither clock"
}

# Compare the mean insertion of the two trees
if {[dict size $means] == 2} {
  set difference [expr {abs([dict get $means core_clk] - [dict get $means cfg_clk])}]
  puts [format "clock-tree: %s: mean insertion difference %.1f ps" $corner $difference]
  if {$corner eq "slow" && $difference > $mean_difference_limit} {
    fail [format "mean insertion differs by %.1f ps, above %.0f ps" $difference $mean_difference_limit]
  }
}

if {$failures > 0} {
  puts "clock-tree: $corner: $failures failures"
  exit 1
}
puts "clock-tree: $corner: done"
