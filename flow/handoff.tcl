source $::env(FLOW_SETTINGS)
set corner $::env(TIMING_CORNER)
set out $::env(HANDOFF_DIR)

switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default {
    puts "handoff: FAIL, TIMING_CORNER is '$corner', not slow or fast"
    exit 1
  }
}
foreach file $libraries {
  read_liberty $file
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

# one set of extraction rules serves every corner
set spef ""
if {$corner eq "slow"} {
  set spef $out/bcdr.spef
}
source [file join [file dirname [info script]] read_extracted.tcl]
set missing [read_extracted_parasitics $spef]
if {$missing > 0} {
  puts "handoff $corner: FAIL, $missing drivers without extracted parasitics"
  exit 1
}

# constraints as the timer holds them, with the mean clock arrival resolved
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/bcdr_func.sdc
  write_abstract_lef -bloat_occupied_layers $out/bcdr.lef
}

# Inputs are modelled from an ideal drive, because the clock port's driving
# cell would otherwise be counted into every arc of the timing model.
set_drive 0 [all_inputs]
write_timing_model -library_name bcdr_$corner -cell_name bcdr $out/bcdr_$corner.lib
puts "handoff $corner: PASS"
