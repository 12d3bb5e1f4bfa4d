# Waitara-RME: move clock tree buffers to their sinks' side of a macro
#
# The tree builder places a branch buffer at its branch point, and a branch point that falls on a macro is
# legalized to the macro's nearest edge, which may be the far side from the buffer's sinks. Run 031's
# clkbuf_6_3__f_core_clk stood at (44, 63) um, west of posted bank 0's macro, with all eight of its leaf buffers
# east of it: 39.7 fF of wire, and that branch about 150 ps late at SS. This step moves each tree buffer whose
# straight line to its sinks' centre crosses a macro to just beyond the macro's far edge on that line, so that the
# buffer's one input wire crosses the macro instead of its fanout. Buffers are taken from the leaves up, so that
# each branch sees where its children now stand. detailed_placement legalizes the moves afterwards.

# Return the macros' boxes, grown by a margin in database units
proc clock_place_macro_boxes {block margin} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc clock_place_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

proc clock_place_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Depth of each tree buffer below the clock root, by a walk from the root net through buffers
proc clock_place_buffers {root_net} {
  set order {}
  set pending [list [list $root_net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend order [list $inst [expr {$depth + 1}]]
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $order
}

# Move the buffers of the trees on root_nets; with report_only set, only list the moves. Returns the count.
proc place_clock_buffers {root_nets report_only} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The macros' halos are 2 um; the target stands 1 um past the halo
  set boxes [clock_place_macro_boxes $block [expr {2 * $dbu}]]
  set beyond [expr {1.0 * $dbu}]
  set moved 0
  foreach root_net $root_nets {
    set buffers [lsort -integer -decreasing -index 1 [clock_place_buffers [$block findNet $root_net]]]
    foreach entry $buffers {
      set inst [lindex $entry 0]
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [clock_place_centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count == 0} continue
      set cx [expr {$sum_x / $count}]
      set cy [expr {$sum_y / $count}]
      if {[clock_place_inside $cx $cy $boxes]} continue
      lassign [clock_place_centre $inst] bx by
      # Walk the line from the buffer to the sinks' centre in 0.5 um steps; the last point that leaves a macro is
      # the far edge
      set length [expr {hypot($cx - $bx, $cy - $by)}]
      set steps [expr {int($length / (0.5 * $dbu)) + 1}]
      set was_inside 0
      set exit_step -1
      for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$bx + ($cx - $bx) * $step / double($steps)}]
        set y [expr {$by + ($cy - $by) * $step / double($steps)}]
        set inside [clock_place_inside $x $y $boxes]
        if {$was_inside && !$inside} { set exit_step $step }
        set was_inside $inside
      }
      if {$exit_step < 0} continue
      set fraction [expr {min(1.0, $exit_step / double($steps) + $beyond / max($length, 1.0))}]
      set x [expr {round($bx + ($cx - $bx) * $fraction)}]
      set y [expr {round($by + ($cy - $by) * $fraction)}]
      puts [format "clock_place: %s (level %d, %d sinks) from (%.1f, %.1f) to (%.1f, %.1f) um, sinks' centre\
        (%.1f, %.1f) um" [$inst getName] [lindex $entry 1] $count [expr {$bx / $dbu}] [expr {$by / $dbu}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
      incr moved
      if {$report_only} continue
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
  }
  return $moved
}
