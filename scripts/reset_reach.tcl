# Reset reach

set root [file normalize [file join [file dirname [info script]] ..]]
set synchronizers {u_reset_core u_reset_pix u_reset_apb u_reset_core_to_pix u_reset_pix_to_core u_reset_core_to_apb u_reset_apb_to_core}
set reset_ports {rst_core_n rst_pix_n rst_apb_n}
set gated_outputs {stats_ready pred_valid drive_valid apb_pready}
set miss_limit 50
if {[info exists ::env(RESET_REACH_MISS_LIMIT)]} {
  set miss_limit $::env(RESET_REACH_MISS_LIMIT)
}

proc fail {message} {
  puts "reset_reach: FAIL $message"
  exit 1
}

# Check the inputs
if {![info exists ::env(RESET_REACH_NETLIST)] || $::env(RESET_REACH_NETLIST) eq ""} {
  fail "RESET_REACH_NETLIST names no netlist"
}
set netlist $::env(RESET_REACH_NETLIST)
if {![file isfile $netlist]} {
  fail "netlist $netlist not found"
}
if {[catch {source $root/flow/kanawha_ldc/setup.tcl} message]} {
  fail "flow settings: $message"
}
source $root/flow/common/open.tcl
foreach lib [concat [corner_libs SS] $macro_libs] {
  if {![file isfile $lib]} {
    fail "Liberty $lib not found"
  }
}

# Read the Liberty through the flow's own procedure
# The timer alone has suppress_msg where OpenROAD has suppress_message.
proc suppress_message {tool id} {
  suppress_msg $id
}
puts "reset_reach: reading the slow-corner Liberty and $netlist"
if {[catch {read_timing} message]} {
  fail "Liberty: $message"
}
if {[catch {read_verilog $netlist; link_design kanawha_ldc} message]} {
  fail "netlist: $message"
}

# Hold the scan controls at their functional values, as the functional constraints do
if {[llength [get_ports -quiet {scan_mode scan_en}]] != 2} {
  fail "scan_mode or scan_en not found"
}
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Require a Liberty cell for every instance
set instances [get_cells *]
set unknown {}
foreach instance $instances {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unknown "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] instances without a Liberty cell, first [lindex $unknown 0]"
}
puts "reset_reach: [llength $instances] instances, scan_mode and scan_en held at 0"

# Find the start points
set starts {}
foreach name $reset_ports {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
    fail "reset input $name not found"
  }
  lappend starts [dict create name $name kind port object [sta::find_pin $name]]
}
foreach name $gated_outputs {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [get_property $port direction] ne "output"} {
    fail "handshake output $name not found"
  }
}
foreach sync $synchronizers {
  foreach {stage async_pin} {u_first RESETN u_second SETN} {
    set cell [get_cells -quiet $sync.$stage]
    if {[llength $cell] != 1 || ![string match DFFASRHQN* [get_property $cell ref_name]]} {
      fail "synchronizer stage $sync.$stage not found as a DFFASRHQN cell"
    }

    # Name the reset input behind the stage
    set net [get_nets -quiet -of_objects [get_pins $sync.$stage/$async_pin]]
    set behind [expr {[llength $net] == 1 ? [get_ports -quiet -of_objects $net] : {}}]
    set behind_name [expr {[llength $behind] == 1 ? [get_full_name $behind] : "no port"}]
    lappend starts [dict create name "$sync.$stage/QN ($behind_name)" kind $stage sync $sync object [get_pins $sync.$stage/QN]]
  }
}

# Classify a Liberty cell: only cells whose every arc is combinational are traced through
array set combinational {}
proc is_combinational {cell} {
  global combinational
  set name [$cell name]
  if {![info exists combinational($name)]} {
    set value 1
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] ne "combinational"} {
        set value 0
        break
      }
    }
    set combinational($name) $value
  }
  return $combinational($name)
}

proc is_constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# Judge an endpoint against its start point
# A reset input may reach the synchronizers' asynchronous pins alone, a first stage
# its own second stage, and a second (gate) stage its own delay stage and the
# handshake outputs.
proc is_allowed {start end_name} {
  global synchronizers gated_outputs
  switch [dict get $start kind] {
    port {
      foreach sync $synchronizers {
        foreach pin [list $sync.u_first/RESETN $sync.u_first/SETN $sync.u_second/RESETN $sync.u_second/SETN] {
          if {$end_name eq $pin} {
            return 1
          }
        }
      }
      return 0
    }
    u_first {
      return [expr {$end_name eq "[dict get $start sync].u_second/D"}]
    }
    default {
      set sync [dict get $start sync]
      return [expr {$end_name in $gated_outputs || [string match "$sync.delay_stage_n*/D" $end_name]}]
    }
  }
}

