# Waitara-RME libraries and technology

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set vt_tags {L R SL}

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# Timing views at the slow and fast corners
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# Cells kept out of repair, and signal layers, applied once a design is loaded
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set signal_layers M2-M7
set clock_layers M4-M7

# Repair slew and capacitance with test_mode and the BIST select free, because repair_design skips nets that the
# functional case analysis holds constant, and those switch in scan shift and memory BIST
proc repair_design_all_modes {margin} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_pins u_mbist/u_select_buf/Y]
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_pins u_mbist/u_select_buf/Y]
}
