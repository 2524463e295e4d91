source $::env(FLOW_SETTINGS)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set folder $::env(MODEL_CHECK_DIR)
set title "model check $mode"

proc fail {message} {
  upvar #0 title title corner corner
  puts "$title $corner: FAIL, $message"
  exit 1
}

# port groups
set groups {
  "adc_"                 {adc_sample*}                                 {}
  "eq_decision"          {eq_decision*}                                {}
  "eq_symbol, eq_burst_" {}                                            {eq_symbol* eq_burst_start eq_burst_end}
  "map_ in"              {map_valid map_descriptor*}                   {}
  "map_ready, rpt_"      {}                                            {map_ready rpt_valid rpt_data*}
  "rpt_ready, frame_pulse" {rpt_ready frame_pulse}                     {}
  "ring_ in"             {ring_rst_n ring_node_id* ring_in_valid ring_in_data*} {}
  "ring_ out"            {}                                            {ring_out_valid ring_out_data*}
}
if {$mode eq "shift"} {
  lappend groups "scan_in" {scan_in*} {} "scan_en" {scan_en} {} "scan_out" {} {scan_out*}
}

# A Liberty setup arc counts the block's clock latency, which the crossing bound's -ignore_clock_latency leaves out.
set excluded {"scan_en" ring_clk}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# worst setup and hold slack of the paths from the inputs and to the
# outputs, and the latest arrival at an output after its clock edge, with
# the paths to an excluded clock kept apart
proc group_figures {inputs outputs {excluded_clock ""}} {
  set figures [dict create setup - hold - output - "excluded setup" - "excluded hold" -]
  foreach {direction patterns} [list -from $inputs -to $outputs] {
    if {![llength $patterns]} {
      continue
    }
    set ports [get_ports $patterns]
    set count [expr {[llength $ports] + 1}]
    foreach {path_delay figure} {max setup min hold} {
      foreach path_end [find_timing_paths $direction $ports -path_delay $path_delay \
                          -group_path_count $count -endpoint_path_count 1] {
        set slack [ps [$path_end slack]]
        set key $figure
        set clock [$path_end target_clk]
        if {$clock ne "NULL" && [get_name $clock] eq $excluded_clock} {
          set key "excluded $figure"
        }
        if {[dict get $figures $key] eq "-" || $slack < [dict get $figures $key]} {
          dict set figures $key $slack
        }
        if {$key ne $figure} {
          continue
        }
        if {$direction eq "-to" && $path_delay eq "max"} {
          set arrival [ps [$path_end data_arrival_time]]
          if {[dict get $figures output] eq "-" || $arrival > [dict get $figures output]} {
            dict set figures output $arrival
          }
        }
      }
    }
  }
  return $figures
}

if {![info exists ::env(MODEL)]} {
  # flat block on its extracted parasitics

  # At the chip the block's clock pins are driven by the chip's own tree, so
  # the clock ports keep no driving cell here, as in the hand-off. The data
  # inputs keep theirs.
  rename set_driving_cell set_driving_cell_of_sdc
  proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend ports $port
      }
    }
    set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $ports
  }
  source [file join [file dirname [info script]] open_layout.tcl]
  set parasitics [open_layout $title $corner $::env(DATABASE) \
                    [list [file join [file dirname [info script]] .. constraints $mode.sdc]]]
  rename set_driving_cell {}
  rename set_driving_cell_of_sdc set_driving_cell
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # The budgets count from the reference register's clock arrival and the
  # top has no clock tree, so the top's port delays are the budgets moved by
  # that register's latency, the late one for setup and the early for hold.
  # The derates stay, because they apply to the model's delay arcs as they
  # would at the chip.
  set flat_sdc $folder/flat_${mode}_$corner.sdc
  write_sdc -no_timestamp $flat_sdc
  set channel [open $flat_sdc]
  set text [string map [list "\\\n" ""] [read $channel]]
  close $channel
  set top [open $folder/top_${mode}_$corner.sdc w]
  set latencies {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\w+)} $line -> command]} {
      continue
    }
    switch -- $command {
      current_design {
        continue
      }
      set_propagated_clock {
        # With ideal clocks OpenSTA takes the model's insertion delay off
        # every arc, so the top keeps them propagated. It has no driver or
        # wire on them, and the edge reaches the model's clock pin at once.
        puts $top $line
      }
      set_input_delay - set_output_delay {
        if {![regexp {^\S+ (\S+) (.*)$} $line -> value options]} {
          fail "cannot read '$line'"
        }
        if {[string match "* -max *" $line]} {
          set side max
        } elseif {[string match "* -min *" $line]} {
          set side min
        } else {
          fail "no -min or -max in '$line'"
        }
        set edge [expr {[string match "* -clock_fall *" $line] ? "fall" : "rise"}]
        if {[regexp { -reference_pin \[get_pins \{([^\}]+)\}\]} $options match pin]} {
          set latency [get_property [get_pins $pin] arrival_${side}_$edge]
          dict set latencies "$pin $side" $latency
          set options [string map [list $match ""] $options]
          set value [expr {$command eq "set_input_delay" ? $value + $latency : $value - $latency}]
        }
        puts $top "$command [format %.4f $value] $options"
      }
      default {
        puts $top $line
      }
    }
  }
  close $top
  dict for {key latency} $latencies {
    puts [format "reference %s: %.1f ps" $key $latency]
  }

  set channel [open $folder/flat_${mode}_$corner.figures w]
  foreach {group inputs outputs} $groups {
    set figures [group_figures $inputs $outputs [expr {[dict exists $excluded $group] ? [dict get $excluded $group] : ""}]]
    puts $channel [list $group $figures]
    puts "flat $mode $corner $group: $figures"
  }
  close $channel
  puts "$title $corner: flat figures ($parasitics): PASS"
  exit 0
}

