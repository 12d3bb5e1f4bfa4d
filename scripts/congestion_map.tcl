# Waitara-RME routing congestion map of a global-routed database
#
# Routes the database globally again with the layer reserves of flow/grt.tcl, prints the router's usage table
# by layer, and saves the router's congestion heat map as a picture. Run with `openroad -exit` and
# QT_QPA_PLATFORM=offscreen: CONGESTION_DB names the database, CONGESTION_PNG the picture.

foreach name {CONGESTION_DB CONGESTION_PNG} {
  if {![info exists ::env($name)]} { error "congestion: $name is not set" }
}
set database $::env(CONGESTION_DB)
if {![file exists $database]} { error "congestion: $database does not exist" }

source flow/setup.tcl
read_db $database
set_routing_layers -signal $signal_layers -clock $clock_layers

source scripts/grt_reserves.tcl
apply_grt_reserves

global_route -congestion_iterations 30 -verbose -resistance_aware

proc save_congestion_map {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -width 900 $::env(CONGESTION_PNG)
  puts "congestion: wrote $::env(CONGESTION_PNG)"
}
gui::show save_congestion_map false
