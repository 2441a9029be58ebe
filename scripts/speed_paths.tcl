# Setup paths by class at one corner
source [file join [file dirname [info script]] .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $::env(SPEED_DIR)
set stage $::env(SPEED_STAGE)
set mode [expr {[info exists ::env(SPEED_MODE)] ? $::env(SPEED_MODE) : "func"}]
file mkdir $out_dir

read_physical
read_corner_timing {SS}
read_db $::env(SPEED_ODB)
source $derived_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read extracted wires, or estimate them as the stage does: placement, or a global route
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEED_SPEF)]} {
  read_spef $::env(SPEED_SPEF)
} elseif {$stage eq "global_route"} {
  # Route globally again with the stage's layers, since stored guides give the estimator other wires
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  foreach {layer adjustment} {M2 0.45 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {$stage ne "place"}]
read_constraints $root/constraints/$design.$mode.sdc
if {$mode eq "func" && $stage ne "place"} {
  unset_case_analysis [get_ports scan_en]
}

# Name the class of a path from its ends
proc is_macro {inst} {
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}
proc pin_inst {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
    return NULL
  }
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] == 0} {
    return NULL
  }
  return [sta::sta_to_db_inst [lindex $cells 0]]
}
proc path_class {group start_pin end_pin} {
  if {$group eq "path delay"} {
    return crossing
  }
  set start_inst [pin_inst $start_pin]
  set end_inst [pin_inst $end_pin]
  if {$start_inst eq "NULL" || $end_inst eq "NULL"} {
    return port
  }
  set end_name [$end_inst getName]
  if {$end_inst ne "NULL" && [string match ICG* [[$end_inst getMaster] getName]]} {
    return clock_gate
  }
  if {[is_macro $end_inst]} {
    return macro_input
  }
  if {[is_macro $start_inst]} {
    return macro_read
  }
  if {[regexp {^u_spread_array\.} $end_name]} {
    if {[regexp {\.u_lane\.sum\[} $end_name]} {
      return lane_accumulator
    }
    return lane
  }
  regexp {^(u_[A-Za-z0-9_]+)} $end_name -> unit
  if {![info exists unit]} {
    set unit top
  }
  return "register:$unit"
}

# Describe a path: depth, wire share, macro clock-to-output, Vt, distance
proc clock_arrival {inst} {
  if {$inst eq "NULL" || !$::clock_tree_built} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[string toupper [[$iterm getMTerm] getName]] eq "CLK"} {
      return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return ""
}
proc gather {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    lappend points [list [get_full_name $pin] [get_property $point arrival] [pin_inst $pin]]
  }
  return $points
}
proc describe {points start_inst end_inst} {
  global block dbu
  set launch [clock_arrival $start_inst]
  set capture [clock_arrival $end_inst]
  set clock_to_output 0.0
  if {$launch ne ""} {
    set clock_to_output [expr {[lindex $points 0 1] - $launch}]
  } else {
    set launch 0.0
  }
  if {$capture eq ""} {
    set capture 0.0
  }
  set previous_arrival ""
  set previous_inst ""
  set cells 0
  set hold_buffers 0
  set cell_delay 0.0
  set wire_delay 0.0
  set macro_delay 0.0
  set walked 0.0
  set last_xy ""
  array set vt {L 0 R 0 SL 0}
  set index 0
  foreach point $points {
    lassign $point name arrival inst
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      set xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    } else {
      set term [$block findBTerm $name]
      set xy ""
      if {$term ne "NULL"} {
        lassign [$term getFirstPinLocation] found x y
        set xy [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    if {$previous_arrival ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {$inst ne "NULL" && $inst eq $previous_inst} {
        incr cells
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
          incr hold_buffers
        }
        if {[is_macro $inst]} {
          set macro_delay [expr {$macro_delay + $step}]
        } else {
          set cell_delay [expr {$cell_delay + $step}]
          if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
            incr vt($tag)
          }
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    if {$xy ne "" && $last_xy ne ""} {
      set walked [expr {$walked + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    if {$xy ne ""} {
      if {$index == 0} {
        set first_xy $xy
      }
      set last_xy $xy
    }
    set previous_arrival $arrival
    set previous_inst $inst
    incr index
  }
  set span 0.0
  if {[info exists first_xy] && $last_xy ne ""} {
    set span [expr {abs([lindex $last_xy 0] - [lindex $first_xy 0]) + abs([lindex $last_xy 1] - [lindex $first_xy 1])}]
  }
  if {[is_macro $start_inst]} {
    set macro_delay [expr {$macro_delay + $clock_to_output}]
  } else {
    set cell_delay [expr {$cell_delay + $clock_to_output}]
  }
  set total [expr {$cell_delay + $wire_delay + $macro_delay}]
  return [list $cells $cell_delay $wire_delay $macro_delay $total $vt(L) $vt(R) $vt(SL) $span $walked $launch $capture $hold_buffers]
}

# Walk every endpoint's worst setup path
set summary [open $out_dir/summary.rpt w]
puts $summary "stage $stage mode $mode corner SS"
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set limit [expr {[info exists ::env(SPEED_SLACK_MAX)] ? $::env(SPEED_SLACK_MAX) : 0.0}]
set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
set table [open $out_dir/endpoints.tsv w]
puts $table "class\tslack_ps\tstartpoint\tendpoint\tdepth\tcell_ps\twire_ps\tmacro_ps\tarrival_ps\tlvt\trvt\tslvt\tspan_um\twalked_um\tlaunch_ps\tcapture_ps\thold_buffers"
array set count {}
array set worst {}
array set total {}
set records {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set group [expr {[$path_end is_path_delay] ? "path delay" : "clock"}]
  set class [path_class $group $start_pin $end_pin]
  if {![info exists count($class)]} {
    set count($class) 0
    set total($class) 0.0
  }
  incr count($class)
  if {$slack < 0} {
    set total($class) [expr {$total($class) + $slack}]
  }
  set points {}
  if {$count($class) <= 5} {
    set points [gather $path_end]
  }
  lappend records [list $class $slack [get_full_name $start_pin] [get_full_name $end_pin] $points [pin_inst $start_pin] [pin_inst $end_pin]]
}

# Describe the worst paths of each class once every path is gathered, since a clock arrival query retimes
foreach record $records {
  lassign $record class slack start end points start_inst end_inst
  set described ""
  if {$points ne ""} {
    set described [describe $points $start_inst $end_inst]
  }
  if {![info exists worst($class)]} {
    set worst($class) [list $slack $start $end $described]
  }
  puts $table [join [concat [list $class [format %.1f $slack] $start $end] $described] \t]
}
close $table

# Write the classes, worst first
puts $summary "paths with slack under [format %.1f $limit] ps: [llength $records]"
puts $summary [format "%-28s %6s %9s %9s  %s" class paths worst_ps tns_ps "worst path: depth, cell/wire/macro ps, L/R/SL cells, span/walked um, launch/capture clock ps, hold buffers, start -> end"]
foreach class [lsort [array names worst]] {
  lassign $worst($class) slack start end described
  lassign $described depth cell wire macro arrival lvt rvt slvt span walked launch capture hold_buffers
  puts $summary [format "%-28s %6d %9.1f %9.1f  %d, %.0f/%.0f/%.0f, %d/%d/%d, %.0f/%.0f, %.0f/%.0f, %d, %s -> %s" $class $count($class) $slack $total($class) \
                   $depth $cell $wire $macro $lvt $rvt $slvt $span $walked $launch $capture $hold_buffers $start $end]
}
close $summary
puts [exec cat $out_dir/summary.rpt]
