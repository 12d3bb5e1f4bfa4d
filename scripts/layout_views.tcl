# Waitara-RME layout views

# Read the settings
foreach name {LAYOUT_DB LAYOUT_DIR LAYOUT_TAG} {
  if {![info exists ::env($name)]} { error "layout_views: $name is not set" }
}
set database $::env(LAYOUT_DB)
if {![file exists $database]} { error "layout_views: $database does not exist" }
set image_dir $::env(LAYOUT_DIR)
set layout_tag $::env(LAYOUT_TAG)
file mkdir $image_dir

# Load the database
source flow/setup.tcl
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_x [expr {[[$block getDieArea] xMax] / double($micron)}]
set die_y [expr {[[$block getDieArea] yMax] / double($micron)}]
puts "layout_views: $database, die [format %.3f $die_x] x [format %.3f $die_y] um"

# Read the unit from a cell or net name
proc unit_of_name {name} {
  if {[regexp {^(?:clkbuf_[0-9_]*(?:f_)?)?(u_[A-Za-z0-9_]+)\\/} $name -> unit]} { return $unit }
  return ""
}

# Group digits in thousands
proc with_commas {count} {
  while {[regsub {^([0-9]+)([0-9]{3})} $count {\1,\2} count]} {}
  return $count
}

# Sort the standard cells and macros
set cells {}
set macro_insts {}
set unit_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_insts $inst
    continue
  }
  if {[$master getType] ne "CORE"} continue
  lappend cells $inst
  set unit [unit_of_name [$inst getName]]
  if {$unit ne ""} {
    dict set unit_of $inst $unit
  } else {
    lappend unnamed $inst
  }
}
puts "layout_views: [llength $cells] standard cells, [llength $macro_insts] macros,\
  [llength $unnamed] cells without a unit in their name"

# Collect the voting nets
set net_unit [dict create]
set net_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] > 40} continue
  set unit [unit_of_name [$net getName]]
  if {$unit ne ""} { dict set net_unit $net $unit }
  set members {}
  foreach iterm $iterms { lappend members [$iterm getInst] }
  dict set net_cells $net $members
}

# Give each unnamed cell the unit that most of its nets and neighbours have, until no cell changes.
# Synthesis flattens the hierarchy and names most of its own cells _NNNNNN_, so the unit is read from the
# connections, and a cell between two units goes to the one with more votes. Nets of more than 40 pins
# (resets, enables) are left out because they cross every unit.
set pass 0
while {[llength $unnamed] > 0} {
  incr pass
  set found [dict create]
  set left {}
  foreach inst $unnamed {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $net_cells $net]} continue
      if {[dict exists $net_unit $net]} { dict incr votes [dict get $net_unit $net] 2 }
      foreach other [dict get $net_cells $net] {
        if {[dict exists $unit_of $other]} { dict incr votes [dict get $unit_of $other] }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
    } else {
      dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  puts "layout_views: unit vote pass $pass, [dict size $found] cells placed, [llength $left] left"
  if {[dict size $found] == 0} break
  set unit_of [dict merge $unit_of $found]
  set unnamed $left
}

# Count the clock cells left without a unit
set unplaced_clock 0
foreach inst $unnamed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr unplaced_clock
      break
    }
  }
}

# Give the seven largest units a colour each and share one among the rest.
# The GUI's 16 highlight groups have fixed colours (orange is 8, pink 12, brown 13, indigo 14, turquoise 15),
# so the legend names them rather than sets them.
set unit_size [dict create]
dict for {inst unit} $unit_of { dict incr unit_size $unit }
set unit_colours {0 green 1 yellow 2 cyan 3 magenta 4 red 8 orange 12 pink}
set legend_units {}
set group_of_unit [dict create]
set other_units {}
set other_count 0
set index 0
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $unit_size] {
  if {$index < 7} {
    lassign [lrange $unit_colours [expr {2 * $index}] [expr {2 * $index + 1}]] group colour
    dict set group_of_unit $unit $group
    lappend legend_units [list $unit $count $colour]
  } else {
    dict set group_of_unit $unit 15
    lappend other_units $unit
    incr other_count $count
  }
  incr index
}
puts "layout_views: cells by unit"
foreach entry $legend_units { puts [format "  %-12s %7d  %s" {*}$entry] }
puts [format "  %-12s %7d  turquoise (%s)" "other units" $other_count [join $other_units ", "]]
puts [format "  %-12s %7d  brown (%d of them on clock nets)" "no unit" [llength $unnamed] $unplaced_clock]

