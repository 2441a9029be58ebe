# Workload power estimate of one stage
source [file join [file dirname [info script]] .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads

set stage $::env(POWER_STAGE)
set stage_odb $::env(POWER_ODB)
set activity_file $::env(POWER_ACTIVITY)
set least_share $::env(POWER_FLOP_SHARE)
set named_nets $::env(POWER_NAMED_NETS)
set out_dir [file normalize $::env(POWER_OUT)]
file mkdir $out_dir

proc stop {message} {
  puts "power_estimate: FAIL $message"
  exit 1
}

if {$stage ni {place cts final}} {
  stop "stage $stage is none of place, cts and final"
}
foreach path [list $activity_file $stage_odb] {
  if {![file isfile $path]} {
    stop "$path not found"
  }
}

# Give the memories' read data a register function in copies of their Liberty
# OpenSTA propagates activity from register outputs and ports only, and it
# never reaches the read data of a cell without an ff group, so the activity
# set on those pins would be dropped in silence.
set memory_libs {}
foreach lib $macro_libs {
  set file [open $lib]
  set text [read $file]
  close $file
  set cell [file rootname [file tail $lib]]
  set header "\ncell($cell) \{\n"
  set register "    ff (IQ, IQN) \{\n        clocked_on : \"clk\";\n        next_state : \"ce_in\";\n    \}\n"
  set found [expr {[string first $header $text] >= 0}]
  set text [string map [list $header $header$register] $text]
  incr found [regsub {\n    bus\(rd_out\)[ \t]*\{\n} $text "&        function : \"IQ\";\n" text]
  if {$found != 2} {
    stop "$lib has no cell $cell with a bus rd_out"
  }
  set copy $out_dir/$cell.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  lappend memory_libs $copy
}
set macro_libs $memory_libs

# Read the typical corner and the stage
read_physical
read_corner_timing {TT}
read_db $stage_odb
source $derived_dir/setRC.tcl

# Extract the routed wires of the final stage, estimate the others from placement
if {$stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$design.spef
  read_spef $out_dir/$design.spef

  # Extraction leaves a capacitance summary in the working folder
  file delete $design.totCap
  set parasitics "extracted from the routing"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "power_estimate: $stage database $stage_odb, parasitics $parasitics"

# Time the clocks as built once the tree exists
set ::clock_tree_built [expr {$stage ne "place"}]
read_constraints $sdc_func

# Read the activity: RTL bit, transitions per second, share of the time high
set activity [dict create]
set file [open $activity_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
    stop "cannot read '$line' in $activity_file"
  }
  dict set activity [lindex $line 0] [lrange $line 1 2]
}
close $file

# Annotate the flip-flops
# A flop keeps its register's name up to the '$' that synthesis appends, and
# its QN output carries the register inverted. The reset synchronizers are kit
# cells in the RTL, so their own QN pin is in the activity under their name.
set annotated [dict create]
set flops {}
foreach inst [all_registers -edge_triggered -cells] {
  if {![string match fakeram* [get_property $inst ref_name]]} {
    lappend flops $inst
  }
}
set flop_pins 0
set missing_flops {}
foreach flop $flops {
  set name [get_full_name $flop]
  set register [regsub {\$.*$} $name ""]
  set found 0
  foreach pin [get_pins -of_objects $flop -filter "direction == output"] {
    set port [get_property $pin lib_pin_name]
    if {[dict exists $activity $name.$port]} {
      lassign [dict get $activity $name.$port] density duty
    } elseif {$register ne $name && [dict exists $activity $register]} {
      lassign [dict get $activity $register] density duty
      if {$port eq "QN"} {
        set duty [expr {1.0 - $duty}]
      }
    } else {
      continue
    }
    sta::set_power_pin_activity $pin $density $duty
    dict set annotated [get_full_name $pin] 1
    incr flop_pins
    set found 1
  }
  if {!$found} {
    lappend missing_flops $name
  }
}

# Annotate the gated clocks and the memories' read data under the RTL's names
set gate_pins 0
set memory_pins 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match ICG* $master] && ![string match fakeram* $master]} continue
  set name [get_full_name $inst]
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set key $name.[get_property $pin lib_pin_name]
    if {![dict exists $activity $key]} continue
    sta::set_power_pin_activity $pin {*}[dict get $activity $key]
    dict set annotated [get_full_name $pin] 1
    if {[string match ICG* $master]} {
      incr gate_pins
    } else {
      incr memory_pins
    }
  }
}

# Annotate the input ports other than the clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_names [dict create]
set port_pins 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  dict set port_names $name 1
  if {[get_property $port direction] ne "input" || $name in $clock_ports} continue
  if {[dict exists $activity $name]} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $name]
    incr port_pins
  }
}

# Annotate the drivers of nets that keep an RTL name
# Output ports are left out, because scan stitching drives scan_out from the
# chains, which the RTL ties off.
set net_pins 0
if {$named_nets} {
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[dict exists $port_names $name] || ![dict exists $activity $name]} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[dict exists $annotated [get_full_name $pin]]} continue
      sta::set_power_pin_activity $pin {*}[dict get $activity $name]
      incr net_pins
    }
  }
}

# Judge the share of flops that got their register's activity
set flop_count [llength $flops]
if {$flop_count == 0} {
  stop "the database has no flip-flops"
}
set flops_found [expr {$flop_count - [llength $missing_flops]}]
set share [expr {100.0 * $flops_found / $flop_count}]
set pins [expr {$flop_pins + $gate_pins + $memory_pins + $port_pins + $net_pins}]
puts [format "power_estimate: annotated %d pins: %d flop outputs, %d gated clocks, %d memory outputs, %d input ports, %d drivers of named nets" \
  $pins $flop_pins $gate_pins $memory_pins $port_pins $net_pins]
puts [format "power_estimate: %d of %d flip-flops have their register's activity (%.2f%%)" $flops_found $flop_count $share]
set listing [open $out_dir/unannotated_flops.txt w]
puts -nonewline $listing [join $missing_flops \n]
close $listing
foreach name [lrange $missing_flops 0 4] {
  puts "power_estimate: no activity for flop $name"
}
if {$share < $least_share} {
  stop [format "only %.2f%% of the flip-flops have their register's activity, under the %s%% needed" $share $least_share]
}

# Report the power groups
if {[catch {report_power -digits 6 > $out_dir/power.rpt} message]} {
  stop "report_power: $message"
}
if {[catch {report_power -format json -digits 9 > $out_dir/power.json} message]} {
  stop "report_power: $message"
}

# Write each instance's power
set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $inst] eq ""} continue
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table

# Write the activity that the gated clocks and the memories' clocks were given
set clocks [open $out_dir/clock_activity.tsv w]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match ICG* $master] && ![string match fakeram* $master]} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in {GCLK clk}} {
      puts $clocks [join [list [get_full_name $pin] {*}[get_property $pin activity]] \t]
    }
  }
}
close $clocks
puts "power_estimate: wrote $out_dir/power.json and $out_dir/instances.tsv"
