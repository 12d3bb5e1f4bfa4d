# Waitara-RME hand-off views

# Load one corner per session, because with several loaded the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set views_dir build/views
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir
puts "views: corner $corner ($kit_corner), writing to $views_dir"

# Physical views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# Timing views of this corner only; the macros have one typical view, which every corner reads
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
  }
}
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
set database build/flow/final/waitara_rme.odb
read_db $database
set ::clock_tree_built 1
set block [ord::get_db_block]

# Take the mode when this session writes one mode's constraints
set mode ""
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}

# Extract parasitics in the slow corner's session, which runs first, with the platform's single-corner rules
set spef_file $views_dir/waitara_rme.spef
if {$corner eq "slow" && $mode eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  puts "views: wrote waitara_rme.spef"
}

# Read the SPEF back in every session, because the delay calculation does not take the parasitics of
# extract_parasitics alone, and matches sign-off once they are read back
if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $database]} {
  error "views: $spef_file is missing or older than $database; the slow corner's session writes it"
}
read_spef $spef_file

# Write one mode's constraints as timed on the built tree, in a session of its own so that no other mode's
# case analysis stays behind
if {$mode ne ""} {
  read_sdc constraints/waitara_rme_$mode.sdc
  write_sdc -no_timestamp $views_dir/waitara_rme_$mode.sdc
  puts "views: wrote waitara_rme_$mode.sdc"
  exit
}

# Write the timing model from the functional constraints without set_driving_cell, because the model would
# otherwise count the port driver into every arc
set model_sdc_file $views_dir/timing_model_$corner.sdc
set source [open constraints/waitara_rme_func.sdc]
set model_sdc [open $model_sdc_file w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $model_sdc $line }
}
close $source
close $model_sdc
read_sdc $model_sdc_file
file delete $model_sdc_file
set_propagated_clock [all_clocks]

# Leave source latency out, because the top supplies its own
set_clock_latency -source 0 [all_clocks]
set model_file $views_dir/waitara_rme_$corner.lib
write_timing_model -library_name waitara_rme_$corner -cell_name waitara_rme $model_file.raw

# Repair the model: the die's area in place of the sum of the cell areas, on a line closed with the semicolon
# that write_timing_model leaves off, and VDD and VSS as supply pins with their voltages instead of signal inputs
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]]
set source [open $model_file.raw]
set text [read $source]
close $source
set repairs [list \
  area [regsub -all -line {^([ \t]*)area[ \t]*:[ \t]*[0-9.]+[ \t]*;?[ \t]*$} $text "\\1area : $die_area;" text] \
  voltage_map [regsub -line {^([ \t]*)nom_voltage[ \t]*:[ \t]*([0-9.]+)[ \t]*;[ \t]*$} $text \
    "&\n\\1voltage_map (VDD, \\2);\n\\1voltage_map (VSS, 0.0);" text] \
  VDD [regsub {\mpin\("VDD"\)\s*\{[^{}]*\}} $text \
    "pg_pin(\"VDD\") \{\n      voltage_name : VDD;\n      pg_type : primary_power;\n    \}" text] \
  VSS [regsub {\mpin\("VSS"\)\s*\{[^{}]*\}} $text \
    "pg_pin(\"VSS\") \{\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    \}" text]]
dict for {repair count} $repairs {
  if {$count != 1} { error "views: the timing model's $repair was found $count times, not once" }
}
set model [open $model_file w]
puts -nonewline $model $text
close $model
file delete $model_file.raw
puts "views: wrote waitara_rme_$corner.lib (area $die_area um2)"

# Write the corner-independent views once, from the slow session
if {$corner ne "slow"} { exit }

# Add the M8 straps to the supply pins, in this session only, so that the abstract shows every strap on which
# the top's M8 and M9 grid lands
foreach net_name {VDD VSS} {
  set bpins [[$block findBTerm $net_name] getBPins]
  if {[llength $bpins] != 1} { error "views: $net_name has [llength $bpins] pins, not one" }
  set added 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} { continue }
      odb::dbBox_create [lindex $bpins 0] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr added
    }
  }
  if {$added == 0} { error "views: $net_name has no M8 straps" }
  puts "views: $net_name pin takes $added M8 straps beside its M9 straps"
}

# Keep the obstructions of M1 to M7 alone, because M8 and M9 hold only the supply straps, which are pins
write_abstract_lef -bloat_occupied_layers $views_dir/waitara_rme.lef.raw
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set source [open $views_dir/waitara_rme.lef.raw]
set lef [open $views_dir/waitara_rme.lef w]
set in_obstruction 0
set keep 1
set kept {}
foreach line [split [string trimright [read $source] \n] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $obstruction_layers}]
    if {$keep} { lappend kept $layer }
  }
  if {$keep} { puts $lef $line }
}
close $source
close $lef
file delete $views_dir/waitara_rme.lef.raw
if {[lsort $kept] ne [lsort $obstruction_layers]} { error "views: the abstract obstructs $kept, not M1 to M7" }
puts "views: wrote waitara_rme.lef, obstructions on [join $kept {, }]"

# Write the netlist without the physical-only cells
set physical_only {TAPCELL_ASAP7_75t_L}
foreach tag {L R SL} {
  lappend physical_only FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
write_verilog -remove_cells $physical_only $views_dir/waitara_rme.v
puts "views: wrote waitara_rme.v"

# Write the pin order
source scripts/pin_order.tcl
