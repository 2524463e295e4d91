source $::env(FLOW_SETTINGS)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out $::env(HANDOFF_DIR)
set title "handoff $mode $corner"

proc fail {message} {
  puts "$::title: FAIL, $message"
  exit 1
}

switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { fail "TIMING_CORNER is '$corner', not slow or fast" }
}
set sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
if {![file exists $sdc]} {
  fail "no constraints for mode '$mode'"
}
foreach file $libraries {
  read_liberty $file
}
read_db $::env(DATABASE)

# The model counts the clock port's driving cell into every arc, and a
# driving cell cannot be taken off once set, so the drivers are held back
# while the constraints are read. The derates are kept to scale the SDF
# below.
set drivers {}
set derates {}
rename set_driving_cell set_driving_cell_now
proc set_driving_cell {args} {
  lappend ::drivers $args
}
rename set_timing_derate set_timing_derate_now
proc set_timing_derate {args} {
  lappend ::derates $args
  set_timing_derate_now {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc
rename set_driving_cell {}
rename set_driving_cell_now set_driving_cell
rename set_timing_derate {}
rename set_timing_derate_now set_timing_derate

# the shift model leaves scan_en free, or it would have no arcs for the chip's scan enable timing
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# data inputs keep the driver's slew, without which the model came out up to 4 ps optimistic at the inputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set driven [dict create]
foreach arguments $drivers {
  set ports {}
  foreach port [lindex $arguments end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
      dict set driven [get_full_name $port] 1
    }
  }
  if {[llength $ports]} {
    set_driving_cell {*}[lrange $arguments 0 end-1] $ports
  }
}

# derate factors, early and late, of cells, of named library cells and of nets
set cell_factors {1.0 1.0}
set net_factors {1.0 1.0}
set library_cell_factors [dict create]
foreach arguments $derates {
  set types {}
  set objects {}
  foreach argument $arguments {
    switch -glob -- $argument {
      -early { set side 0 }
      -late { set side 1 }
      -cell_delay { lappend types cell }
      -net_delay { lappend types net }
      -* { fail "set_timing_derate $argument cannot be carried into the SDF" }
      default {
        if {[string is double -strict $argument]} {
          set factor $argument
        } else {
          set objects $argument
        }
      }
    }
  }
  foreach object $objects {
    if {[sta::object_type $object] ne "LibertyCell" || "net" in $types} {
      fail "set_timing_derate on [get_name $object] cannot be carried into the SDF"
    }
    dict set library_cell_factors [get_name $object] $side $factor
  }
  if {![llength $objects]} {
    foreach type [expr {[llength $types] ? $types : {cell net}}] {
      lset ${type}_factors $side $factor
    }
  }
}
dict for {name sides} $library_cell_factors {
  set factors $cell_factors
  dict for {side factor} $sides {
    lset factors $side $factor
  }
  dict set library_cell_factors $name $factors
}
puts "derates, early and late: cells $cell_factors, nets $net_factors, library cells $library_cell_factors"

# one set of extraction rules serves every corner
set spef ""
if {$mode eq "func" && $corner eq "slow"} {
  set spef $out/bcdr.spef
}
source [file join [file dirname [info script]] read_extracted.tcl]
set missing [read_extracted_parasitics $spef]
if {$missing > 0} {
  fail "$missing drivers without extracted parasitics"
}

# earliest and latest arrival at each output, by clock, clock edge and output edge
proc output_arrivals {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set arrivals [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach vertex [[sta::find_pin $name] vertices] {
      foreach edge {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ ([v^])(?:min|max) (\S+) ([v^]) } [$path tag] -> output_edge clock clock_edge]} {
              continue
            }
            set edge_time [[sta::find_clock $clock] time [expr {$clock_edge eq "^" ? "rise" : "fall"}]]
            set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
            set key [list $name $clock $clock_edge $output_edge]
            set index [expr {$side eq "min" ? 0 : 1}]
            set times [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : {{} {}}}]
            set time [lindex $times $index]
            if {$time eq "" || ($side eq "min" ? $arrival < $time : $arrival > $time)} {
              dict set arrivals $key [lreplace $times $index $index $arrival]
            }
          }
          $paths finish
        }
      }
    }
  }
  return $arrivals
}

# The block's own clock-to-output, with its derates and output loads. Read
# ahead of write_timing_model, these arrivals shift its clock-to-output
# tables, which are moved onto them below in any case.
set arrivals [output_arrivals]

# write_timing_model leaves out set_timing_derate, so the model is written
# from delays that carry the derates: the timer's own delays go out as an
# SDF and come back scaled by the derate factors, early ones as min and late
# ones as max. The port wires of the data inputs are set to zero, because
# the driving cell's delay lies on them and the chip counts its own. Timing
# checks are left to the timer, since it read some of them back from the SDF
# under the wrong condition.
proc derate_sdf {nominal derated cell_factors library_cell_factors net_factors driven} {
  set input [open $nominal]
  set output [open $derated w]
  set factors $cell_factors
  set checks 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell]} {
      set factors [expr {[dict exists $library_cell_factors $cell] ? [dict get $library_cell_factors $cell] : $cell_factors}]
    } elseif {[regexp {^\s*\(TIMINGCHECK} $line]} {
      set checks 1
      continue
    } elseif {$checks} {
      if {[regexp {^\s*\)$} $line]} {
        set checks 0
      }
      continue
    } elseif {[regexp {\((IOPATH|INTERCONNECT) (\S+)} $line -> kind source]} {
      lassign $factors early late
      if {$kind eq "INTERCONNECT"} {
        lassign [expr {[dict exists $driven $source] ? {0 0} : $net_factors}] early late
      }
      set scaled ""
      set start 0
      foreach {whole min max} [regexp -all -inline -indices {\(([-0-9.]*)::([-0-9.]*)\)} $line] {
        append scaled [string range $line $start [expr {[lindex $whole 0] - 1}]]
        append scaled [format "(%.4f::%.4f)" [expr {[string range $line {*}$min] * $early}] [expr {[string range $line {*}$max] * $late}]]
        set start [expr {[lindex $whole 1] + 1}]
      }
      set line "$scaled[string range $line $start end]"
    }
    puts $output $line
  }
  close $input
  close $output
}

