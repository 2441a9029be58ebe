# Hold buffers by the endpoints that they serve
source [file join [file dirname [info script]] .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $::env(HOLD_DIR)
file mkdir $out_dir

read_physical
read_corner_timing {SS}
read_db $::env(HOLD_ODB)
source $derived_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# Find the pins that a hold buffer's chain ends on
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}
proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL)} [$master getName]]}]
}
# Follow the fanout through logic to register, memory and port pins
proc chain_sinks {inst} {
  set sinks {}
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set sink [$iterm getInst]
          if {[is_sequential $sink]} {
            lappend sinks $iterm
          } elseif {![dict exists $seen [$sink getName]]} {
            dict set seen [$sink getName] 1
            lappend next $sink
          }
        }
        foreach bterm [[$output getNet] getBTerms] {
          lappend sinks port:[$bterm getName]
        }
      }
    }
    set front $next
  }
  return $sinks
}

# Name the class of a chain end
proc sink_class {sink} {
  if {[string match port:* $sink]} {
    return output_port
  }
  set inst [$sink getInst]
  set pin [[$sink getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro_input
  }
  if {$pin eq "SI"} {
    return shift_hop
  }
  set unit top
  regexp {^(u_[A-Za-z0-9_]+)} [$inst getName] -> unit
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return clock_gate:$unit
  }
  return functional:$unit
}

# Count the buffers by class, with their setup slack at SS
array set buffers {}
array set tight {}
set total 0
set report [open $out_dir/hold_buffers.tsv w]
puts $report "buffer\tclass\tsetup_slack_ps\tsink_classes\tfirst_sink"
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set sinks [chain_sinks $inst]
  set classes [lsort -unique [lmap sink $sinks {sink_class $sink}]]
  set first [lindex $sinks 0]
  if {$first ne "" && ![string match port:* $first]} {
    set first [[$first getInst] getName]/[[$first getMTerm] getName]
  }
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]}}] 0]
  set slack [get_property [get_pins [$inst getName]/[$output getName]] slack_max]
  if {![info exists buffers($class)]} {
    set buffers($class) 0
    set tight($class) 0
  }
  incr buffers($class)
  if {$slack < 50.0} {
    incr tight($class)
  }
  puts $report "[$inst getName]\t$class\t[format %.1f $slack]\t[join $classes ,]\t$first"
}
close $report

set summary [open $out_dir/summary.rpt w]
puts $summary "hold buffers $total"
puts $summary [format "%-36s %7s %s" class buffers "on paths with under 50 ps of setup slack at SS"]
foreach class [lsort [array names buffers]] {
  puts $summary [format "%-36s %7d %d" $class $buffers($class) $tight($class)]
}
close $summary
puts [exec cat $out_dir/summary.rpt]
if {$total == 0} {
  error "hold_buffers: no hold buffer found in $::env(HOLD_ODB)"
}
