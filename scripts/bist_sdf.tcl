# Waitara-RME BIST delays
#
# BIST_CORNER=slow|fast BIST_DB=FILE BIST_WORK=DIR openroad -exit -no_init scripts/bist_sdf.tcl

set corner $::env(BIST_CORNER)
set database $::env(BIST_DB)
set work $::env(BIST_WORK)
if {![dict exists {slow SS fast FF} $corner]} {
  puts "bist-sdf: corner $corner is neither slow nor fast"
  exit 1
}
if {![file exists $database]} {
  puts "bist-sdf: $database does not exist"
  exit 1
}
set kit_corner [dict get {slow SS fast FF} $corner]
file mkdir $work

# Read the physical views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# Read this corner's timing views alone, because a second corner would leak its delays into the SDF
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
  }
}
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Load the routed design in the BIST mode
puts "bist-sdf: $corner: reading $database"
read_db $database
set ::clock_tree_built 1
read_sdc constraints/waitara_rme_mbist.sdc
set_propagated_clock [all_clocks]

# Keep the delays free of the OCV derates, because the simulation stands for one die
unset_timing_derate

# Extract the routed wires with the platform's rules
puts "bist-sdf: $corner: extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/waitara_rme_$corner.spef
read_spef $work/waitara_rme_$corner.spef

# Write the delays
write_sdf -divider . -digits 4 -no_timestamp $work/waitara_rme_$corner.sdf
if {![file exists $work/waitara_rme_$corner.sdf]} {
  puts "bist-sdf: $corner: no SDF written"
  exit 1
}
puts "bist-sdf: $corner: wrote $work/waitara_rme_$corner.sdf"
