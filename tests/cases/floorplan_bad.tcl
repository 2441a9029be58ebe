# Bad floorplan for the floorplan check
source [file join [file dirname [info script]] .. .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl
read_physical
read_db $build_dir/pdn.odb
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

# Start the M3 obstruction one row inside the notch, as an inset keep-out would
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M3" && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set notch_lx [$box xMin]
    set notch_ly [$box yMin]
    odb::dbObstruction_destroy $obstruction
    set inset [expr {round(0.27 * $dbu)}]
    odb::dbObstruction_create $block [$tech findLayer M3] [expr {$notch_lx + $inset}] [expr {$notch_ly + $inset}] [$die xMax] [$die yMax]
    puts "floorplan_bad: M3 obstruction moved 0.27 um inside the notch"
  }
}

# Run one VSS rail 0.27 um on into the notch along its south edge
set swire [lindex [[$block findNet VSS] getSWires] 0]
odb::dbSBox_create $swire [$tech findLayer M1] [expr {$notch_lx - 1000}] [expr {$notch_ly - 9}] [expr {$notch_lx + 270}] [expr {$notch_ly + 9}] FOLLOWPIN
puts "floorplan_bad: a VSS rail on M1 runs 0.27 um into the notch"

file mkdir $build_dir/tests
write_db $build_dir/tests/floorplan_bad.odb
