# Kanawha-LDC extraction of a routed database
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads

read_physical
read_timing
read_db $::env(EXTRACT_ODB)
source $derived_dir/setRC.tcl

# Extract the routed wires into a SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# Extraction leaves a capacitance summary in the working folder
file delete $design.totCap
