# Slow path for the ECO stage to repair
source [file join [file dirname [info script]] .. .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl

read_physical
read_timing
read_db $build_dir/post_route.odb
source $derived_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
read_spef $::env(ECO_ROUTE_SPEF)
set block [ord::get_db_block]

# Swap the cells of the worst clk_core path to the regular threshold flavour until it fails setup.
# The flavours share one footprint and pin layout, so every wire stays connected.
set swapped 0
for {set round 1} {$round <= 5} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to [all_registers -clock clk_core -data_pins]] 0]
  set slack [get_property $path_end slack]
  puts "eco_route_slow_path: worst clk_core setup slack [format %.1f $slack] ps"
  if {$slack < 0} {
    break
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master_name -> base]} {
      continue
    }
    set slower [[ord::get_db] findMaster ${base}R]
    if {$slower eq "NULL"} {
      continue
    }
    $inst swapMaster $slower
    incr swapped
    puts "eco_route_slow_path: [$inst getName] $master_name to [$slower getName]"
  }
}
if {$slack >= 0} {
  error "eco_route_slow_path: the worst clk_core path still meets setup after $swapped swaps"
}
write_db $build_dir/post_route.odb
puts "eco_route_slow_path: $swapped cells swapped, the post-route layout now fails setup"
