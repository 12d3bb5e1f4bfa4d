# Waitara-RME ECO on the routed database: the last clock-slew, slew, setup and hold misses, closed by
# threshold-voltage swaps alone, on the extracted parasitics of the routed wires
# The kit draws the R, L and SL cells of one size alike but for their implant layers, so a swap keeps every pin
# and wire where it is, and the database needs no routing after it. A routing session on the routed database took
# 27 GB by a tenth of its first pass for 125 cleared nets, more than a whole route (run 035; runs 026 and 029).

# Start from the clock balance of flow/eco_clock.tcl, whose swaps move the clock arrivals that this stage times
source flow/setup.tcl
read_db build/flow/eco_clock.odb
set ::clock_tree_built 1
read_sdc flow/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Time the routed wires on the route stage's extraction, read back at both corners as sign-off reads its own
# The route stage's extraction read -4.4 ps of setup and -1.4 ps of hold where sign-off read -3.8 and -1.4 (run 034).
# This session does not extract: extraction drops the router's patches from the database, and a database written
# after it failed sign-off's DRC on 38,398 V1 enclosures and 4,574 M2 and M3 corner spacings (run 035).
source flow/eco_timing.tcl
read_spef -corner slow build/flow/route.spef
read_spef -corner fast build/flow/route.spef
eco_report before

# Margins over this view, in ps
set clock_slew_limit 72.0
set setup_margin 3.0
set hold_margin 2.0
set setup_room 10.0

# The master one threshold voltage faster (step 1) or slower (step -1) than an instance's, or NULL
set vt_ladder {R L SL}
proc vt_master {inst step} {
  global vt_ladder db
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base vt]} { return NULL }
  set index [expr {[lsearch -exact $vt_ladder $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_ladder]} { return NULL }
  return [$db findMaster ${base}_ASAP7_75t_[lindex $vt_ladder $index]]
}
set swaps [dict create]
proc vt_swap {inst master reason} {
  global swaps
  set from [[$inst getMaster] getName]
  $inst swapMaster $master
  if {[[$inst getMaster] getName] ne [$master getName]} { error "eco: [$inst getName] is still $from after its swap" }
  dict lappend swaps $reason "[$inst getName] $from [$master getName]"
}
proc swap_count {reason} {
  global swaps
  return [expr {[dict exists $swaps $reason] ? [llength [dict get $swaps $reason]] : 0}]
}
# The odb instance of a timing pin, or NULL for a port
proc eco_inst {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  return [expr {[llength $cells] == 1 ? [sta::sta_to_db_inst $cells] : "NULL"}]
}
# The timing pin of an odb pin; the odb name, escapes and all, matches as a pattern
proc eco_pin {iterm} {
  set pins [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pins] != 1} { error "eco: no single pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pins
}
# A logic cell: no register, clock gate or macro, and no driver of a clock net
proc eco_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  set name [$master getName]
  if {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}
# A pin's worst setup slack, or 1e6 ps where no constrained path passes it
proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

# The worst path under a margin whose endpoint has not been given up, or an empty string
proc next_path {delay corner margin given_up} {
  foreach candidate [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin] {
    if {![dict exists $given_up [get_full_name [get_property $candidate endpoint]]]} { return $candidate }
  }
  return ""
}

# Clock slew: a faster threshold voltage for each clock gate or buffer whose registers' clock pins read over
# 72 ps at SS
# Sign-off's limit is 60 ps at TT, and run 034's worst pin read 83.0 ps at SS and 62.1 ps at TT, a ratio of 1.34,
# so 72 ps at SS stands for about 54 ps at TT. Run 034's 20 worst were ICGx2 on four registers and ICGx5 on sixteen.
set slow_drivers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} continue
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [get_property [eco_pin $clock_iterm] slew_max] <= $clock_slew_limit} continue
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { dict set slow_drivers [[$iterm getInst] getName] [$iterm getInst] }
  }
}
dict for {name driver} $slow_drivers {
  set master [vt_master $driver 1]
  if {$master eq "NULL"} {
    puts "eco: clock driver $name ([[$driver getMaster] getName]) has no faster threshold voltage"
    continue
  }
  vt_swap $driver $master clock
}
puts "eco: [swap_count clock] clock drivers to a faster threshold voltage"