# the model inside an empty top
if {![info exists ::env(MODEL_CHECK_LIMIT)]} {
  fail "MODEL_CHECK_LIMIT is not set"
}
set limit $::env(MODEL_CHECK_LIMIT)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { fail "TIMING_CORNER is '$corner', not slow or fast" }
}
if {![info exists ::env(MODEL_MIN)]} {
  fail "MODEL_MIN is not set"
}
foreach file [concat $libraries [list $::env(MODEL) $::env(MODEL_MIN)]] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
foreach file $libraries {
  read_liberty $file
}

# the max model serves the late analysis and the min model the early one, as at the chip
read_liberty -max $::env(MODEL)
read_liberty -min $::env(MODEL_MIN)
set cell [sta::find_liberty_cell bcdr]
if {$cell eq "NULL"} {
  fail "$::env(MODEL) holds no cell bcdr"
}

set names {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
  }
  lappend names $name
  lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
  lappend connections ".$name\($name\)"
}
$iterator finish
set top_verilog $folder/top_${mode}_$corner.v
set channel [open $top_verilog w]
puts $channel "module bcdr_top ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  bcdr u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top_verilog
link_design bcdr_top

set top_sdc $folder/top_${mode}_$corner.sdc
set flat_figures $folder/flat_${mode}_$corner.figures
foreach file [list $top_sdc $flat_figures] {
  if {![file exists $file]} {
    fail "no file $file from the flat session"
  }
}
read_sdc $top_sdc

# the models carry the block's derates
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */bcdr]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */bcdr]

set channel [open $flat_figures]
set flat [dict create]
foreach line [split [string trim [read $channel]] "\n"] {
  dict set flat {*}$line
}
close $channel

set worst 0.0
set misses 0
set compared 0
foreach {group inputs outputs} $groups {
  set excluded_clock [expr {[dict exists $excluded $group] ? [dict get $excluded $group] : ""}]
  set figures [group_figures $inputs $outputs $excluded_clock]
  if {![dict exists $flat $group]} {
    fail "no flat figures for $group"
  }
  set line [format "%-6s %-5s %-24s" $mode $corner $group]
  foreach {figure label} {setup setup hold hold output "clock-to-output"} {
    set model [dict get $figures $figure]
    set reference [dict get $flat $group $figure]
    if {$model eq "-" && $reference eq "-"} {
      continue
    }
    incr compared
    if {$model eq "-" || $reference eq "-"} {
      incr misses
      append line [format "  %s model %s flat %s missing" $label $model $reference]
      continue
    }
    set difference [expr {$model - $reference}]
    set over ""
    if {abs($difference) > $limit} {
      incr misses
      set over " over"
    }
    set worst [expr {max($worst, abs($difference))}]
    append line [format "  %s model %.1f flat %.1f diff %+.1f%s" $label $model $reference $difference $over]
  }
  puts $line

  # the excluded pair, shown and not compared
  set line [format "%-6s %-5s %-24s" $mode $corner "$group to $excluded_clock"]
  set shown 0
  foreach {figure label} {"excluded setup" setup "excluded hold" hold} {
    set model [dict get $figures $figure]
    set reference [dict get $flat $group $figure]
    if {$model ne "-" && $reference ne "-"} {
      append line [format "  %s model %.1f flat %.1f diff %+.1f" $label $model $reference [expr {$model - $reference}]]
      incr shown
    } elseif {$model ne "-" || $reference ne "-"} {
      append line "  $label model $model flat $reference"
      incr shown
    }
  }
  if {$shown} {
    puts "$line  excluded"
  }
}
set verdict [expr {$misses == 0 && $compared > 0 ? "PASS" : "FAIL"}]
puts [format "%s %s: %d figures, %d over %.0f ps, worst difference %.1f ps: %s" \
        $title $corner $compared $misses $limit $worst $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
