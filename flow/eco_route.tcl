# Waitara-RME ECO routing: the nets that the timing ECO cleared are routed again on the saved database

source flow/setup.tcl
read_db build/flow/eco_placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail the nets without wires along the guides of the ECO's global route, keeping every other wire, the
# clock tree's included, in a session of its own without parasitics
set_thread_count 8
detailed_route -droute_end_iter 30 -output_drc build/flow/eco_drc.rpt -verbose 1
puts "eco: router markers in build/flow/eco_drc.rpt"
write_db build/flow/eco.odb

# Report on extracted parasitics of the patched wires
set ::clock_tree_built 1
read_sdc flow/flow.sdc
set_propagated_clock [all_clocks]
source flow/eco_timing.tcl
define_process_corner -ext_model_index 0 X
eco_extract build/flow/eco_after.spef
eco_report after
report_design_area
