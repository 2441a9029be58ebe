# Kanawha-LDC timing views read back in OpenSTA
source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/work
set check $::env(HANDOFF_CHECK)

# The kit's SIMPLE libraries carry timing groups on output pins, which the timer ignores.
suppress_msg 1212

# Read the slow corner's cells and macros
proc read_slow_corner {} {
  global macro_libs
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
}

# Report the worst slack of each kind
proc report_slack {label} {
  foreach {name side} {setup max hold min} {
    puts [format "handoff_check_sta: %s %s worst slack %.1f ps" $label $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  }
}

# Flat netlist with the parasitics and the functional constraints
if {$check eq "func"} {
  read_slow_corner
  read_verilog $out_dir/$design.v
  link_design $design
  read_spef $out_dir/$design.spef

  # Accept an unannotated driver only where it drives nothing, such as an unused input or a dummy clock load
  report_parasitic_annotation -report_unannotated > $work_dir/annotation.rpt
  set unannotated 0
  set annotation [open $work_dir/annotation.rpt]
  foreach line [split [read $annotation] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    incr unannotated
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [[sta::find_pin $name] net]
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      error "handoff_check_sta: $name drives loads but has no parasitics in $design.spef"
    }
  }
  close $annotation
  puts "handoff_check_sta: every driver with a load has parasitics; $unannotated without drive nothing"
  read_sdc $out_dir/$design.func.sdc
  puts "handoff_check_sta: read $design.v, $design.spef and $design.func.sdc"
  report_slack "func SS"
}

# Flat netlist with the shift constraints
if {$check eq "shift"} {
  read_slow_corner
  read_verilog $out_dir/$design.v
  link_design $design
  read_spef $out_dir/$design.spef
  read_sdc $out_dir/$design.shift.sdc
  puts "handoff_check_sta: read $design.v, $design.spef and $design.shift.sdc"
  report_slack "shift SS"
}

# Flat netlist at one corner with the core clock at another part's period.
# The core period and the one-period bounds of the crossings and resets take the new value; the rest stays.
if {$check eq "period"} {
  set corner $::env(HANDOFF_CORNER)
  set period_ps $::env(HANDOFF_PERIOD_PS)
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $out_dir/$design.v
  link_design $design
  read_spef $out_dir/$design.spef
  set source [open $out_dir/$design.func.sdc]
  set text [read $source]
  close $source
  if {![regexp {create_clock -name clk_core -period (\S+) } $text -> old_period]} {
    error "handoff_check_sta: no clk_core clock in $design.func.sdc"
  }
  set clocks [regsub "create_clock -name clk_core -period $old_period " $text "create_clock -name clk_core -period $period_ps " text]
  set bounds [regsub -all -line "^(\\s+.*\\\]) $old_period\$" $text "\\1 $period_ps" text]
  if {$clocks != 1 || $bounds != 5} {
    error "handoff_check_sta: changed $clocks core clocks and $bounds bounds of $old_period ps, expected 1 and 5"
  }
  set copy $work_dir/$design.func.${period_ps}ps.sdc
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  read_sdc $copy
  puts "handoff_check_sta: read $design.v, $design.spef and $design.func.sdc with clk_core and its $bounds bounds at $period_ps ps in place of $old_period"
  report_slack "func $corner at $period_ps ps"
}

# Timing models
if {$check eq "model"} {
  read_liberty $out_dir/$design.ss.lib

  # Wrap the slow model in a top level with the netlist's ports
  set netlist [open $out_dir/$design.v]
  set declarations {}
  set connections {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend connections "    .$name\($name\)"
    }
    if {[string match *endmodule* $line]} {
      break
    }
  }
  close $netlist
  set names [lmap connection $connections {string range [lindex [split $connection (] 0] 5 end}]
  set wrapper [open $work_dir/model_top.v w]
  puts $wrapper "module model_top ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $design u_block ("
  puts $wrapper [join $connections ",\n"]
  puts $wrapper "  );"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work_dir/model_top.v
  link_design model_top
  puts "handoff_check_sta: linked [llength $names] ports of the model kanawha_ldc_ss"

  # Time the compared port on the model with an ideal clock and no uncertainty
  set compare [open $work_dir/compare_flat.txt]
  foreach line [split [read $compare] \n] {
    if {[llength $line] == 2} {
      set flat([lindex $line 0]) [lindex $line 1]
    }
  }
  close $compare
  # Propagate the clock, so that the model's arcs count from its clock port as the flat paths do
  create_clock -name $flat(clock) -period $flat(period_ps) [get_ports $flat(clock)]
  set_propagated_clock [get_clocks $flat(clock)]
  set_input_delay 0 -clock $flat(clock) [get_ports $flat(port)]
  set report [open $out_dir/reports/liberty_comparison.rpt w]
  puts $report "Setup time of $flat(port) to $flat(clock) at SS, ps"
  puts $report [format "%-5s %10s %12s %12s %12s" edge model flat_plain flat_ocv model-flat_ocv]
  set worst 0.0
  foreach edge {rise fall} {
    set path_end [lindex [find_timing_paths -${edge}_from [get_ports $flat(port)] -path_delay max] 0]
    set model [expr {$flat(period_ps) - [get_property $path_end slack]}]
    set plain $flat(flat_plain_${edge}_ps)
    set ocv $flat(flat_ocv_${edge}_ps)
    set worst [expr {max($worst, abs($model - $plain))}]
    puts $report [format "%-5s %10.2f %12.2f %12.2f %12.2f" $edge $model $plain $ocv [expr {$model - $ocv}]]
  }
  close $report
  puts [exec cat $out_dir/reports/liberty_comparison.rpt]

  # Hold the model to the flat timing without derates to 2 ps
  if {$worst > 2.0} {
    error "handoff_check_sta: the model differs from the flat layout by [format %.2f $worst] ps, over 2 ps"
  }
  puts [format "handoff_check_sta: model within %.2f ps of the flat layout without derates" $worst]

  # Read the other corners and compare their pins with the slow model's
  set pins [llength [get_lib_pins ${design}_ss/$design/*]]
  foreach corner {tt ff} {
    read_liberty $out_dir/$design.$corner.lib
    set count [llength [get_lib_pins ${design}_$corner/$design/*]]
    if {$count != $pins} {
      error "handoff_check_sta: the $corner model has $count pins, the slow one $pins"
    }
  }
  puts "handoff_check_sta: the ss, tt and ff models each have $pins pins"
}
