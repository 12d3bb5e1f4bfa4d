# Waitara-RME detailed routing

source flow/setup.tcl
read_db build/flow/grt.odb
set ::clock_tree_built 1
read_sdc flow/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail on twelve threads, a fixed count so that runs repeat exactly; the memory follows the design, not
# the thread count (run 022)
set_thread_count 12
puts "route: detailed route on 12 threads"

# The router's passes are capped at 30 of its 64, so that a run fits in a session; what is left shows in the report
detailed_route -droute_end_iter 30 -output_drc build/flow/route_drc.rpt -verbose 1
set violations 0
if {[file exists build/flow/route_drc.rpt]} {
  set report [open build/flow/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "route: $violations routing violations"
write_db build/flow/routed.odb

# Report timing on extracted parasitics read back at each corner, as sign-off reads them, after the database is
# written because extraction drops the router's patches
source flow/eco_timing.tcl
define_process_corner -ext_model_index 0 X
eco_extract build/flow/route.spef
eco_report route