# Slew: the driver of each net with a pin over its slew limit goes one threshold voltage faster, for up to three
# rounds, since a faster flavour drives a sharper edge
# Run 037's route left 55 pins, nearly all on scan-enable nets, up to 44.8 ps over the 320 ps limit at SS, and
# three swaps left 28 of them up to 31.6 ps over, behind two drivers with no faster flavour.
proc slew_drivers {} {
  global block
  set report_file [file join [pwd] build/flow/eco_slew.rpt]
  report_check_types -max_slew -violators > $report_file
  set drivers [dict create]
  set source [open $report_file]
  foreach line [split [read $source] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set split [string last / $name]
    if {$split < 0} {
      set term [$block findBTerm $name]
    } else {
      set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
      if {$inst eq "NULL"} { error "eco: no instance for the slew violator $name" }
      set term [$inst findITerm [string range $name [expr {$split + 1}] end]]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco: no net at the slew violator $name" }
    set driver [[$term getNet] getFirstOutput]
    if {$driver ne "NULL"} { dict set drivers [[$driver getInst] getName] [$driver getInst] }
  }
  close $source
  file delete $report_file
  return $drivers
}
proc repair_slew {label} {
  for {set round 0} {$round < 3} {incr round} {
    set drivers [slew_drivers]
    if {[dict size $drivers] == 0} break
    set swapped 0
    dict for {name driver} $drivers {
      set master [vt_master $driver 1]
      if {$master eq "NULL"} continue
      vt_swap $driver $master $label
      incr swapped
    }
    if {$swapped == 0} break
  }
  puts "eco: [swap_count $label] net drivers to a faster threshold voltage for slew, [dict size [slew_drivers]] drivers left"
}
repair_slew slew

# Setup at SS: on each path under the margin, the logic cell with the longest delay goes one threshold voltage
# faster, until the path meets the margin or has no such cell left; the launching register goes faster last, and
# back again if any hold path from it falls under the hold margin
proc worst_hold_slack {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [eco_pin $iterm] slack_min]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}
# The worst setup and hold slacks of a register's data inputs and of its outputs
proc register_slacks {inst} {
  set slacks [dict create in_setup 1e6 in_hold 1e6 out_setup 1e6 out_hold 1e6]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isOutputSignal]} {
      set side out
    } elseif {[$iterm isInputSignal]} {
      set side in
    } else {
      continue
    }
    set pin [eco_pin $iterm]
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack]} {
        dict set slacks ${side}_$kind [expr {min([dict get $slacks ${side}_$kind], $slack)}]
      }
    }
  }
  return $slacks
}
# The clock pins of the registers and macros below a clock net, through its buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output NULL
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} { set output $candidate }
      }
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
# Move a register's clock by one threshold-voltage step of a driver in its clock tree: slower (-1) at a capturing
# register, faster (1) at a launching one, for the setup path to endpoint; the leaf's driver first, then up to two
# levels above it, each tried only where it clocks at most 300 registers
# Kept only if that path's setup slack improves and every register below the driver keeps each of its slacks, and
# the slew at its clock pin, at the margin or limit or, where it was past them already, where it was. Sign-off's worst paths, the repost queue's,
# had 66 ps of clock skew against them: launched at 400.1 ps and captured at 333.9 ps (run 038, route SPEF).
proc clock_skew_swap {register step endpoint} {
  global setup_margin hold_margin clock_slew_limit
  if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} { return 0 }
  set clock_net [[$register findITerm CLK] getNet]
  for {set level 0} {$level < 3 && $clock_net ne "NULL"} {incr level} {
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set driver [$driver getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} { return 0 }
    set sinks [clock_sinks $clock_net]
    if {[llength $sinks] > 300} { return 0 }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set next_net [[$driver findITerm $input] getNet]
    if {[vt_master $driver $step] ne "NULL"} {
      set registers {}
      foreach sink $sinks {
        lappend registers $sink [register_slacks [$sink getInst]] [get_property [eco_pin $sink] slew_max]
      }
      set before [setup_slack $endpoint]
      set from [$driver getMaster]
      vt_swap $driver [vt_master $driver $step] {setup clock}
      set kept [expr {[setup_slack $endpoint] > $before}]
      foreach {sink old old_slew} $registers {
        if {!$kept} break
        set new [register_slacks [$sink getInst]]
        foreach kind {in_setup in_hold out_setup out_hold} {
          set margin [expr {[string match *setup $kind] ? $setup_margin : $hold_margin}]
          if {[dict get $new $kind] < min([dict get $old $kind], $margin)} { set kept 0 }
        }
        if {[get_property [eco_pin $sink] slew_max] > max($old_slew, $clock_slew_limit)} { set kept 0 }
      }
      if {$kept} { return 1 }
      vt_swap $driver $from {setup clock undone}
    }
    set clock_net $next_net
  }
  return 0
}
set given_up [dict create]
for {set round 0} {$round < 400} {incr round} {
  set path_end [next_path max slow $setup_margin $given_up]
  if {$path_end eq ""} break
  set best NULL
  set best_delay -1
  set launch NULL
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [eco_inst $pin]
      if {$launch eq "NULL" && $inst ne "NULL" && ![eco_is_logic $inst] && ![[$inst getMaster] isBlock]} {
        set launch $inst
      }
      if {$inst ne "NULL" && [eco_is_logic $inst] && [vt_master $inst 1] ne "NULL" && $arrival - $previous > $best_delay} {
        set best $inst
        set best_delay [expr {$arrival - $previous}]
      }
    }
    set previous $arrival
  }
  set endpoint_pin [get_property $path_end endpoint]
  set endpoint [get_full_name $endpoint_pin]
  set slack [get_property $path_end slack]
  if {$best ne "NULL"} {
    vt_swap $best [vt_master $best 1] setup
    continue
  }
  if {$launch ne "NULL" && [vt_master $launch 1] ne "NULL"} {
    set from [$launch getMaster]
    vt_swap $launch [vt_master $launch 1] setup
    if {[worst_hold_slack $launch] >= $hold_margin} continue
    vt_swap $launch $from {setup undone}
  }
  # Last, the clocks: the capturing register's clock driver one step slower, or the launching register's one step
  # faster, kept only if the path gains and no register on that clock net falls under a margin that it met before
  if {[clock_skew_swap [eco_inst $endpoint_pin] -1 $endpoint_pin] ||
      ($launch ne "NULL" && [clock_skew_swap $launch 1 $endpoint_pin])} continue
  dict set given_up $endpoint $slack
}
if {$round == 400} { puts "eco: setup repair stopped after 400 rounds" }
puts "eco: [swap_count setup] cells to a faster threshold voltage for setup, [swap_count {setup clock}] clock drivers\
  moved, [swap_count {setup undone}] and [swap_count {setup clock undone}] swaps undone"