# Trace forward from a start point through combinational cells to every endpoint
# The walk follows a net to its loads and a cell input to the outputs whose arcs the
# scan-mode constants leave enabled. It ends at an output port, at a sequential,
# clock-gate or macro pin, or at a combinational input that has no arc.
proc trace {start} {
  set drivers [list [dict get $start object]]
  set from [dict create]
  set seen [dict create]
  set ends {}
  while {[llength $drivers] > 0} {

    # Collect the loads of each driver's net
    set loads {}
    foreach driver $drivers {
      set driver_name [get_full_name $driver]
      if {[$driver is_top_level_port]} {
        set net [[$driver term] net]
      } else {
        set net [get_nets -quiet -of_objects $driver]
      }
      if {$net eq "NULL" || [llength $net] == 0} {
        continue
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] ne "input"} {
          lappend ends [list [get_full_name $port] port $driver_name]
        }
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_load]} {
          lappend loads [list $pin $driver_name]
        }
      }
    }
    set drivers {}

    # Step through each load's cell or end there
    foreach load $loads {
      lassign $load pin driver_name
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      dict set from $name $driver_name
      set cell [[$pin instance] liberty_cell]
      if {![is_combinational $cell]} {
        lappend ends [list $name [$cell name] $driver_name]
        continue
      }
      set arcs 0
      foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} {
          continue
        }
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge role] ne "combinational"} {
            continue
          }
          incr arcs
          set output [$edge to_pin]
          if {[$edge is_disabled_constant] || [is_constant $output]} {
            continue
          }
          set output_name [get_full_name $output]
          if {![dict exists $seen $output_name]} {
            dict set seen $output_name 1
            dict set from $output_name $name
            lappend drivers $output
          }
        }
        $edges finish
      }
      if {$arcs == 0} {
        lappend ends [list $name "[$cell name], no arc" $driver_name]
      }
    }
  }
  return [list $ends $from]
}

# List the cell outputs on a path, from the start point to the endpoint's driver
proc path_through {from driver_name} {
  set through {}
  while {[dict exists $from $driver_name]} {
    set through [linsert $through 0 $driver_name]
    set driver_name [dict get $from [dict get $from $driver_name]]
  }
  return $through
}

# Trace every start point and sort its endpoints
# Misses on register data pins are listed after those on clock gates, macros,
# asynchronous and clock pins and ports.
set misses {}
set summaries {}
set gated_reached {}
foreach start $starts {
  if {[catch {trace $start} result]} {
    fail "trace from [dict get $start name]: $result"
  }
  lassign $result ends from
  set allowed 0
  set kinds [dict create]
  set seen_ends [dict create]
  foreach end $ends {
    lassign $end end_name end_cell driver_name
    if {[dict exists $seen_ends $end_name]} {
      continue
    }
    dict set seen_ends $end_name 1
    if {[is_allowed $start $end_name]} {
      incr allowed
      if {$end_name in $gated_outputs} {
        lappend gated_reached $end_name
      }
      continue
    }
    set kind [expr {$end_cell eq "port" ? "port" : "$end_cell/[lindex [split $end_name /] end]"}]
    dict incr kinds $kind
    set rank [expr {[string match */D $end_name] ? 1 : 0}]
    lappend misses [list $rank [dict get $start name] $end_name $end_cell [path_through $from $driver_name]]
  }
  lappend summaries [list [dict get $start name] [dict size $seen_ends] $allowed $kinds]
}

# List the misses
set listed 0
foreach miss [lsort -integer -index 0 $misses] {
  lassign $miss rank start_name end_name end_cell through
  if {[incr listed] > $miss_limit} {
    puts "reset_reach: [expr {[llength $misses] - $miss_limit}] more misses not listed"
    break
  }
  set path [expr {[llength $through] == 0 ? "directly" : "through [llength $through] cells: [join $through { }]"}]
  puts "reset_reach: MISS $start_name -> $end_name ($end_cell) $path"
}

# Report each start point
set untraced 0
set missed_starts 0
set total_ends 0
foreach summary $summaries {
  lassign $summary name count allowed kinds
  set missed 0
  set parts {}
  foreach kind [lsort [dict keys $kinds]] {
    incr missed [dict get $kinds $kind]
    lappend parts "[dict get $kinds $kind] $kind"
  }
  set line [format "reset_reach: %-44s %3d endpoints %3d allowed %3d missed" $name $count $allowed $missed]
  if {$missed > 0} {
    append line " ([join $parts {, }])"
    incr missed_starts
  }
  puts $line
  incr total_ends $count
  if {$allowed == 0} {
    incr untraced
  }
}

# Judge
set faults {}
if {[llength $misses] > 0} {
  lappend faults "[llength $misses] endpoints outside the synchronizers and the handshake outputs, from $missed_starts of [llength $starts] start points"
}
if {$untraced > 0} {
  lappend faults "$untraced of [llength $starts] start points reach no allowed endpoint, so the trace did not run"
}
foreach name $gated_outputs {
  if {$name ni $gated_reached} {
    lappend faults "no gate stage reaches the handshake output $name"
  }
}
foreach fault $faults {
  puts "reset_reach: FAIL $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
puts "reset_reach: PASS [llength $starts] start points, $total_ends endpoints, all on the synchronizers or the handshake outputs"
