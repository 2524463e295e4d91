source $::env(FLOW_SETTINGS)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out $::env(HANDOFF_DIR)

switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default {
    puts "handoff $mode $corner: FAIL, TIMING_CORNER is '$corner', not slow or fast"
    exit 1
  }
}
set sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
if {![file exists $sdc]} {
  puts "handoff $mode $corner: FAIL, no constraints for mode '$mode'"
  exit 1
}
foreach file $libraries {
  read_liberty $file
}
read_db $::env(DATABASE)

# The model counts an input's driving cell into every arc, the clock port's
# into the insertion delay, and set_drive 0 does not remove a driving cell.
# The drivers are therefore held back until the model is written, so that it
# sees an ideal drive on every input.
set drivers {}
rename set_driving_cell set_driving_cell_now
proc set_driving_cell {args} {
  lappend ::drivers $args
}
set ::clock_tree_built 1
read_sdc $sdc
rename set_driving_cell {}
rename set_driving_cell_now set_driving_cell

# the shift model leaves scan_en free, or it would have no arcs for the chip's scan enable timing
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# one set of extraction rules serves every corner
set spef ""
if {$mode eq "func" && $corner eq "slow"} {
  set spef $out/bcdr.spef
}
source [file join [file dirname [info script]] read_extracted.tcl]
set missing [read_extracted_parasitics $spef]
if {$missing > 0} {
  puts "handoff $mode $corner: FAIL, $missing drivers without extracted parasitics"
  exit 1
}

# A timing report ahead of write_timing_model moved the clock-to-output
# tables of the model by 28 ps at SS in a trial, so the model is written
# before any report.
write_timing_model -library_name bcdr_${mode}_$corner -cell_name bcdr $out/bcdr_${mode}_$corner.lib

# constraints as the timer holds them, drivers included, with the mean clock arrival resolved
foreach arguments $drivers {
  set_driving_cell {*}$arguments
}
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/bcdr_$mode.sdc
}
if {$spef ne ""} {
  write_abstract_lef -bloat_occupied_layers $out/bcdr.lef
}
puts "handoff $mode $corner: PASS"
