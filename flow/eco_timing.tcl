source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTED_ODB)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_moves.tcl]

# Parasitics of the routed layout, read once for each corner. Extraction
# rewrites the wires in memory and drops the router's patch shapes (90,338 on
# the layout of run r09, which left 13,842 V1 enclosure errors), so a
# database is never written from this session after it. Edits go to a copy
# read from the file instead.
proc read_routed_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_round {title} {
  puts $title
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

proc path_stages {path_end} {
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && [string match */* [get_full_name $pin]]} {
      lappend stages [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return $stages
}

proc write_with_swaps {source swaps target} {
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $source
  set block [[$copy getChip] getBlock]
  foreach swap $swaps {
    lassign $swap name master
    [$block findInst $name] swapMaster [$copy findMaster $master]
  }
  odb::write_db $copy $target
}

# Setup: the slowest LVT gate on the worst path moves to the SLVT cell of the
# same function. The flavours share one layout, so the wires stay as routed.
proc swap_setup_paths {margin} {
  set swaps {}
  for {set step 0} {$step < 200} {incr step} {
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -slack_max $margin]
    if {![llength $ends]} {
      break
    }
    set path_end [lindex $ends 0]
    set best ""
    set best_delay 0.0
    foreach stage [path_stages $path_end] {
      lassign $stage inst delay
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $master] || [regexp {^(DFF|SDF|ICG|BUF.*f_)} $master]
          || [string match clk* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        continue
      }
      if {$delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      puts "setup: no LVT gate left on the path to [get_full_name [get_property $path_end endpoint]]"
      break
    }
    set old [[$best getMaster] getName]
    set new [string map {_ASAP7_75t_L _ASAP7_75t_SL} $old]
    puts [format "setup %.1f ps at %s: %s %s to %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]] [$best getName] $old $new]
    $best swapMaster [[ord::get_db] findMaster $new]
    lappend swaps [list [$best getName] $new]
  }
  puts "gates moved to SLVT: [llength $swaps]"
  return $swaps
}

# Sign-off times the functional mode with scan_en held at 0 and the shift
# mode apart, so this round reads the functional constraints as they stand,
# unlike the repair of the flow, which leaves scan_en free. The hold margin
# covers the change of the wires when the layout is routed again.
set setup_margin 3.0
set hold_margin 8.0

read_routed_parasitics $::env(RESULTS_DIR)/5_2_eco_timing_start.spef
report_round "before the timing round"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# The trim buffers of an SRAM clock take the sizes whose lead lies nearest
# 40 ps; returns the buffers with their masters, then that lead.
proc best_trim {name trims} {
  set masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
  set choices {{}}
  foreach trim $trims {
    set longer {}
    foreach choice $choices {
      foreach master $masters {
        lappend longer [concat $choice [list $master]]
      }
    }
    set choices $longer
  }
  set mean [register_mean]
  set best ""
  foreach choice $choices {
    foreach trim $trims master $choice {
      $trim swapMaster [[ord::get_db] findMaster $master]
    }
    set lead [expr {$mean - [get_property [get_pins $name/clk] arrival_max_rise]}]
    if {$best eq "" || abs($lead - 40.0) < abs([lindex $best 1] - 40.0)} {
      set best [list $choice $lead]
    }
  }
  set result {}
  foreach trim $trims master [lindex $best 0] {
    $trim swapMaster [[ord::get_db] findMaster $master]
    lappend result "[$trim getName] $master"
  }
  return [concat $result [list [lindex $best 1]]]
}

proc report_clock_spread {title} {
  set mean [register_mean]
  set latest 0.0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise] - $mean)}]
  }
  puts [format "%s: latest register %.1f ps after the clk mean" $title $latest]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set lead [expr {$mean - [get_property [get_pins [$inst getName]/clk] arrival_max_rise]}]
      puts [format "%s: %s/clk %.1f ps ahead of the mean" $title [$inst getName] $lead]
    }
  }
}

# Clock corrections on the arrivals after the clock round, which routed the
# layout again: its moves and the new wires left the east-edge symbol
# registers of lane 10 52.9 ps after the mean and the state SRAMs 58.2 ps
# ahead of it (run r10). A far-sink buffer whose flops arrive more than 35 ps
# late moves one tree level up, each judged after the moves before it, and an
# SRAM clock more than 50 ps ahead gets a buffer in front of its chain, of the
# size that brings it nearest 40 ps.
report_clock_spread "before the timing round"
set mean [register_mean]
set clock_changes [llength [late_far_sinks $mean 35.0 1]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set lead [expr {$mean - [get_property [get_pins $name/clk] arrival_max_rise]}]
  if {$lead <= 50.0} {
    continue
  }
  set head [$block findInst ${name}_clock_stage]
  if {$head eq "NULL"} {
    set head [$block findInst ${name}_clock_buffer]
  }
  lassign [[$head findITerm A] getAvgXY] found x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0] -load_pins [get_pins [$head getName]/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim_net
  set trim [[[[$head findITerm A] getNet] getFirstOutput] getInst]
  set best [best_trim $name [list $trim]]

  # One trim buffer takes at most about 22 ps. A lead of 71.9 ps needed 32 and
  # ended at 53.4 ps once routed (run r13), so a second buffer goes in front
  # when the first leaves the lead over 45 ps.
  if {[lindex $best end] > 45.0} {
    lassign [[$trim findITerm A] getAvgXY] found x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0] -load_pins [get_pins [$trim getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim_net
    set first [[[[$trim findITerm A] getNet] getFirstOutput] getInst]
    set best [best_trim $name [list $first $trim]]
  }
  incr clock_changes
  puts [format "%s/clk: %.1f ps ahead of the mean, %s in front of its clock buffers, %.1f ps ahead now" \
    $name $lead [join [lrange $best 0 end-1] ", "] [lindex $best end]]
}
puts "clock changes: $clock_changes"

set swaps [swap_setup_paths $setup_margin]

# Hold: a buffer at the capturing pin, placed on that pin, one more while the
# endpoint still misses, as long as its setup keeps the margin.
set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
set added 0
for {set step 0} {$step < 100} {incr step} {
  set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -slack_max $hold_margin]
  if {![llength $ends]} {
    break
  }
  set path_end [lindex $ends 0]
  set slack [get_property $path_end slack]
  set endpoint [get_property $path_end endpoint]
  set name [get_full_name $endpoint]
  set setup [get_property $endpoint slack_max]
  if {$setup < $setup_margin + 15.0} {
    puts [format "hold %.1f ps at %s left: setup %.1f ps" $slack $name $setup]
    break
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
  lassign [[$inst findITerm [get_property $endpoint lib_pin_name]] getAvgXY] found x y
  insert_buffer -buffer_cell $buffer_cell -load_pins [list $endpoint] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$added -net_name eco_hold_net_$added
  incr added
  puts [format "hold %.1f ps at %s: buffer %d" $slack $name $added]
}
puts "hold buffers added: $added"
report_round "after the timing round, nets of the new buffers without wires"

# The router does not keep the wires of a routed database that it is given
# (every net was routed again on top of them, with half a million shorts), so
# a new buffer means routing the whole layout again, as the clock round does.
if {!$added && !$clock_changes} {
  write_with_swaps $::env(ROUTED_ODB) $swaps $::env(RESULTS_DIR)/5_2_route.odb
} else {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route {*}[env_var_or_empty GLOBAL_ROUTE_ARGS] \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_timing.rpt

  # Slew and capacitance on the new global routes, which nothing after this
  # route repairs: a net of 84 loads reached 368 ps on its routed wires in run
  # r13, and 354 ps on its global route.
  global_route -start_incremental
  estimate_parasitics -global_routing
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
  repair_design_helper
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "repair after the new global route: [expr {[llength [$block getInsts]] - [dict size $placed]}] cells added"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_timing_repair.rpt
  detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_eco_timing_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco_timing.log \
    -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 \
    -verbose 1
  set routed $::env(RESULTS_DIR)/5_2_eco_timing_routed.odb
  orfs_write_db $routed

  # the new wires move setup a few ps either way, and a swap needs no wire
  read_routed_parasitics $::env(RESULTS_DIR)/5_2_eco_timing_routed.spef
  report_round "routed again"
  report_clock_spread "routed again"
  write_with_swaps $routed [swap_setup_paths $setup_margin] $::env(RESULTS_DIR)/5_2_route.odb
}
report_round "after the timing round"
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
