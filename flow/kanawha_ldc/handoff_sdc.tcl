# Kanawha-LDC standalone constraints
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/work
set mode $::env(HANDOFF_MODE)
file mkdir $work_dir

# Load the layout at every corner with its extracted wires
read_physical
read_corner_timing {SS TT FF}
read_db $build_dir/final.odb
foreach corner {ss tt ff} {
  read_spef -corner $corner $out_dir/$design.spef
}

# Resolve the port budgets on the built clock trees
set ::clock_tree_built 1
read_constraints $root/constraints/$design.$mode.sdc
puts "handoff_sdc: read constraints/$design.$mode.sdc"
write_sdc -no_timestamp -digits 4 $work_dir/$design.$mode.written.sdc

# Name each reference register in the header
set chosen {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  lappend chosen "#   $clock: $pin"
}

# Prepend the header
set written [open $work_dir/$design.$mode.written.sdc]
set body [read $written]
close $written
set sdc [open $out_dir/$design.$mode.sdc w]
puts $sdc "# Kanawha-LDC $mode mode, standalone"
puts $sdc "#"
puts $sdc "# OpenSTA's write_sdc wrote this file after reading constraints/$design.$mode.sdc with the"
puts $sdc "# final layout ($::env(FLOW_BUILD_DIR)/final.odb) at SS, TT and FF and its extracted wires."
puts $sdc "# The port delays of that file count from the register nearest each clock's mean arrival,"
puts $sdc "# which a helper of the sign-off tool finds. Here they stand as -reference_pin options on"
puts $sdc "# these registers, and the clocks are propagated, so the file sources nothing:"
puts $sdc [join $chosen \n]
puts $sdc "# Times are in ps, capacitances in fF."
puts $sdc ""
puts -nonewline $sdc $body
close $sdc
puts "handoff_sdc: wrote $design.$mode.sdc with [llength $chosen] reference registers"
