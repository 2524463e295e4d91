source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTED_ODB)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# parasitics of the routed layout, read once for each corner, because a
# single read leaves the fast corner on the slow corner's annotation
set spef $::env(RESULTS_DIR)/5_1_eco_start.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

puts "before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_moves.tcl]

# A far-sink clock buffer whose flops arrive more than 35 ps after the clk
# register mean on the routed parasitics moves one tree level up, because the
# port skew of the east-edge symbol registers behind such a buffer was 63.5 ps
# (run r08). All are chosen here and moved once the wires are gone. The repair
# below then mends the hold paths that this shortens.
set mean [register_mean]
set moves [late_far_sinks $mean 35.0]

# An SRAM whose clock leads the register mean by less than 30 or more than
# 50 ps on the routed parasitics has the head of its clock buffers moved one
# tree level up, when the driver's delay brings it nearer 40 ps. The routed
# wire to the grant-queue SRAMs took 21 ps of the lead that the placement
# estimate gave (run r09: 23.3 ps).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set lead [expr {$mean - [get_property [get_pins $name/clk] arrival_max_rise]}]
  set head [$block findInst ${name}_clock_stage]
  if {$head eq "NULL"} {
    set head [$block findInst ${name}_clock_buffer]
  }
  set driver [[[$head findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set driver_name [[$driver getInst] getName]
  set gain [expr {[get_property [get_pins $driver_name/Y] arrival_max_rise]
                  - [get_property [get_pins $driver_name/A] arrival_max_rise]}]
  puts [format "%s/clk: %.1f ps ahead of the mean, %.1f ps more one level up" $name $lead $gain]
  if {($lead < 30.0 || $lead > 50.0) && abs($lead + $gain - 40.0) < abs($lead - 40.0)} {
    lappend moves [list $head [[[$driver getInst] findITerm A] getNet] [expr {-$lead}]]
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The resizer rebuilds a changed net from its global route, and the global
# router keeps no route for a net that is already wired (RSZ-0074), while
# repair without a router session crashes in its netlist callback. So the
# signal wires go, every net gets a global route again, and the extracted
# parasitics stay on the nets that the repair leaves alone.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route {*}[env_var_or_empty GLOBAL_ROUTE_ARGS]
global_route -start_incremental

move_up $moves
puts "clock buffers moved up: [llength $moves]"

# Setup by sizing, Vt swap and buffering, hold by buffers. Removing a buffer
# merges two nets, which the incremental router does not follow (GRT-0013).
repair_timing_helper -skip_gate_cloning -skip_buffer_removal

# Slew on the routed wires, with scan_en live as it is in this round. The
# constraints of the timing round hold scan_en at 0, and the resizer leaves a
# constant net alone, but sign-off reads the tree's slew in both modes: a net
# of 122 SE loads reached 354 ps at SS in run r20, against 320 ps. The margin
# covers the second routing of the timing round.
set timed [dict create]
foreach inst [$block getInsts] {
  dict set timed [$inst getName] 1
}
repair_design -slew_margin 20 -verbose
foreach inst [$block getInsts] {
  if {![dict exists $timed [$inst getName]]} {
    puts "slew repair: [$inst getName] ([[$inst getMaster] getName]) on [[[$inst findITerm A] getNet] getName]"
  }
}

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

puts "after the repair, routed parasitics on unchanged nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 \
  -verbose 1

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_clock.odb