# Trace the clock trees from their ports
set clock_kind [dict create]
set clock_counts [dict create core_clk 0 gated 0 cfg_clk 0]
set clock_buffers {}
set clock_gates {}
foreach port {core_clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "layout_views: no port $port" }
  set queue [list [list [$bterm getNet] $port]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net kind
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_kind $net]} continue
    dict set clock_kind $net $kind
    dict incr clock_counts $kind
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set gate [string match ICG* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set next [$output getNet]
        if {$next eq "NULL" || [$next getSigType] ne "CLOCK"} continue
        if {$gate} {
          lappend clock_gates $inst
          lappend queue [list $next [expr {$kind eq "cfg_clk" ? "cfg_clk" : "gated"}]]
        } else {
          lappend clock_buffers $inst
          lappend queue [list $next $kind]
        }
      }
    }
  }
}
set clock_buffers [lsort -unique $clock_buffers]
set clock_gates [lsort -unique $clock_gates]
set routed_clock_nets 0
dict for {net kind} $clock_kind {
  if {[$net getWire] ne "NULL"} { incr routed_clock_nets }
}
puts "layout_views: clock nets, core_clk [dict get $clock_counts core_clk] before the gates and\
  [dict get $clock_counts gated] behind them, cfg_clk [dict get $clock_counts cfg_clk],\
  $routed_clock_nets of them routed; [llength $clock_buffers] buffers, [llength $clock_gates] gates"

# Name a macro by its table and bank
proc macro_label {name} {
  set path [string map {\\ ""} $name]
  foreach {pattern label} {
    {u_posted/g_bank\[([0-9]+)\]\.u_pr/} PR
    {u_unexp/g_bank\[([0-9]+)\]\.u_uk/} UK
    {u_unexp/g_bank\[([0-9]+)\]\.u_ud_} UD
    {u_counter/g_bank\[([0-9]+)\]\.u_ct/} CT
  } {
    if {[regexp $pattern $path -> bank]} { return $label$bank }
  }
  if {[string match */u_pg_* $path]} { return PG }
  return [lindex [split $path /] end-1]
}

# Label the macros
proc label_macros {} {
  foreach inst $::macro_insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
    add_label -position [list $x $y] -color white -size 11 [macro_label [$inst getName]]
  }
}

# Write a legend row below the die
proc legend_row {row entries} {
  set step [expr {$::die_x / [llength $entries]}]
  set y [expr {-6.0 - 8.0 * $row}]
  set x 2.0
  foreach entry $entries {
    lassign $entry text colour
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 11 $text
    set x [expr {$x + $step}]
  }
}

# Start every view from an empty layout
proc clear_view {} {
  gui::clear_highlights -1
  gui::clear_labels
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Labels" visible true
}

# Save a view above its legend
proc save_view {name width rows {note ""}} {
  legend_row $rows [list [list [string trimright "$::database, $note" ", "] "#a0a0a0"]]
  set path [file join $::image_dir $name$::layout_tag.png]
  set bottom [expr {-3.0 - 8.0 * ($rows + 1)}]
  puts "layout_views: saving $path"
  save_image -width $width -area [list -3 $bottom [expr {$::die_x + 3}] [expr {$::die_y + 3}]] $path
  lappend ::pictures $path
}

