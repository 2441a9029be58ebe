# Kanawha-LDC finishing
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
source $root/flow/common/fill.tcl
set_thread_count $threads
set out_dir $build_dir/final
file mkdir $out_dir

read_physical
read_db $build_dir/eco.odb

# Fill every gap that repair left
fill_gaps

# Stop on an unrouted net
if {![design_is_routed -verbose]} {
  error "finish: the design has unrouted nets"
}

# Count the cells by kind
set block [ord::get_db_block]
array set count {logic 0 tap 0 fill 0 decap 0 macro 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr count(macro)
  } elseif {[string match TAPCELL* $name]} {
    incr count(tap)
  } elseif {[string match DECAP* $name]} {
    incr count(decap)
  } elseif {[string match FILLER* $name]} {
    incr count(fill)
  } else {
    incr count(logic)
  }
}
puts "finish: $count(logic) cells, $count(macro) macros, $count(tap) taps, $count(decap) decaps, $count(fill) fillers"
tee -file $out_dir/utilization.rpt {report_design_area}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
