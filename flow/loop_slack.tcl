source $::env(FLOW_SETTINGS)
set corner $::env(TIMING_CORNER)
set database $::env(DATABASE)

switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default {
    puts "loop slack: FAIL, TIMING_CORNER is '$corner', not slow or fast"
    exit 1
  }
}
foreach file $libraries {
  read_liberty $file
}
read_db $database
set block [ord::get_db_block]

# the tree is built once the clock port drives no register directly
set ::clock_tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    set ::clock_tree_built 0
  }
}
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
if {[info exists ::env(CASE_SDC)] && $::env(CASE_SDC) ne ""} {
  read_sdc $::env(CASE_SDC)
}

# parasitics: a given SPEF, the routed wires extracted, or the placement
# estimate where a selftest asks for it on a placed database
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF"
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    puts "loop slack $corner: FAIL, $database holds no routed wire to extract"
    exit 1
  }
  if {!$::clock_tree_built} {
    puts "loop slack $corner: FAIL, $database is routed but clk drives registers directly"
    exit 1
  }
  source [file join [file dirname [info script]] read_extracted.tcl]
  set missing [read_extracted_parasitics]
  if {$missing > 0} {
    puts "loop slack $corner: FAIL, $missing drivers without extracted parasitics"
    exit 1
  }
  set parasitics "extracted"
}

# loop register and its lane copy
# Synthesis may merge the two into one register under the name of the
# phase output, so that name is taken as the loop register too.
set registers [get_cells -quiet -regexp {u_nco\.(loop_phase|lane_copy|phase)\[\d+\].*}]
set endpoints {}
set names {}
foreach pin [get_pins -of_objects $registers] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend endpoints $pin
    dict incr names [regsub {\[\d+\].*} [get_full_name [get_cells -of_objects $pin]] {}]
  }
}
if {![llength $endpoints]} {
  puts "loop slack $corner: FAIL, no loop register found in u_nco"
  exit 1
}
puts "endpoints: [join [lmap {name count} $names {format "%s (%d flops)" $name $count}] {, }]"

# start points grouped by register
set groups {}
foreach pin [get_fanin -to $endpoints -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    dict lappend groups [get_full_name $pin] $pin
  } else {
    set register [get_cells -of_objects $pin]
    dict lappend groups [regsub {(\[\d+\])?\$.*} [get_full_name $register] {}] $register
  }
}

# worst setup and hold from each group; a path end is read before the next
# search, which frees it
set worst [dict create max {1e9 none} min {1e9 none}]
set preload [dict create max 1e9 min 1e9]
foreach {group starts} $groups {
  set line [format "  from %-40s" $group]
  foreach delay {max min} {
    set path [find_timing_paths -from $starts -to $endpoints -path_delay $delay]
    if {![llength $path]} {
      append line [format " %s %8s   " [expr {$delay eq "max" ? "setup" : "hold"}] none]
      continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    append line [format " %s %8.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    if {$slack < [lindex [dict get $worst $delay] 0]} {
      dict set worst $delay [list $slack $start]
    }
    if {[string match u_state_manager.* $group] && $slack < [dict get $preload $delay]} {
      dict set preload $delay $slack
    }
  }
  puts $line
}

lassign [dict get $worst max] setup setup_start
lassign [dict get $worst min] hold hold_start
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
if {[dict get $preload max] == 1e9} {
  puts "loop slack $corner: FAIL, no preload path from u_state_manager reaches the loop register"
  exit 1
}
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "loop slack %s: setup %.1f ps from %s, hold %.1f ps from %s, preload path setup %.1f ps hold %.1f ps (%s, %s): %s" \
  $corner $setup $setup_start $hold $hold_start [dict get $preload max] [dict get $preload min] $parasitics $clocks $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
