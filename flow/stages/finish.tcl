source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib wires.tcl]
source [file join $root flow lib eco_pass.tcl]
set_thread_count $threads

read_cells SS
read_db [file join $build $eco_last.odb]
require_routed_shapes [file join $build $eco_last.wires] "the final database"
write_db [file join $build 6_final.odb]
write_def [file join $build 6_final.def]
exec klayout -zz -r [file join $root flow lib routed_picture.py] -rd layout=[file join $build 6_final.def] \
    -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
    -rd picture=[file join $build final.png] -rd width=2400
write_verilog [file join $build 6_final.v]
write_verilog -include_pwr_gnd [file join $build 6_final_power.v]

# parasitics with the kit's extraction rules, after the database, the DEF and the netlists are
# written, since the extraction re-encodes the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit rcx_patterns.rules]
write_spef [file join $build 6_final.spef]

# the stream's layer map is the platform's; its LEF paths count from the DEF's folder
set lyt [file join $build klayout.lyt]
exec $::env(PYTHON_EXE) [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
    --template [file join $kit KLayout asap7.lyt] --output $lyt \
    --lef-files {*}[concat $tech_lef $cell_lefs $macro_lefs] --reference-dir $build
set cell_gds [lmap vt $vt_flavours {file join $kit gds asap7sc7p5t_28_${vt}_220121a.gds}]

# the memory release ships no layout of the macros, which stay black boxes
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=[file join $build 6_final.def] \
    -rd in_files=[join $cell_gds] -rd seal_file= -rd layer_map= \
    -rd out_file=[file join $build 6_final.gds] -rd tech_file=$lyt \
    -r [file join $::env(FLOW_HOME) util def2stream.py] >@ stdout 2>@ stderr
