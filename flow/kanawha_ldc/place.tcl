# Kanawha-LDC placement
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $build_dir/place
file mkdir $out_dir

read_physical
read_timing
read_db $build_dir/pdn.odb

# Swap in scan flops before the constraints name their pins
source $root/flow/kanawha_ldc/scan_swap.tcl
read_constraints $sdc_func

# Free the scan enable, so that shift paths get hold repair once the chains are stitched
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core 0 [get_ports scan_en]

# Set wire parasitics from the derived stack
source $derived_dir/setRC.tcl
source $derived_dir/fastroute.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree will run on M5 at 19.
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# Buffer every data, reset and scan port
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Stop after a placement driven by routability alone for CI, which skips the timing-driven repairs and takes a fraction of the time.
if {[info exists ::env(PLACE_GLOBAL_ONLY)] && $::env(PLACE_GLOBAL_ONLY)} {
  global_placement -routability_driven -density $place_density
  set scan_chain_file $build_dir/global_place_chains.txt
  source $root/flow/kanawha_ldc/scan_stitch.tcl
  source $root/flow/kanawha_ldc/port_buffers.tcl
  detailed_placement
  check_placement -verbose
  write_db $build_dir/global_place.odb
  write_verilog $build_dir/global_place.v
  exit
}

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains in placement order before repair buffers their nets
set scan_chain_file $build_dir/scan_chains.txt
source $root/flow/kanawha_ldc/scan_stitch.tcl
source $root/flow/kanawha_ldc/port_buffers.tcl
estimate_parasitics -placement
report_worst_slack -max

# Repair slew, capacitance and fanout, then timing
repair_design
repair_timing -setup -repair_tns 100
repair_design
detailed_placement
optimize_mirroring

# Repair again the slews that legalization and mirroring stretched
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at SS, utilization and congestion
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {slew cap fanout} -digits 1 > $out_dir/timing_worst.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/timing_setup.rpt
report_worst_slack -max > $out_dir/timing_summary.rpt
report_tns >> $out_dir/timing_summary.rpt
report_worst_slack -min >> $out_dir/timing_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
tee -file $out_dir/utilization.rpt {report_design_area}
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose
write_db $build_dir/place.odb
write_verilog $build_dir/place.v
