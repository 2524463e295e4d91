source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] open_layout.tcl]
set corner $::env(TIMING_CORNER)
set mode $::env(MODE)
set title "worst paths $mode"
set constraints [file join [file dirname [info script]] .. constraints $mode.sdc]
if {![file exists $constraints]} {
  puts "$title $corner: FAIL, no constraints for mode '$mode'"
  exit 1
}
set parasitics [open_layout $title $corner $::env(DATABASE) [list $constraints]]
set count 5

proc is_sram {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"}]
}

proc clock_pin {pin} {
  set found [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK || lib_pin_name == clk"]
  if {[llength $found] != 1} {
    error "no single clock pin beside [get_full_name $pin]"
  }
  return $found
}

# Path ends are freed by the next search and by pin timing queries, so what
# a path shows is copied out first: slack, start and end pins, and the delay
# of each point split into cells and wires, with the clock-to-output of the
# launching flop or SRAM as its first cell.
proc path_facts {path_end} {
  set start [get_property $path_end startpoint]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      # the input delay outside the block, or the launching clock-to-output
      if {![get_property $pin is_port]} {
        incr cells
        set first $arrival
      }
    } elseif {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
      set cell_delay [expr {$cell_delay + $arrival - $previous}]
    } else {
      set wire_delay [expr {$wire_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  return [dict create slack [get_property $path_end slack] start $start end [get_property $path_end endpoint] \
    cells $cells cell_delay $cell_delay wire_delay $wire_delay first_arrival [expr {[info exists first] ? $first : ""}]]
}

# The launch clock is read at the startpoint's clock pin, late for setup and
# early for hold, and the capture clock at the endpoint's the other way.
proc describe {facts delay} {
  dict with facts {}
  set late [expr {$delay eq "max" ? "max" : "min"}]
  set early [expr {$delay eq "max" ? "min" : "max"}]
  set launch 0.0
  set start_clock port
  if {![get_property $start is_port]} {
    set launch_pin [clock_pin $start]
    set launch [get_property $launch_pin arrival_${late}_rise]
    set start_clock [join [lmap clock [get_property $launch_pin clocks] {get_name $clock}] ,]
    set cell_delay [expr {$cell_delay + $first_arrival - $launch}]
  }
  set capture 0.0
  set end_clock port
  if {![get_property $end is_port]} {
    set capture_pin [clock_pin $end]
    set capture [get_property $capture_pin arrival_${early}_rise]
    set end_clock [join [lmap clock [get_property $capture_pin clocks] {get_name $clock}] ,]
  }
  set skew [expr {$capture - $launch}]
  set total [expr {$cell_delay + $wire_delay}]
  set causes {}
  if {[is_sram $start] || [is_sram $end]} {
    lappend causes "SRAM access"
  }
  if {[get_property $start is_port] || [get_property $end is_port]} {
    lappend causes "port budget"
  } elseif {$start_clock ne $end_clock} {
    lappend causes "crossing bounded by one core period"
  } elseif {($delay eq "max" && $skew < -30.0) || ($delay eq "min" && $skew > 30.0)} {
    lappend causes "clock skew"
  }
  if {$total > 0 && $wire_delay > 0.35 * $total} {
    lappend causes "wire"
  }
  if {$delay eq "max" && $cells >= 15} {
    lappend causes "logic depth"
  }
  if {$delay eq "min" && ![llength $causes]} {
    lappend causes "short path"
  }
  if {![llength $causes]} {
    lappend causes "none above its limit"
  }
  set cause [join $causes ", "]
  return [format "%+8.1f ps  %s (%s) to %s (%s)  %d cells %.1f ps, wires %.1f ps, launch %.1f ps, capture %.1f ps, skew %+.1f ps: %s" \
    $slack [get_full_name $start] $start_clock [get_full_name $end] $end_clock \
    $cells $cell_delay $wire_delay $launch $capture $skew $cause]
}

# the worst path to each of the worst endpoints, over all path groups
set found 0
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
  set paths [lmap path_end $ends {path_facts $path_end}]
  set paths [lrange [lsort -real -index 1 $paths] 0 [expr {$count - 1}]]
  set index 0
  foreach facts $paths {
    incr index
    puts "$check $index: [describe $facts $delay]"
  }
  if {!$index} {
    puts "$title $corner: FAIL, no $check path found"
    exit 1
  }
  incr found $index

  # paths through an SRAM rest on its typical-only view with a 10% derate;
  # a search frees the path ends of the one before, so each is read at once
  set sram_pins [get_pins -of_objects [get_cells -quiet -filter "ref_name == fakeram_256x64" *]]
  set worst ""
  foreach direction {-from -to} {
    set path [find_timing_paths -path_delay $delay $direction $sram_pins -sort_by_slack]
    if {[llength $path]} {
      set facts [path_facts [lindex $path 0]]
      if {$worst eq "" || [dict get $facts slack] < [dict get $worst slack]} {
        set worst $facts
      }
    }
  }
  if {$worst eq ""} {
    puts "$title $corner: FAIL, no $check path starts or ends at an SRAM"
    exit 1
  }
  puts "$check SRAM: [describe $worst $delay]"
}
puts "$title $corner: $found paths listed ($parasitics parasitics, propagated clocks): PASS"