foreach copy {nominal derated} {
  close [file tempfile sdf($copy) .sdf]
}
write_sdf -digits 4 -no_timestamp $sdf(nominal)
derate_sdf $sdf(nominal) $sdf(derated) $cell_factors $library_cell_factors $net_factors $driven

# Cells whose every arc has a condition get an unconditional IOPATH line
# that matches no arc on reading, while their conditional lines do.
suppress_message STA 191
read_sdf $sdf(derated)
unset_timing_derate

set model [file rootname $sdf(derated)].lib
write_timing_model -library_name bcdr_${mode}_$corner -cell_name bcdr $model
file delete $sdf(nominal) $sdf(derated)

# write_timing_model builds each clock-to-output table from the latest
# arrival at the output without its load and adds the load through the
# output cell's library table, which leaves out the derate and the
# resistance of the wire to the pin. Each table is therefore moved to the
# block's own arrival at the load of the constraints, and its slope is
# derated as the cells are. The max model takes the latest late arrival and
# the min model, for hold, the earliest early one. Away from that load the
# tables follow the library.
proc interpolate {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $load > [lindex $index [expr {$at + 1}]]} {incr at} {}
  lassign [lrange $index $at [expr {$at + 1}]] x0 x1
  lassign [lrange $values $at [expr {$at + 1}]] y0 y1
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

proc write_model {source library file arrivals side factor} {
  set input [open $source]
  set output [open $file w]
  set tables 0
  set count 0
  set group ""
  while {[gets $input line] >= 0} {
    if {[regexp {^library \(.+\) \{$} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^    (pin|bus)\("(.+)"\) \{$} $line -> group name]} {
      set direction ""
    } elseif {$group ne "pin"} {
    } elseif {[regexp {^      direction : (\S+);$} $line -> direction]} {
    } elseif {$direction ne "output"} {
    } elseif {[regexp {^      capacitance : (\S+);$} $line -> capacitance]} {
      set port [get_ports $name]
      set load [expr {$capacitance + [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port [lindex {min max} $side]]]}]
    } elseif {[regexp {^\s+related_pin : "(.+)";$} $line -> clock]} {
    } elseif {[regexp {^\s+timing_type : (\S+);$} $line -> type]} {
      switch $type {
        rising_edge { set clock_edge ^ }
        falling_edge { set clock_edge v }
        default {
          close $input
          close $output
          fail "output $name has a $type arc"
        }
      }
    } elseif {[regexp {^\s+cell_(rise|fall)\(} $line -> output_edge]} {
      set output_edge [expr {$output_edge eq "rise" ? "^" : "v"}]
      incr tables
    } elseif {[regexp {^\s+index_1\("([^"]+)"\);$} $line -> index]} {
      set index [split [string map {" " ""} $index] ,]
    } elseif {[regexp {^(\s+)values\("([^"]+)"\);$} $line -> indent values] && [info exists output_edge]} {
      set key [list $name $clock $clock_edge $output_edge]
      set time [expr {[dict exists $arrivals $key] ? [lindex [dict get $arrivals $key] $side] : ""}]
      if {$time eq ""} {
        close $input
        close $output
        fail "no arrival at $name from $clock $clock_edge for the output edge $output_edge"
      }
      set values [split $values ,]
      set reference [interpolate $index $values $load]
      set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$time + $factor * ($value - $reference)}]}] ,]\");"
      incr count
    } elseif {[regexp {^\s+\}$} $line]} {
      unset -nocomplain output_edge
    }
    puts $output $line
  }
  close $input
  close $output
  if {$count == 0 || $count != $tables} {
    fail "$count of $tables clock-to-output tables moved in [file tail $file]"
  }
  return $count
}

set tables [write_model $model bcdr_${mode}_$corner $out/bcdr_${mode}_$corner.lib $arrivals 1 [lindex $cell_factors 1]]
write_model $model bcdr_${mode}_${corner}_min $out/bcdr_${mode}_${corner}_min.lib $arrivals 0 [lindex $cell_factors 0]
file delete $model
puts "models: $tables clock-to-output tables set to the block's arrivals at the output loads"

# constraints as the timer holds them, drivers and derates included, with the mean clock arrival resolved
foreach arguments $derates {
  set_timing_derate {*}$arguments
}
foreach arguments $drivers {
  set_driving_cell {*}$arguments
}
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/bcdr_$mode.sdc
}
if {$spef ne ""} {
  write_abstract_lef -bloat_occupied_layers $out/bcdr.lef
}
puts "$title: PASS"
