source [file join [file dirname [info script]] south_band.tcl]

proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# spreads the ports evenly over [low, high] along one edge, each on its own track
proc place_along {names edge low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$edge eq "south"} {
    set layer M5
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  } else {
    set layer M4
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  }

  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set previous -1
  set index 0
  foreach name $names {
    set wanted [ord::microns_to_dbu [expr {$low + ($index + 0.5) * $step}]]
    set track [lsearch -sorted -integer -bisect $tracks $wanted]
    if {$track <= $previous} {
      set track [expr {$previous + 1}]
    }
    set previous $track
    set position [ord::dbu_to_microns [lindex $tracks $track]]

    switch $edge {
      south {
        set location [list $position [ord::dbu_to_microns [$die yMin]]]
        set size {0.024 0.3}
      }
      west {
        set location [list [ord::dbu_to_microns [$die xMin]] $position]
        set size {0.3 0.024}
      }
      east {
        set location [list [ord::dbu_to_microns [$die xMax]] $position]
        set size {0.3 0.024}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]
set band [south_band]

# lane band north of the macros, one strip per lane, lane 0 at the north
set band_bottom [expr {[ord::dbu_to_microns [$core yMin]] + [dict get $band height] + [dict get $band halo]}]
set lanes 12
set strip [expr {($core_top - $band_bottom) / $lanes}]

# converter samples on the west edge, sample 0 at the north
set samples [lreverse [ports_in_order {adc_sample*}]]
place_along $samples west $band_bottom $core_top

# equalizer ports on the east edge, by lane
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names {}
  for {set bit [expr {8 * $lane + 7}]} {$bit >= 8 * $lane} {incr bit -1} {
    lappend names "eq_symbol\[$bit\]"
  }
  lappend names "eq_symbol_valid\[$lane\]"
  lappend names "eq_decision\[[expr {2 * $lane + 1}]\]" "eq_decision\[[expr {2 * $lane}]\]"
  lappend names "eq_decision_valid\[$lane\]"
  set top [expr {$core_top - $lane * $strip}]
  set margin [expr {$strip / 13.0}]
  place_along [lreverse $names] east [expr {$top - $strip + $margin}] [expr {$top - $margin}]
}

# burst markers between lanes 5 and 6
set middle [expr {$core_top - 6 * $strip}]
place_along {eq_burst_end eq_burst_start} east [expr {$middle - 0.15}] [expr {$middle + 0.15}]

# south edge, west to east: map_ under the grant channel, frame_pulse, clk
# and rst_n under the state channel, then report, scan and ring
lassign [dict get $band grant_channel] low high
place_along [ports_in_order {map_valid map_descriptor* map_ready}] south $low $high

lassign [dict get $band state_channel] low high
place_along {frame_pulse clk rst_n} south $low $high

set east_ports [ports_in_order {rpt_valid rpt_data* rpt_ready scan_mode scan_en scan_in* scan_out* \
  ring_clk ring_rst_n ring_node_id* ring_in_valid ring_in_data* ring_out_valid ring_out_data*}]
place_along $east_ports south [expr {$high + 1.0}] [expr {$core_right - 1.0}]

# every port must have its place in the plan above
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
