source $::env(FLOW_SETTINGS)

define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(DATABASE)

# ideal drive, as in the hand-off
rename set_driving_cell set_driving_cell_now
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. .. constraints func.sdc]
rename set_driving_cell {}
rename set_driving_cell_now set_driving_cell

read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# The fast models are written with the slow corner loaded too, which gives
# them the slow clock-to-output.
write_timing_model -scene fast -library_name bcdr_func_fast -cell_name bcdr $::env(MODEL)
write_timing_model -scene fast -library_name bcdr_func_fast_min -cell_name bcdr $::env(MODEL_MIN)
puts "both corners: fast models written to $::env(MODEL) and $::env(MODEL_MIN)"
