# Power grid with extra M7 straps for the strap occupancy check
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M7]
set net [$block findNet VDD]
set core [$block getCoreArea]

# Add a 2 um strap every 6 um over the whole core, a third of the M7 tracks
set swire [odb::dbSWire_create $net ROUTED]
set dbu [$block getDbUnitsPerMicron]
set width [expr {2 * $dbu}]
set pitch [expr {6 * $dbu}]
set added 0
for {set x [expr {[$core xMin] + $pitch}]} {$x + $width < [$core xMax]} {incr x $pitch} {
  odb::dbSBox_create $swire $layer $x [$core yMin] [expr {$x + $width}] [$core yMax] STRIPE
  incr added
}
puts "strap_bad: added $added M7 straps on VDD"

write_db $::env(BAD_ODB)
