# Kanawha-LDC power grid
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $build_dir/pdn
file mkdir $out_dir

read_physical
read_db $build_dir/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps over rows and macros, and the upper mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 4.824 -pitch 10.8 -offset 1.0

# M7 straps stand under the feed points, one rail every 15 um and each rail on a 30 um pitch.
# The offset puts a VSS strap at each edge of the core, so that no column of cells lies over 17 um from either rail.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 14.456 -pitch 30.0 -offset 1.6

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart where the deck wants 45, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Reach the macros' M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Write the feed points on the M7 straps, 30 um apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 30.0
set sources [open $build_dir/power_sources.toml w]
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {[$box yMin] / double($dbu) + $pitch / 2}]
      while {$y < [$box yMax] / double($dbu)} {
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
        set y [expr {$y + $pitch}]
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M7 strap on $net_name"
  }
  puts "Feed points on $net_name: [llength $points]"
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# Check the grid
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
write_db $build_dir/pdn.odb
