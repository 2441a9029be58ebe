# Library loading for OpenROAD stages

# Read the derived stack, the cells and the macros
proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Read the slow corner's Liberty
proc read_timing {} {
  global macro_libs

  # The kit's SIMPLE libraries carry timing groups on output pins, which the timer ignores.
  suppress_message STA 1212
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
}

# Read constraints and stop on any warning, such as a name that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "read_sdc $sdc: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*$} $log]
  if {$warnings > 0} {
    error "read_sdc $sdc: $warnings warnings"
  }
}

# Read the Liberty of several corners, so that repair sees setup and hold at each
proc read_corner_timing {corners} {
  global macro_libs
  suppress_message STA 1212
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}
