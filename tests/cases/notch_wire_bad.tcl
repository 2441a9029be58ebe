# Routed layout with a signal wire in the notch, for the floorplan check
source [file join [file dirname [info script]] .. .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl
read_physical
read_db $::env(BAD_SOURCE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the notch corner from its placement blockage
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set notch [list [$box xMin] [$box yMin]]
  }
}
if {$notch eq ""} {
  error "notch_wire_bad: no notch blockage in $::env(BAD_SOURCE_ODB)"
}
lassign $notch notch_lx notch_ly

# Route one net 2 um into the notch on M3, from a point 1 um west of its edge
set net [odb::dbNet_create $block notch_wire_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
set y [expr {$notch_ly + 5 * $dbu}]
$encoder addPoint [expr {$notch_lx - $dbu}] $y
$encoder addPoint [expr {$notch_lx + 2 * $dbu}] $y
$encoder end
puts "notch_wire_bad: net notch_wire_probe routed on M3 from 1 um west of the notch to 2 um inside it"
write_db $::env(BAD_ODB)
