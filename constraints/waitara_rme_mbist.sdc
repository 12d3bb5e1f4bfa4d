# Waitara-RME memory BIST mode

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name cfg_clk -period 2500 -waveform {0 1250} [get_ports cfg_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Allow 25 ps of skew between the core_clk and cfg_clk pins in either direction, because the crossings between them
# are timed as synchronous with aligned pins and lie inside the block
set_clock_uncertainty -setup 63 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 63 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 33 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 33 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Hold test_mode low because the reset synchronizers are in use during memory BIST
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low because the chains do not shift during memory BIST
set_case_analysis 0 [get_ports scan_en]

# Hold the BIST select high so that the macros see only the BIST controller
set_case_analysis 1 [get_pins u_mbist/u_select_buf/Y]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros twice as much because they have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# Lengthen the macros' setup and hold times by 10% for the same reason; OpenSTA applies the early check derate to
# hold checks, so both take 1.10
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl

# West streams on core_clk
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports {rts_tdata[*] rts_tvalid rcv_tdata[*] rcv_tvalid cpl_tdata[*] cpl_tvalid}]
set west_outputs [get_ports {rts_tready rcv_tready cpl_tready}]
set_input_delay {*}$core_outside -max 500 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 500 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East streams on core_clk
set east_inputs [get_ports {get_tready trg_tready}]
set east_outputs [get_ports {get_tdata[*] get_tvalid trg_tdata[*] trg_tvalid}]
set_input_delay {*}$core_outside -max 625 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 625 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# AXI4-Lite on cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]
set axil_inputs [get_ports {cfg_awaddr[*] cfg_awprot[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready cfg_araddr[*] cfg_arprot[*] cfg_arvalid cfg_rready cfg_rst_n}]
set axil_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*] cfg_rresp[*] cfg_rvalid cfg_irq}]
set_input_delay {*}$cfg_outside -max 1100 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 1100 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# Core reset and test ports on core_clk
set core_misc_inputs [get_ports {core_rst_n test_mode scan_en scan_in[*]}]
set core_misc_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 625 $core_misc_inputs
set_input_delay {*}$core_outside -min 0 $core_misc_inputs
set_output_delay {*}$core_outside -max 625 $core_misc_outputs
set_output_delay {*}$core_outside -min 0 $core_misc_outputs

# Resets
# Bound the core reset pin by one core period in place of recovery, because it reaches only the clear pins of its
# two two-stage synchronizers, one on core_clk and one on cfg_clk for the AXI4-Lite slave
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]

# Bound the cfg reset pin by one cfg_clk period in place of recovery, because it reaches only its own synchronizer
set_max_delay 2500 -ignore_clock_latency -from [get_ports cfg_rst_n]

# Skip removal on both reset pins, because the second synchronizer stage absorbs a release that lands on the clock edge
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
