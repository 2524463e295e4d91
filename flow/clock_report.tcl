source $::env(FLOW_SETTINGS)
set corner $::env(TIMING_CORNER)
set database $::env(DATABASE)

switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default {
    puts "clock report: FAIL, TIMING_CORNER is '$corner', not slow or fast"
    exit 1
  }
}
foreach file $libraries {
  read_liberty $file
}
read_db $database
set block [ord::get_db_block]
set failures {}

# utilization: cells, taps and macros over the core, fill and decap left out
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set utilization_limit $::env(UTILIZATION_LIMIT)
puts [format "utilization %.1f%% (cells, taps and macros over the core, limit %g%%)" $utilization $utilization_limit]
if {$utilization > $utilization_limit} {
  lappend failures [format "utilization %.1f%% over %g%%" $utilization $utilization_limit]
}

foreach clock_port {clk ring_clk} {
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend failures "$clock_port drives [[$iterm getInst] getName] directly, so no clock tree is built"
      puts "clock report $corner: FAIL, [join $failures {, }]"
      exit 1
    }
  }
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

# parasitics: a given SPEF, the routed wires extracted, or the placement
# estimate with clock wires on M5, where the tree step builds them
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF"
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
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
    puts "clock report $corner: FAIL, $database holds no routed wire to extract"
    exit 1
  }
  source [file join [file dirname [info script]] read_extracted.tcl]
  set missing [read_extracted_parasitics]
  if {$missing > 0} {
    puts "clock report $corner: FAIL, $missing drivers without extracted parasitics"
    exit 1
  }
  set parasitics "extracted"
}

# insertion delay at register clock pins, SRAMs apart
set arrivals [dict create]
foreach clock {clk ring_clk} {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict set arrivals [get_full_name [get_cells -of_objects $pin]] [list $clock $arrival]
    lappend values $arrival
  }
  if {![llength $values]} {
    puts "clock report $corner: FAIL, no register is clocked by $clock"
    exit 1
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%s insertion delay: mean %.1f ps, min %.1f ps, max %.1f ps over %d registers" $clock \
    $mean($clock) [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# port registers by interface: the first register behind each input and the
# last one ahead of each output. Their spread is printed for the run records
# and held to its limit by the sign-off clocks check, not here.
set interfaces {
  converter {adc_sample*}
  equalizer {eq_*}
  map {map_*}
  report {rpt_*}
  frame {frame_pulse}
  reset {rst_n}
  ring {ring_rst_n ring_node_id* ring_in_* ring_out_*}
}
foreach {interface patterns} $interfaces {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  set registers {}
  foreach pin $pins {
    if {![get_property $pin is_port]} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $arrivals $name]} {
        lappend registers $name
      }
    }
  }
  set registers [lsort -unique $registers]
  if {![llength $registers]} {
    lappend failures "no port register found for $interface"
    continue
  }

  set worst 0.0
  set worst_name ""
  foreach name $registers {
    lassign [dict get $arrivals $name] clock arrival
    set deviation [expr {$arrival - $mean($clock)}]
    if {abs($deviation) >= abs($worst)} {
      set worst $deviation
      set worst_name $name
      set worst_clock $clock
    }
  }
  puts [format "port registers %s: %d, worst %+.1f ps from the %s mean at %s" \
    $interface [llength $registers] $worst $worst_clock $worst_name]
}

# SRAM clock pins ahead of the register mean, for the macros' input hold
# and their read path
lassign $::env(SRAM_LEAD) lead_min lead_max
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr srams
  set name [$inst getName]
  if {[[$inst findITerm clk] getNet] eq "NULL"} {
    lappend failures "$name/clk is not connected"
    continue
  }
  set lead [expr {$mean(clk) - [get_property [get_pins $name/clk] arrival_max_rise]}]
  puts [format "SRAM %s/clk: %.1f ps ahead of the clk mean (limit %g to %g ps)" $name $lead $lead_min $lead_max]
  if {$lead < $lead_min || $lead > $lead_max} {
    lappend failures [format "%s/clk %.1f ps ahead" $name $lead]
  }
}
if {$srams != 4} {
  lappend failures "$srams SRAMs in place of 4"
}

if {[llength $failures]} {
  puts "clock report $corner ($parasitics): FAIL, [join $failures {, }]"
  exit 1
}
puts "clock report $corner ($parasitics): PASS"
