source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] open_layout.tcl]
set corner $::env(TIMING_CORNER)
set title "scan enable"

# Both modes hold scan_en constant, so its tree is timed here in the test
# clocking of shift mode with scan_en free and launched at the clock edge of
# the port (input delay 0). The shift period stands in for the capture edge.
# The port's budget and case value come out of a copy of the shift-mode
# constraints, since a delay set against a reference pin cannot be replaced.
set channel [open [file join [file dirname [info script]] .. constraints shift.sdc]]
set shift [read $channel]
close $channel
set free [string map {"set_case_analysis 1 \[get_ports scan_en\]" "" " scan_mode scan_en " " scan_mode "} $shift]
if {[string length $free] != [string length $shift] - [string length "set_case_analysis 1 \[get_ports scan_en\]"] - 8} {
  puts "$title $corner: FAIL, the shift-mode constraints no longer hold scan_en where this script expects it"
  exit 1
}
set constraints [file tempfile constraints_path .sdc]
puts $constraints $free
close $constraints
set parasitics [open_layout $title $corner $::env(DATABASE) [list $constraints_path]]
file delete $constraints_path
set period 10000.0

# scan flop and clock gate SE pins
set flops 0
set gates 0
set pins {}
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
  if {[string match SDF* $cell]} {
    incr flops
  } elseif {[string match ICG* $cell]} {
    incr gates
  } else {
    continue
  }
  lappend pins $pin
}
if {!$flops || !$gates} {
  puts "$title $corner: FAIL, $flops scan flop and $gates clock gate SE pins found"
  exit 1
}

# every SE pin is driven from scan_en
set driven [get_fanout -from [get_ports scan_en] -endpoints_only -flat]
set reached [dict create]
foreach pin $driven {
  dict set reached [get_full_name $pin] 1
}
set missed {}
foreach pin $pins {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed]} {
  puts "$title $corner: FAIL, [llength $missed] SE pins not driven from scan_en, first [lindex $missed 0]"
  exit 1
}

set failures {}
foreach clock {clk ring_clk} {
  set_input_delay 0 -clock $clock [get_ports scan_en]
  set ends [get_pins -of_objects [all_registers -clock $clock] -filter "lib_pin_name == SE"]
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set clock_pin [get_pins [get_full_name $gate]/CLK]
    foreach found [get_property $clock_pin clocks] {
      if {[get_name $found] eq $clock} {
        lappend ends [get_pins [get_full_name $gate]/SE]
      }
    }
  }

  set latest -1e9
  set latest_pin ""
  set earliest 1e9
  set slew 0.0
  set slew_pin ""
  foreach pin $ends {
    set arrival_max [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set arrival_min [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    if {$arrival_max > $latest} {
      set latest $arrival_max
      set latest_pin [get_full_name $pin]
    }
    set earliest [expr {min($earliest, $arrival_min)}]
    if {[get_property $pin slew_max] > $slew} {
      set slew [get_property $pin slew_max]
      set slew_pin [get_full_name $pin]
    }
  }

  # hold-off ahead of the next edge and hold time after an edge, at the port
  # a search frees the path ends of the one before, so each is read at once
  foreach delay {max min} {
    set path [find_timing_paths -from [get_ports scan_en] -to $ends -path_delay $delay]
    if {![llength $path]} {
      puts "$title $corner: FAIL, no timed path from scan_en to the SE pins in $clock"
      exit 1
    }
    set slack($delay) [get_property $path slack]
    set endpoint($delay) [get_full_name [get_property $path endpoint]]
  }
  set hold_off [expr {$period - $slack(max)}]
  set hold_after [expr {max(0.0, -$slack(min))}]
  puts [format "%s %s: %d SE pins, latest arrival %.1f ps at %s, earliest %.1f ps, worst slew %.1f ps at %s" \
    $corner $clock [llength $ends] $latest $latest_pin $earliest $slew $slew_pin]
  puts [format "%s %s: scan_en settles %.1f ps before the next edge at the port (%s), holds %.1f ps after an edge (%s)" \
    $corner $clock $hold_off $endpoint(max) $hold_after $endpoint(min)]
  if {$hold_off >= $period / 2} {
    lappend failures [format "%s hold-off %.1f ps over half the test period" $clock $hold_off]
  }
  unset_input_delay [get_ports scan_en]
}

puts [format "%s %s: %d scan flop and %d clock gate SE pins, all driven from scan_en (%s parasitics)" \
  $title $corner $flops $gates $parasitics]
if {[llength $failures]} {
  puts "$title $corner: FAIL, [join $failures {, }]"
  exit 1
}
puts "$title $corner: PASS"
