# Kanawha-LDC timing report at one corner
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set corner $::env(REPORT_CORNER)
set out_dir $::env(REPORT_DIR)
file mkdir $out_dir

read_physical
read_corner_timing [list $corner]
read_db $::env(REPORT_ODB)
source $derived_dir/setRC.tcl

# Take wire parasitics from extraction of the routed wires or from the placement.
# They come before the constraints, which choose each port's reference register by its clock arrival.
if {$::env(REPORT_PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$design.spef
  read_spef $out_dir/$design.spef

  # Extraction leaves a capacitance summary in the working folder
  file delete $design.totCap
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Time the clocks as built once the tree exists
set ::clock_tree_built $::env(REPORT_TREE)
read_constraints $sdc_func

# Report slack
set summary [open $out_dir/summary.rpt w]
puts $summary [format "corner %s" $corner]
foreach {name side} {setup max hold min} {
  puts $summary [format "%s_wns_ps %.1f" $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts $summary [format "%s_tns_ps %.1f" $name [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# Measure the slew at every clock pin of a register or a memory
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > 60.0} {
    incr over
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $summary [format "clock_pin_slew_max_ps %.1f at %s" $worst_slew $worst_pin]
puts $summary "clock_pins_over_60ps $over"

# Measure each clock's register arrivals against their mean
if {$::clock_tree_built} {
  set latencies [::clock_arrival::latencies]
  foreach clock [lsort [dict keys $latencies]] {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      dict for {name seconds} $corners {
        lappend times [expr {$seconds * 1e12}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set deviation [expr {max($high - $mean, $mean - $low)}]
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set allowed [expr {max(30.0, 0.05 * $period)}]
    set outside 0
    foreach time $times {
      if {abs($time - $mean) > $allowed} {
        incr outside
      }
    }
    puts $summary [format "latency %-8s registers %5d mean %6.1f min %6.1f max %6.1f deviation %5.1f ps, %d beyond %.0f ps" \
                     $clock [llength $times] $mean $low $high $deviation $outside $allowed]
  }
}
close $summary
puts [exec cat $out_dir/summary.rpt]
