# Extracts the routed layout's wires with the kit's rules, one set for every corner as at sign-off,
# for the ECO stage's decision session, which reads them after the constraints as the sign-off run
# does; the extraction runs in a session of its own, so that the decision session holds only the
# parasitics that it reads.
source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib extracted.tcl]
source [file join $root flow lib eco_pass.tcl]
set_thread_count $threads

read_cells SS
read_db [file join $build $eco_in.odb]
set_parasitics
define_process_corner -ext_model_index 0 X
extract_wires [file join $build ${eco_out}_routed.spef]
