# spare-cell groups for metal-only changes, placed after global placement
# so that detailed placement legalizes them with the rest

# group contents: kind, master, count
set spare_mix {
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx4f_ASAP7_75t_L  1
  nand2 NAND2x1_ASAP7_75t_L 1
  nor2  NOR2x1_ASAP7_75t_L  1
  ao21  AO21x1_ASAP7_75t_L  2
  and2  AND2x2_ASAP7_75t_L  1
  oa21  OA21x2_ASAP7_75t_L  1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  1
  sdfh  SDFHx1_ASAP7_75t_L  1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_loads 14

# tile pitch and control density, as the floorplan document derives them
set spare_pitch 17.0
set spare_control_flops 60
set spare_channel 10.0

set control_units {u_grant_queue u_state_manager u_burst_timer u_loop_filter u_nco
  u_burst_report u_register_file u_ring_node}

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc inside {x y box} {
  lassign $box left bottom right top
  return [expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}]
}

# rows give the standard-cell sites, and they already stop at each SRAM's halo
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# each SRAM's halo and the channel at its pin edge stay free for hold buffers
set ::spare_keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] left bottom right top
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  }
  set halo [microns [[$inst getHalo] xMin]]
  set mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  if {$mean > ($left + $right) / 2.0} {
    set right [expr {$right + $spare_channel}]
  } else {
    set left [expr {$left - $spare_channel}]
  }
  lappend ::spare_keep_outs [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
  puts "spares: keep-out [$inst getName] [lindex $::spare_keep_outs end]"
}

# hooks are sourced inside a procedure, so the shared lists are global
proc legal {x y} {
  foreach box $::spare_keep_outs {
    if {[inside $x $y $box]} {
      return 0
    }
  }
  foreach box $::spare_rows {
    if {[inside $x $y $box]} {
      return 1
    }
  }
  return 0
}

# legal points of a box on a half-micron grid, and the one nearest their centroid
proc group_point {left bottom right top} {
  set points {}
  for {set y [expr {$bottom + 0.25}]} {$y < $top} {set y [expr {$y + 0.5}]} {
    for {set x [expr {$left + 0.25}]} {$x < $right} {set x [expr {$x + 0.5}]} {
      if {[legal $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
  set total [expr {int(($right - $left) * ($top - $bottom) * 4)}]
  if {[llength $points] < $total / 4} {
    return {}
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centre_x [expr {$sum_x / [llength $points]}]
  set centre_y [expr {$sum_y / [llength $points]}]
  set best {}
  set best_distance 1e9
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# control registers by tile, from their global placement
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [expr {[microns [$core xMax]] - $core_left}]
set core_height [expr {[microns [$core yMax]] - $core_bottom}]
set columns [expr {max(1, round($core_width / $spare_pitch))}]
set tiers [expr {max(1, round($core_height / $spare_pitch))}]
set tile_width [expr {$core_width / $columns}]
set tile_height [expr {$core_height / $tiers}]

set control [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit ni $control_units} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, int(([microns $x] - $core_left) / $tile_width))}]
  set tier [expr {min($tiers - 1, int(([microns $y] - $core_bottom) / $tile_height))}]
  dict incr control "$column $tier"
}

# one group a tile, two where the control registers are dense
set points {}
for {set tier 0} {$tier < $tiers} {incr tier} {
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {$core_left + $column * $tile_width}]
    set bottom [expr {$core_bottom + $tier * $tile_height}]
    set right [expr {$left + $tile_width}]
    set top [expr {$bottom + $tile_height}]
    set count [expr {[dict exists $control "$column $tier"] ? [dict get $control "$column $tier"] : 0}]
    if {$count >= $spare_control_flops} {
      set middle [expr {($left + $right) / 2.0}]
      set boxes [list [list $left $bottom $middle $top] [list $middle $bottom $right $top]]
    } else {
      set boxes [list [list $left $bottom $right $top]]
    }
    foreach box $boxes {
      set point [group_point {*}$box]
      if {$point ne {}} {
        lappend points $point
      }
    }
  }
}

# the clock port's net, behind its input buffer if it has one
set clock_net [[$block findBTerm clk] getNet]
set loads [$clock_net getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set clock_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set enable_net [[$block findBTerm scan_en] getNet]

# cells side by side in two rows from the group's point
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set created 0
set group 0
foreach point $points {
  lassign $point x y
  set x [expr {int([ord::microns_to_dbu $x] / $site_width) * $site_width}]
  set y [expr {int([ord::microns_to_dbu $y] / $row_height) * $row_height}]
  set name [format spare_g%02d $group]
  set cells {}
  foreach {kind master count} $spare_mix {
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$index]
      lappend cells $inst
    }
  }
  set ties {}
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        lappend pins $iterm
      }
    }
  }
  set tie_count [expr {([llength $pins] + $spare_tie_loads - 1) / $spare_tie_loads}]
  for {set index 1} {$index <= $tie_count} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tielo_$index]
    set net [odb::dbNet_create $block ${name}_tielo_${index}_net]
    [$tie findITerm L] connect $net
    lappend ties $tie
  }
  set index 0
  foreach iterm $pins {
    set tie [lindex $ties [expr {$index * $tie_count / [llength $pins]}]]
    $iterm connect [[$tie findITerm L] getNet]
    incr index
  }

  foreach inst $cells {
    if {[[$inst getMaster] isSequential]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable_net
    }
  }

  set offset 0
  set line 0
  set half [expr {[tcl::mathop::+ {*}[lmap inst [concat $ties $cells] {[$inst getMaster] getWidth}]] / 2}]
  foreach inst [concat $ties $cells] {
    if {$line == 0 && $offset >= $half} {
      set line 1
      set offset 0
    }
    $inst setLocation [expr {$x + $offset}] [expr {$y + $line * $row_height}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
  }
  incr created [expr {[llength $cells] + [llength $ties]}]
  puts "spares: $name at ([format %.2f [microns $x]], [format %.2f [microns $y]]), [llength $cells] cells, [llength $ties] ties"
  incr group
}
puts "spares: $group groups, $created cells, pitch $spare_pitch um, $columns by $tiers tiles"

# Gates and ties are dont_touch, so that repair neither sizes nor removes
# them. global_connect skips such cells, so their supplies are joined first.
# Flops stay free, since the tree builder stops on a dont_touch sink.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# the list that the layout check compares with the final database
set handle [open $::env(RESULTS_DIR)/spares.txt w]
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $handle
