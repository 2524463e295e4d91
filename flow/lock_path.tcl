source $::env(FLOW_SETTINGS)
set corner $::env(TIMING_CORNER)

switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default {
    puts "lock path: FAIL, TIMING_CORNER is '$corner', not slow or fast"
    exit 1
  }
}
foreach file $libraries {
  read_liberty $file
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
source [file join [file dirname [info script]] read_extracted.tcl]
set missing [read_extracted_parasitics]
if {$missing > 0} {
  puts "lock path $corner: FAIL, $missing drivers without extracted parasitics"
  exit 1
}

# the report's lock register, from the lock counter
set endpoint [get_pins -quiet -regexp {u_burst_report\.locked_last\$.*/D}]
set counter [get_cells -quiet -regexp {u_loop_filter\.lock_count\\?\[\d\\?\].*}]
if {[llength $endpoint] != 1 || [llength $counter] != 6} {
  puts "lock path $corner: FAIL, [llength $endpoint] lock registers and [llength $counter] counter bits found"
  exit 1
}

set verdict PASS
set figures {}
foreach delay {max min} {
  set path [find_timing_paths -from $counter -to $endpoint -path_delay $delay]
  if {![llength $path]} {
    puts "lock path $corner: FAIL, no $delay path from the counter to the lock register"
    exit 1
  }
  set slack [get_property $path slack]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts [format "%s: %.1f ps from %s through %s" $check $slack [get_full_name [get_property $path startpoint]] [join $cells ", "]]
  lappend figures [format "%s %.1f ps" $check $slack]
  if {$slack < 0} {
    set verdict FAIL
  }
}
puts "lock path $corner: [join $figures {, }]: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