# Draw the four views
proc draw_views {} {
  global cells macro_insts unit_of unnamed group_of_unit legend_units other_count unplaced_clock
  global clock_kind clock_counts clock_buffers clock_gates routed_clock_nets

  # Colour the standard cells by unit
  clear_view
  gui::set_display_controls "Instances/StdCells/*" visible true
  foreach inst $cells {
    if {[dict exists $unit_of $inst]} {
      gui::highlight_inst [$inst getName] [dict get $group_of_unit [dict get $unit_of $inst]]
    } else {
      gui::highlight_inst [$inst getName] 13
    }
  }
  label_macros
  set entries {}
  foreach entry $legend_units {
    lassign $entry unit count colour
    lappend entries [list "$unit [with_commas $count]" $colour]
  }
  legend_row 0 $entries
  legend_row 1 [list \
    [list "other units [with_commas $other_count]" turquoise] \
    [list "no unit [with_commas [llength $unnamed]], [with_commas $unplaced_clock] of them clock tree" brown] \
    [list "white outlines: SRAM macros" white]]
  save_view units 1200 2 "cells without a unit in their name take the unit of their neighbours"

  # Show the supply straps from M5 up, with M8 and M9 faint because they cover most of the block
  clear_view
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/Special Routing/*" visible true
  foreach {layer colour} {M5 "#ff5050ff" M6 "#50ff50ff" M7 "#40a0ffff" M8 "#ffffff40" M9 "#ffffff40"} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $colour
  }
  foreach inst $macro_insts { gui::highlight_inst [$inst getName] 14 }
  label_macros
  legend_row 0 {
    {"M5" "#ff5050"} {"M6" "#50ff50"} {"M7" "#40a0ff"} {"M8 and M9" "#c0c0c0"} {"SRAM macros" "#a070ff"}
  }
  save_view power_grid 1200 1

  # Show the clock nets with their buffers and gates
  clear_view
  gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
  foreach {kind group} {core_clk 2 gated 0 cfg_clk 3} {
    dict for {net net_kind} $clock_kind {
      if {$net_kind eq $kind} { gui::highlight_net [$net getName] $group }
    }
  }
  foreach inst $clock_buffers { gui::highlight_inst [$inst getName] 1 }
  foreach inst $clock_gates { gui::highlight_inst [$inst getName] 4 }
  label_macros
  legend_row 0 [list \
    [list "core_clk, [with_commas [dict get $clock_counts core_clk]] nets" cyan] \
    [list "gated core_clk, [with_commas [dict get $clock_counts gated]] nets" green] \
    [list "cfg_clk, [with_commas [dict get $clock_counts cfg_clk]] nets" magenta]]
  legend_row 1 [list \
    [list "clock buffers, [with_commas [llength $clock_buffers]]" yellow] \
    [list "clock gates, [with_commas [llength $clock_gates]]" red] \
    [list [expr {$routed_clock_nets > 0 ? "routed wires" : "flight lines, the nets are not routed"}] white]]
  save_view clock_tree 1200 2

  # Show the signal routing by layer over the macros
  clear_view
  foreach kind {Signal Clock Reset Scan "Tie off"} { gui::set_display_controls "Nets/$kind" visible true }
  gui::set_display_controls "Shape Types/Routing/*" visible true
  set entries {}
  foreach {layer colour} {M2 "#ffff40ff" M3 "#30d030d0" M4 "#ff4040a0" M5 "#ffa00080" M6 "#e040e060" M7 "#20e0e048"} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $colour
    lappend entries [list $layer [string range $colour 0 6]]
  }
  foreach inst $macro_insts { gui::highlight_inst [$inst getName] 7 }
  lappend entries {"SRAM macros" "#6080ff"}
  legend_row 0 $entries
  save_view routed 800 1
}

# Open the GUI offscreen for the views
set pictures {}
gui::show draw_views false

# Check the pictures
foreach path $pictures {
  if {![file isfile $path] || [file size $path] == 0} { error "layout_views: $path was not written" }
}

# Reduce the pictures to 256 colours, which keeps each under 400 kB
puts [exec python3 scripts/png_palette.py --limit 400000 \
  --comment "Written by scripts/layout_views.tcl (make layout-views) from $database" {*}$pictures]
