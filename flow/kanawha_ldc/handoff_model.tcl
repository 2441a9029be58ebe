# Kanawha-LDC timing model at one corner
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/work
set corner $::env(HANDOFF_CORNER)
set name [string tolower $corner]
file mkdir $work_dir

# Load this corner alone, so that no arc takes another corner's delay
read_physical
read_corner_timing [list $corner]
read_db $build_dir/final.odb
read_spef $out_dir/$design.spef

# Drop the input drivers, which write_timing_model would add into every arc
set source [open $out_dir/$design.func.sdc]
set model_sdc [open $work_dir/$design.func.model.sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $model_sdc $line
}
close $source
close $model_sdc
read_constraints $work_dir/$design.func.model.sdc
puts "handoff_model: $corner, read the functional constraints without $dropped set_driving_cell lines"

# Write the model
write_timing_model -library_name ${design}_$name -cell_name $design $work_dir/$design.$name.written.lib

# Prepend the header
set written [open $work_dir/$design.$name.written.lib]
set body [read $written]
close $written
set lib [open $out_dir/$design.$name.lib w]
puts $lib "/* Kanawha-LDC timing model, functional mode, $corner corner"
puts $lib ""
puts $lib "   OpenSTA's write_timing_model wrote it from the final layout ($::env(FLOW_BUILD_DIR)/final.odb),"
puts $lib "   its extracted wires and $design.func.sdc without set_driving_cell, with the $corner Liberty alone."
puts $lib "   The arcs carry no on-chip variation derate and no clock uncertainty: the chip's constraints add them."
puts $lib "   The SRAM macros (fakeram_256x128, fakeram_256x64) have only a typical view, which serves every"
puts $lib "   corner, so each arc that passes through a macro is an estimate. */"
puts $lib ""
puts -nonewline $lib $body
close $lib
puts "handoff_model: wrote $design.$name.lib"

# Compare the model with the flat layout on the worst statistics input
if {$corner eq "SS"} {
  set path_end [lindex [find_timing_paths -from [get_ports stats_data*] -path_delay max -sort_by_slack] 0]
  set port [get_full_name [get_property [lindex [get_property $path_end points] 0] pin]]
  set clock [get_name [get_property $path_end endpoint_clock]]
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 2 > $work_dir/compare_flat.rpt

  # Setup time at the port that the flat layout asks for
  proc flat_setup {port edge period} {
    set path_end [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -sort_by_slack] 0]
    set slack [get_property $path_end slack]
    set arrival [get_property [lindex [get_property $path_end points] 0] arrival]
    return [expr {$period - $slack - $arrival}]
  }

  # Drop the clock uncertainty, which the model leaves to the chip's constraints
  set_clock_uncertainty -setup 0 [get_clocks $clock]
  set record [open $work_dir/compare_flat.txt w]
  puts $record "port $port"
  puts $record "clock $clock"
  puts $record [format "period_ps %.3f" $period]
  foreach edge {rise fall} {
    puts $record [format "flat_ocv_%s_ps %.3f" $edge [flat_setup $port $edge $period]]
  }

  # Repeat without the on-chip variation derates, which the model leaves out
  unset_timing_derate
  foreach edge {rise fall} {
    puts $record [format "flat_plain_%s_ps %.3f" $edge [flat_setup $port $edge $period]]
  }
  close $record
  puts "handoff_model: flat setup times of $port recorded"
}
