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
