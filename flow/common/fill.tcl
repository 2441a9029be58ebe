# Filling the rows of a placed layout

# Fill every gap, decap cells first, in the threshold flavour of the neighbours
proc fill_gaps {} {
  global vt_tags
  set fill_cells {}
  foreach tag $vt_tags {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
  }
  filler_placement -prefix FILL_ $fill_cells
  global_connect
  check_placement -verbose
}
