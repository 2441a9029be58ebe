# Core reset gate stage on a memory clock gate and a register
source [file join [file dirname [info script]] .. .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl
proc suppress_message {tool id} {
  suppress_msg $id
}
read_timing
read_verilog $::env(RESET_REACH_GOOD)
link_design kanawha_ldc

# Move the clock gate's enable and the register's data onto the gate stage
set gate_net [get_nets u_reset_core.gate_stage_n]
set register [get_cells u_codes_set0_bank0.enable_last*]
if {[llength $register] != 1} {
  puts "reset_reach_bad: expected one u_codes_set0_bank0.enable_last register, found [llength $register]"
  exit 1
}
foreach pin [list [get_pins u_codes_set0_bank0.u_clock_gate.u_cell/ENA] [get_pins -of_objects $register -filter "lib_pin_name == D"]] {
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin $gate_net $pin
  puts "reset_reach_bad: [get_full_name $pin] on u_reset_core.gate_stage_n"
}

write_verilog $::env(RESET_REACH_BAD)
puts "reset_reach_bad: wrote $::env(RESET_REACH_BAD)"
