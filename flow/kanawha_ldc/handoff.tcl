# Kanawha-LDC hand-off views
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/work
file mkdir $work_dir

read_physical
read_db $build_dir/final.odb
set block [ord::get_db_block]
puts "handoff: read $::env(FLOW_BUILD_DIR)/final.odb"

# Find the notch, and check that its routing obstructions start at its edges
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set notch [list [$box xMin] [$box yMin]]
  }
}
if {$notch eq ""} {
  error "handoff: no notch blockage at the northeast corner of the die"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    if {[$box xMin] != [lindex $notch 0] || [$box yMin] != [lindex $notch 1]} {
      error "handoff: the routing obstruction on [[$box getTechLayer] getName] starts at [$box xMin] [$box yMin], not at the notch corner [join $notch]"
    }
    lappend obstructed [[$box getTechLayer] getName]
  }
}
if {$obstructed eq ""} {
  error "handoff: no routing obstruction in the notch"
}

# Write the netlists
set physical_only {FILLER* DECAP* TAPCELL*}
write_verilog -remove_cells $physical_only $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/$design.lvs.v
puts "handoff: wrote $design.v without $physical_only and $design.lvs.v with every cell and supply"

# Extract the routed wires as the flow does, one process corner for SS, TT and FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
file delete $design.totCap
puts "handoff: wrote $design.spef"

# Write the abstract with every used layer blocked over the whole die
write_abstract_lef -bloat_occupied_layers $work_dir/$design.abstract.lef
puts "handoff: wrote the abstract"

# Record the outline for the LEF and the checks
set outline [open $work_dir/outline.txt w]
puts $outline "dbu [$block getDbUnitsPerMicron]"
puts $outline "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $outline "notch [join $notch]"
close $outline
puts "handoff: die [$die xMax] x [$die yMax], notch from $notch (database units), obstructed from its edges on [lsort $obstructed]"
