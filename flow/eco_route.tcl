# Waitara-RME route repair after the ECO

source flow/setup.tcl
read_db build/flow/eco.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Collect the signal nets named in the detailed route's last report
set report [open build/flow/route_drc.rpt]
set nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_route: net $name of the route report is not in eco.odb" }
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
}
close $report
puts "eco_route: [llength $nets] signal nets in the route's violations"

# Add the nets of the pins that an earlier attempt on this database stopped on with DRT-1231 (a pin without access
# point), which flow/eco_route.sh lists in build/flow/eco_route.pins: with their wires off too, the router finds
# access to them again
if {[file exists build/flow/eco_route.pins]} {
  set source [open build/flow/eco_route.pins]
  foreach line [split [read $source] \n] {
    if {$line eq ""} continue
    set split [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$split - 1}]]]
    if {$split < 0 || $inst eq "NULL"} { error "eco_route: no instance for the pin $line" }
    set iterm [$inst findITerm [string range $line [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_route: no net at the pin $line" }
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND}} { error "eco_route: the pin $line is on a supply net" }
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
  close $source
  puts "eco_route: [llength $nets] signal nets with those of the pins without access point"
}

# Take their wires out and route them again, on twelve threads as in the route stage
# The router keeps every other wire as it is and reads each net's guides from the database, so these nets follow
# their global routes again. It still visits every tile in its first pass, so this needs the route stage's memory.
foreach net $nets {
  puts "eco_route: rerouting [$net getName]"
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_thread_count 12
file delete build/flow/eco_route_drc.rpt
if {[llength $nets] > 0} {
  detailed_route -output_drc build/flow/eco_route_drc.rpt -verbose 1
}
set violations 0
if {[file exists build/flow/eco_route_drc.rpt]} {
  set report [open build/flow/eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "eco_route: $violations routing violations"
write_db build/flow/eco_route.odb
