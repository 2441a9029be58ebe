# Bad floorplan for the floorplan check
source [file join [file dirname [info script]] .. .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl
read_physical
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# Turn the last row macro so that its pins face the east edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_codes_set1_bank2([./]|$)} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    puts "floorplan_bad: [$inst getName] turned to MY"
  }
}

# Move one APB pin onto the north edge of the notch
set die [$block getDieArea]
set x [expr {0.8 * [$die xMax] / [$block getDbUnitsPerMicron]}]
set y [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name {apb_pwdata[0]} -layer M5 -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
puts "floorplan_bad: apb_pwdata\[0\] moved to the notch edge at $x um"

file mkdir $build_dir/tests
write_db $build_dir/tests/floorplan_bad.odb
