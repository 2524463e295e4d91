# Opens a layout for the measurement scripts at one corner: its Liberty, the
# database, the constraints and the parasitics (a given SPEF, else the routed
# wires extracted). A fault ends the run with "$title $corner: FAIL, reason".
proc open_layout_fail {message} {
  upvar 1 title title corner corner
  puts "$title $corner: FAIL, $message"
  exit 1
}

proc open_layout {title corner database sdc_files} {
  switch $corner {
    slow { set libraries $::env(SLOW_LIB_FILES) }
    fast { set libraries $::env(FAST_LIB_FILES) }
    default { open_layout_fail "TIMING_CORNER is '$corner', not slow or fast" }
  }
  foreach file $libraries {
    read_liberty $file
  }
  if {![file exists $database]} {
    open_layout_fail "no database $database"
  }
  read_db $database
  set block [ord::get_db_block]

  foreach clock_port {clk ring_clk} {
    foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        open_layout_fail "$clock_port drives [[$iterm getInst] getName] directly, so no clock tree is built"
      }
    }
  }
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_sdc $sdc
  }

  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    return "SPEF"
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    open_layout_fail "$database holds no routed wire to extract"
  }
  source [file join [file dirname [info script]] read_extracted.tcl]
  set missing [read_extracted_parasitics]
  if {$missing > 0} {
    open_layout_fail "$missing drivers without extracted parasitics"
  }
  return "extracted"
}
