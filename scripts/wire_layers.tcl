# Waitara-RME: routed wire length by layer and via count by bottom layer of every tenth signal net, for
# scripts/fit_layer_rc.py; run as WIRE_DB=routed.odb WIRE_OUT=file openroad -exit scripts/wire_layers.tcl
source flow/setup.tcl
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(WIRE_OUT) w]
set index 0
set written 0
foreach net [$block getNets] {
  incr index
  if {$index % 10 != 0 || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set lengths [dict create]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        dict incr lengths V[[$via getBottomLayer] getName]
        continue
      }
      # A segment's box runs its length plus half its width at each end
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
      dict set lengths $layer [expr {[dict get $lengths $layer] + (max($dx, $dy) - min($dx, $dy)) / double($dbu)}]
    }
  }
  puts $out "[$net getName] $lengths"
  incr written
}
close $out
if {$written == 0} { error "wire_layers: no routed signal net in $::env(WIRE_DB)" }
puts "wire_layers: $written nets written to $::env(WIRE_OUT)"
