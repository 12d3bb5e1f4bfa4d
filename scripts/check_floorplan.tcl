# Waitara-RME floorplan and scan check
#
# openroad -exit -no_init scripts/check_floorplan.tcl
# PLACED (default build/flow/placed.odb, or a DEF) and FLOORPLAN (default build/flow/floorplan.odb) name the inputs.

set placed_file [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/flow/placed.odb"}]
set floorplan_file [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "build/flow/floorplan.odb"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Read one database or DEF
proc load_design {file} {
  if {![file exists $file]} { error "check: $file does not exist" }
  if {[file extension $file] eq ".def"} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} { read_lef $platform_dir/lef/$macro.lef }
    read_def $file
  } else {
    read_db $file
  }
  return [ord::get_db_block]
}

# Core outline at the floorplan
puts "check: core outline of $floorplan_file"
if {![file exists $floorplan_file]} { error "check: $floorplan_file does not exist" }
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts [format "check: core %.2f x %.2f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 2.0) > 0.05} { fail [format "core aspect %.3f is not 2:1 with the long side east-west" $aspect] }

# Placed design
puts "check: layout of $placed_file"
set block [load_design $placed_file]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Macros: role, path, orientation, edge
set expected {
  PR0 {u_posted/g_bank\[0\]\.u_pr/u_macro$} MY south
  PR1 {u_posted/g_bank\[1\]\.u_pr/u_macro$} R0 south
  PR2 {u_posted/g_bank\[2\]\.u_pr/u_macro$} MY south
  PR3 {u_posted/g_bank\[3\]\.u_pr/u_macro$} R0 south
  UK0 {u_unexp/g_bank\[0\]\.u_uk/u_macro$} MY south
  UK1 {u_unexp/g_bank\[1\]\.u_uk/u_macro$} R0 south
  UD0 {u_unexp/g_bank\[0\]\.u_ud_wide/u_macro$} MY south
  UD1 {u_unexp/g_bank\[1\]\.u_ud_wide/u_macro$} R0 south
  PG {u_get/u_pg_wide/u_macro$} MY south
  UD0N {u_unexp/g_bank\[0\]\.u_ud_narrow/u_macro$} MY north
  UD1N {u_unexp/g_bank\[1\]\.u_ud_narrow/u_macro$} R0 north
  PGN {u_get/u_pg_narrow/u_macro$} MY north
  CT0 {u_counter/g_bank\[0\]\.u_ct/u_macro$} MY north
  CT1 {u_counter/g_bank\[1\]\.u_ct/u_macro$} R0 north
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach {role pattern orientation edge} $expected {
    if {[regexp $pattern [plain_name $inst]]} { dict set macros $role $inst }
  }
}
puts "check: [dict size $macros] of 14 macros found"
foreach {role pattern orientation edge} $expected {
  if {![dict exists $macros $role]} {
    fail "no macro for $role"
    continue
  }
  set inst [dict get $macros $role]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} { fail "$role is [$inst getOrient], not $orientation" }
  if {$edge eq "south" && [$box yMin] != [$core yMin]} { fail "$role is not flush with the south core edge" }
  set below_top [expr {[$core yMax] - [$box yMax]}]
  if {$edge eq "north" && ($below_top < 0 || $below_top >= round(0.048 * $dbu))} {
    fail "$role is not flush with the north core edge"
  }
}

# South row order and pin channels
set previous ""
foreach role {PR0 PR1 PR2 PR3 UK0 UK1 UD0 UD1 PG} {
  if {![dict exists $macros $role]} continue
  set box [[dict get $macros $role] getBBox]
  if {$previous ne ""} {
    lassign $previous previous_role previous_box
    if {[$box xMin] <= [$previous_box xMax]} { fail "$role is not east of $previous_role" }
    if {$previous_role in {PR0 PR2 UK0 UD0}} {
      set channel [expr {double([$box xMin] - [$previous_box xMax]) / $dbu}]
      if {$channel < 12.0} { fail [format "channel %s|%s is %.2f um, under 12" $previous_role $role $channel] }
    }
  }
  set previous [list $role $box]
}
puts "check: macro row and orientations done"

# Keep-outs: no standard cell within 2 um of a macro
set halo [expr {round(2.0 * $dbu) - 1}]
set keep_outs {}
dict for {role inst} $macros {
  set box [$inst getBBox]
  lappend keep_outs [list $role [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out role x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {$intruders < 5} { fail "[plain_name $inst] lies in the keep-out of $role" }
      incr intruders
    }
  }
}
if {$unplaced > 0} { fail "$unplaced cells are not placed" }
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells lie in macro keep-outs" }
puts "check: keep-outs done"

# Pin sides per group
set sides {
  west {rts_* rcv_* cpl_*}
  east {get_* trg_*}
  north {cfg_* core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
}
set heights {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] == [$die xMin]} { set side west }
  if {[$box xMax] == [$die xMax]} { set side east }
  if {[$box yMax] == [$die yMax]} { set side north }
  if {[$box yMin] == [$die yMin]} { set side south }
  foreach {wanted patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $side ne $wanted} { fail "$name is on the $side edge, not $wanted" }
    }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} { fail "$name has a pin above M7" }
    }
  }
  set group [lindex [split $name _] 0]
  dict lappend heights $group [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }
if {!([mean [dict get $heights rcv]] > [mean [dict get $heights rts]] && \
      [mean [dict get $heights rts]] > [mean [dict get $heights cpl]])} {
  fail "west pins are not receives, RTS, completions from north to south"
}
if {!([mean [dict get $heights get]] > [mean [dict get $heights trg]])} { fail "triggers are not south of get requests" }
puts "check: pin sides done"

# Signal routing on M7 and below in the flow's settings; a placed design has no signal wires yet
set setup [open flow/setup.tcl]
set settings [read $setup]
close $setup
if {![regexp {set signal_layers M2-M7} $settings]} { fail "the flow's signal layers are not M2 to M7" }
puts "check: routing layers done"

# Scan chains: walk each from scan_out back to scan_in through buffers and inverters
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}
set chained 0
for {set index 0} {$index < 32} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    fail "scan_out\[$index\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set roots {}
  set last ""
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$index\]"} { set ended 1 }
    }
    if {$ended} break
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      if {$last eq ""} { set last $cell }
      incr length
      dict set roots [clock_root $cell] 1
      set net [[$cell findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  if {!$ended} { fail "chain $index does not reach scan_in\[$index\]" }
  if {$length == 0} { fail "chain $index holds no scan flop" }
  if {[dict size $roots] != 1} { fail "chain $index spans clocks [dict keys $roots]" }
  if {$last ne "" && [regexp {reset(_cfg)?/stage1} [plain_name $last]]} { fail "chain $index ends on a synchronizer's first stage" }
  incr chained $length
  puts "check: chain $index has $length flops on [dict keys $roots]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} { fail "$chained flops are chained, of $scan_flops scan flops" }
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]] && ![regexp {u_(core|cfg)_reset(_cfg)?/} [plain_name $inst]]} { incr plain_flops }
}
if {$plain_flops > 0} { fail "$plain_flops flops outside the reset synchronizers have no scan" }
puts "check: scan chains done"

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
