# Waitara-RME scan insertion

# Replace every plain flop outside the reset synchronizers by the scan flop of the same drive
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[regexp {u_(core|cfg)_reset(_cfg)?\\?/} $name]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr replaced
  }
  puts "scan: replaced $replaced flops by SDFH scan flops"
  return $replaced
}

# Order flops along a serpentine of horizontal bands, west to east and back
proc serpentine_order {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitch scan flops into chains by location, every chain within one clock domain
proc stitch_scan_chains {chain_count clocks} {
  set block [ord::get_db_block]
  set band_height [expr {[$block getDbUnitsPerMicron] * 5}]

  # Collect scan flops by clock domain
  set domains {}
  set total 0
  foreach clock $clocks {
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst $register]
      if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    dict set domains $clock $flops
    incr total [llength $flops]
    puts "scan: [llength $flops] scan flops on $clock"
  }

  # Share the chains by flop count, at least one per domain
  set shares {}
  set given 0
  foreach clock $clocks {
    set count [expr {max(1, round(double($chain_count) * [llength [dict get $domains $clock]] / $total))}]
    dict set shares $clock $count
    incr given $count
  }
  set largest [lindex [lsort -decreasing -integer -stride 2 -index 1 $shares] 0]
  dict incr shares $largest [expr {$chain_count - $given}]

  # Cut each domain's serpentine into equal chains and connect them port to port
  set chain 0
  foreach clock $clocks {
    set ordered [serpentine_order [dict get $domains $clock] $band_height]
    set count [dict get $shares $clock]
    set size [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set members [lrange $ordered [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
      connect_chain $block $chain $members
      puts "scan: chain $chain on $clock has [llength $members] flops"
      incr chain
    }
  }
}

# Connect one chain from scan_in[index] to scan_out[index], freeing the tie on the output
proc connect_chain {block index members} {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_[$flop getId]"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  release_tie $tie_net

  # Drive the port through a buffer beside it, because the last flop's output can also feed logic
  # Run 037's chain 22 ended on a flop whose output fed three gates, and sign-off's port check failed on scan_out[22].
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_buffered_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  set core [$block getCoreArea]
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Remove a tie net, and its tie cell, once nothing else hangs on it
proc release_tie {net} {
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
  }
  if {$loads > 0} return
  foreach iterm $drivers {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $net
}
