# The extraction stays in the database, and the timer sees it only once it is
# written out and read back as a SPEF. Without that the wires count as zero
# (the measurements of runs r06 to r09 were made so). Returns the drivers of
# connected nets that still have no parasitics. The SPEF is kept where a
# path is given.
proc read_extracted_parasitics {{keep ""}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $keep
  if {$spef eq ""} {
    set channel [file tempfile spef .spef]
    close $channel
  }
  write_spef $spef
  read_spef $spef
  if {$keep eq ""} {
    file delete $spef
  }

  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "no annotation count in: $annotation"
  }
  set missing 0
  set listed 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+/\S+)$} $line -> name]} {
      incr listed
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {[llength $net] && $net ne "NULL" && ([llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
        incr missing
      }
    }
  }
  if {$listed != $count} {
    error "$count unannotated drivers counted, $listed listed"
  }
  return $missing
}
