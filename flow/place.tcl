# Waitara-RME placement

source flow/setup.tcl
source flow/scan.tcl
read_db build/flow/pdn.odb
read_sdc flow/flow.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Insert well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0
global_connect

# Place globally, timing-driven
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.62

# Stitch the chains now that the flops have locations
stitch_scan_chains 32 {core_clk cfg_clk}

# Buffer the ports after stitching, so that every scan port gets its buffer too
buffer_ports -inputs -outputs

# Give every tie load a tie cell of its own, because one tie from synthesis drives over a hundred buffers
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$tie_pin] 0]
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalize
detailed_placement

# Repair the slew that legalization leaves with test_mode and the BIST select free, because repair_design skips
# nets that the functional case analysis holds constant, and those switch in scan shift and memory BIST
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins u_mbist/u_select_buf/Y]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins u_mbist/u_select_buf/Y]
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db build/flow/placed.odb
