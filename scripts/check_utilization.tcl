# Waitara-RME utilization and outline
#
# openroad -exit -no_init scripts/check_utilization.tcl
# FLOORPLAN_DB names the database (default build/flow/floorplan.odb).

set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/flow/floorplan.odb"}]
set target 54.0
set tolerance 1.0

if {![file exists $database]} {
  puts "UTILIZATION FAIL: $database does not exist"
  exit 1
}

# Load the design
source flow/setup.tcl
puts "utilization: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "UTILIZATION FAIL: $database holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set micron2 [expr {double($dbu) * $dbu}]

# Sum the cell and macro areas; taps, fill and end caps occupy no logic area
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron2}]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set physical_area [expr {$physical_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Measure the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron2}]
if {$core_area <= 0} {
  puts "UTILIZATION FAIL: the core area is empty"
  exit 1
}
puts [format "utilization: die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "utilization: core %.3f x %.3f um, %.1f um2" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "utilization: %d cells %.1f um2, %d macros %.1f um2, taps and fill %.1f um2 left out" \
  $cells $cell_area $macros $macro_area $physical_area]

# Judge the utilization
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$cells == 0 || $macros == 0} {
  puts "UTILIZATION FAIL: $cells cells and $macros macros in $database"
  exit 1
}
if {abs($utilization - $target) > $tolerance} {
  puts [format "UTILIZATION FAIL: %.2f%% is not within %.0f point of %.0f%%" $utilization $tolerance $target]
  exit 1
}
puts [format "UTILIZATION PASS: %.2f%% is within %.0f point of %.0f%%" $utilization $tolerance $target]
