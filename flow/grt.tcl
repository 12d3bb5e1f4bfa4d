# Waitara-RME global routing and repair

source flow/setup.tcl
read_db build/flow/cts.odb
set ::clock_tree_built 1
read_sdc flow/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
# Wire capacitance fitted to the extraction, which reads it about 18% above the platform's values (runs 025, 029)
source flow/layer_rc.tcl
set_wire_rc -clock -layer M5

# Keep signals and clocks on M2 to M7, because M8 and M9 carry the top's grid and M1 holds the cell pins
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the double-spacing rule only on the upper levels of the two trunks
# The tree builder gives it to all 10,000 clock nets, and the global router then spent its congestion iterations
# taking it off one net at a time.
set cleared_rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[regexp {^clknet_[0-5]_[0-9_]+_(core|cfg)_clk$} [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr cleared_rules
}
puts "grt: double-spacing rule taken off $cleared_rules clock nets"

# Reserve routing capacity by layer
# M2 and M3 carry most pin escapes, and M5 to M7 lose tracks to the straps, which the router already sees as
# obstructions. With 10,000 clock nets after the gate clones, a reserve of 0.45 on M2 and 0.35 on M3 left the get
# arm's corner overflowing through eighteen iterations, while these values converged.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10

# Halve the capacity of the strip along the pin edge of the pending-get macro (u_get/u_pg_wide), which faces the
# logic across its 2 um halo alone, where every other pin edge faces a 14 um channel
# In run 033 the detailed router left its 3 violations within 0.3 um of that edge (M2 and M4 spacing to the macro,
# an M6 short), on nets that ran north and south past its pins: a 71 um scan net and the long-wire buffers' nets.
set block [ord::get_db_block]
set pg_box [[$block findInst {u_get\/u_pg_wide\/u_macro}] getBBox]
if {[[$block findInst {u_get\/u_pg_wide\/u_macro}] getOrient] ne "MY"} { error "grt: u_pg_wide is not mirrored" }
set dbu [$block getDbUnitsPerMicron]
set pin_strip [list [expr {[$pg_box xMax] / double($dbu)}] [expr {[$pg_box yMin] / double($dbu)}] \
  [expr {[$pg_box xMax] / double($dbu) + 3.0}] [expr {[$pg_box yMax] / double($dbu)}]]
foreach layer {M2 M3 M4 M5 M6} {
  set_global_routing_region_adjustment $pin_strip -layer $layer -adjustment 0.5
}
puts "grt: capacity halved on M2 to M6 over $pin_strip um"

# Buffers for nets with many loads, placed among groups of their loads before the global route, so that no insertion
# waits for the router's incremental update (the scan-enable split took 19 minutes after it in run 038)
# insert_buffer legalizes each new buffer through the detailed placer, whose grid exists only after its first run in
# a session: without it, the first insertion stopped with a floating point exception in dpl::Opendp::pointOffMacro
# (run 038); the placement is legal already, so this run moves no cell
source flow/fanout.tcl
detailed_placement
set split [split_scan_enable_nets 32 80 BUFx6f_ASAP7_75t_L]
puts "grt: [lindex $split 0] scan-enable nets split by [lindex $split 1] buffers"
estimate_parasitics -placement
set split [split_logic_nets 40 32 40 BUFx6f_ASAP7_75t_L 100]
puts "grt: [lindex $split 0] logic nets split by [lindex $split 1] buffers"
detailed_placement
check_placement -verbose

# Route globally, and stop with the congestion map on overflow
# Resistance-aware routing takes clock and double-spaced nets onto the upper, low-resistance layers. Without it, the
# router took clknet_5_1_0_core_clk from (44, 60) um round the north end of posted bank 0's macro on M4 and M5,
# 202 um of guides for a 32 um box, and that branch reached its registers about 110 ps after the rest: core_clk
# spread 168.7 ps at SS on run 032's tree, 82.1 ps with it, and no clock net with guides over twice its box
puts "grt: global route"
if {[catch {global_route -congestion_iterations 30 -congestion_report_file build/flow/congestion.rpt -verbose \
    -resistance_aware} message]} {
  write_db build/flow/grt_failed.odb
  error "grt: global route overflows, see build/flow/congestion.rpt: $message"
}

# Report the tree and timing on global-route parasitics, setup at SS and hold at SS and FF
source flow/clock_balance.tcl
source flow/eco_timing.tcl
estimate_parasitics -global_routing
report_clock_spread core_clk "global route"
report_clock_spread cfg_clk "global route"
eco_report grt_before

# Repair slew and capacitance with global-route parasitics
repair_design_all_modes 20

# Repair the worst tenth of the failing setup endpoints to a margin of 40 ps, then hold at both corners to 18 ps,
# and reroute the nets that legalization moved
# Detailed routing took 37.4 ps of setup and 21.1 ps of hold from what global route read in run 033. A hold margin
# of 25 ps asked for 10,410 endpoints, and its repair, at about 90 endpoints a minute and past its -max_iterations,
# was stopped after 57 minutes (run 034).
# Buffer removal is skipped: in run 033 it took place17031 out of the scan-enable tree, and the BUFx12f that was left
# drove 104 SE pins over 82.6 x 27.5 um, 129 pins over the slew limit that no later step repaired.
repair_timing -setup -setup_margin 40 -repair_tns 10 -skip_buffer_removal -verbose
set before_hold [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 18 -max_iterations 1000 -verbose
puts "grt: [expr {[llength [[ord::get_db_block] getInsts]] - $before_hold}] hold buffers"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/congestion_repair.rpt -resistance_aware
check_placement -verbose

# Repair setup once more on the rerouted nets, then the hold that it broke, because legalizing the hold buffers
# moved cells up to 20.8 um and took the worst path from -11.7 to -124.2 ps after rerouting (run 024)
# Repair slew and capacitance again on the rerouted nets first
estimate_parasitics -global_routing
eco_report grt_rerouted
repair_design_all_modes 20
repair_timing -setup -setup_margin 40 -repair_tns 10 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 18 -max_iterations 300 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/congestion_repair2.rpt -resistance_aware
check_placement -verbose

estimate_parasitics -global_routing
eco_report grt_after
report_design_area

# Check antennas; the ASAP7 technology LEF has no antenna rules and the kit has no diode cell
check_antennas -report_file build/flow/antennas.rpt
write_db build/flow/grt.odb
