# Unrouted net for the ECO stage
source [file join [file dirname [info script]] .. .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl

read_physical
read_db $build_dir/post_route.odb
set block [ord::get_db_block]

# Clear the wire of one routed signal net
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    puts "eco_route_unrouted: wire of [$net getName] cleared"
    break
  }
}
write_db $build_dir/post_route.odb
