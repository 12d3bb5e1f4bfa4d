# Waitara-RME final database and GDS

source flow/setup.tcl
# The routed database after its ECO and route repair
read_db build/flow/eco_route.odb
set final_dir build/flow/final
file mkdir $final_dir

# Fill every row, around the taps, with fill of each threshold voltage, because the placer keeps implants apart
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

# Connect supplies of the fill and every added cell
global_connect

# Write the database, DEF and netlist
write_db $final_dir/waitara_rme.odb
write_def $final_dir/waitara_rme.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] \
  $final_dir/waitara_rme.v

# Write the KLayout technology with LEF paths relative to the DEF's folder, which is where KLayout looks for them
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  lappend lef_files $platform_dir/lef/$macro.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $final_dir/klayout.lyt --lef-files {*}$lef_files --reference-dir $final_dir

# Stream the GDS with the cells' layouts merged in; the SRAM and register-file macros have no layout
set gds_files {}
foreach tag $vt_tags {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
puts "finish: streaming $final_dir/waitara_rme.gds"
exec klayout -zz -rd design_name=waitara_rme -rd in_def=$final_dir/waitara_rme.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$final_dir/waitara_rme.gds -rd tech_file=$final_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: done"