dict for {endpoint slack} $given_up { puts "eco: setup at $endpoint has no faster cell left ([format %.1f $slack] ps)" }

# Hold at FF, then at SS: on each path under the margin, the cell with the most setup slack goes one threshold
# voltage slower, a logic cell or else the launching register, then the capturing register, whose hold time
# differs by threshold voltage, and last the capturing register's clock driver goes one step faster; a swap goes
# back if its setup slack falls under the room kept, or if the endpoint's hold does not improve
# A port path has no launching register: scan_in[5] to u_get/g_entry[182].number_q[3]/SI reads +0.2 ps here
# and -1.4 ps in sign-off, behind three R hold buffers (run 035).
proc worst_setup_slack {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isOutputSignal] || [$iterm isInputSignal]} { set worst [expr {min($worst, [setup_slack [eco_pin $iterm]])}] }
  }
  return $worst
}
# The clock balance moves clocks at SS as well, and left u_counter/c4_word_q[30]/SI at -3.6 ps of hold there
# while FF read +3.6 ps (run 041), so each corner gets its own pass.
proc hold_slack {endpoint corner} {
  set ends [find_timing_paths -path_delay min -corner $corner -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e6}]
}
set given_up [dict create]
foreach hold_corner {fast slow} {
  for {set round 0} {$round < 400} {incr round} {
    set path_end [next_path min $hold_corner $hold_margin $given_up]
    if {$path_end eq ""} break
    # Read the path before any other timing query, which frees it
    set endpoint [get_property $path_end endpoint]
    set before [get_property $path_end slack]
    set path_pins [lmap point [get_property $path_end points] { get_property $point pin }]
    set options {}
    set outputs 0
    foreach pin $path_pins {
      if {[get_property $pin direction] ne "output"} continue
      set inst [eco_inst $pin]
      incr outputs
      if {$inst eq "NULL" || [vt_master $inst -1] eq "NULL" || ($outputs > 1 && ![eco_is_logic $inst])} continue
      set setup_slack [worst_setup_slack $inst]
      if {$setup_slack > $setup_room} { lappend options [list $inst $setup_slack] }
    }
    set options [lsort -real -decreasing -index 1 $options]
    set capture [eco_inst $endpoint]
    if {$capture ne "NULL" && [vt_master $capture -1] ne "NULL" && [worst_setup_slack $capture] > $setup_room} {
      lappend options [list $capture [worst_setup_slack $capture]]
    }
    set fixed 0
    foreach option $options {
      set inst [lindex $option 0]
      set from [$inst getMaster]
      vt_swap $inst [vt_master $inst -1] hold
      if {[worst_setup_slack $inst] >= $setup_room && [hold_slack $endpoint $hold_corner] > $before} { set fixed 1; break }
      vt_swap $inst $from undone
    }

    # Last, the capturing register's clock driver one step faster, kept only if every register on its clock net keeps
    # the setup margin and the hold margin of the paths that it launches
    if {!$fixed && $capture ne "NULL" && [$capture findITerm CLK] ne "NULL"} {
      set clock_net [[$capture findITerm CLK] getNet]
      set driver [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
      if {$driver ne "NULL" && [vt_master [$driver getInst] 1] ne "NULL"} {
        set driver [$driver getInst]
        set from [$driver getMaster]
        vt_swap $driver [vt_master $driver 1] {hold clock}
        set fixed [expr {[hold_slack $endpoint $hold_corner] > $before}]
        foreach iterm [$clock_net getITerms] {
          if {!$fixed} break
          if {![$iterm isInputSignal]} continue
          set register [$iterm getInst]
          if {[worst_setup_slack $register] < $setup_margin || [worst_hold_slack $register] < $hold_margin} { set fixed 0 }
        }
        if {!$fixed} { vt_swap $driver $from undone }
      }
    }
    if {!$fixed} {
      dict set given_up [get_full_name $endpoint] $before
    }
  }
  if {$round == 400} { puts "eco: hold repair at the $hold_corner corner stopped after 400 rounds" }
}
puts "eco: [swap_count hold] cells to a slower threshold voltage for hold, [swap_count {hold clock}] clock drivers faster,\
  [swap_count undone] swaps undone"
dict for {endpoint slack} $given_up { puts "eco: hold at $endpoint has no swap left ([format %.1f $slack] ps)" }

# Slew again, where a hold swap slowed a net's driver
repair_slew {slew after hold}

# List every swap and write the database, whose wires are those of the route stage; flow/eco_report.tcl times it
# in a session of its own, because this session's last report read -1464.3 ps of setup where a new session on the
# same database and parasitics read +8.6 ps (run 035)
dict for {reason list} $swaps {
  foreach swap $list { puts "eco: $reason swap $swap" }
}
write_db build/flow/eco.odb
