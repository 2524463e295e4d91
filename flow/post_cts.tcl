# port budgets now count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# as before the tree, scan_en stays live in the flow
unset_case_analysis [get_ports scan_en]

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# a tree buffer fed from the clock port through buffers alone, none gated
proc ungated_tree_buffer {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match */clk [get_full_name $pin]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc clock_buffer {block master name x y} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc split_far_sinks {block master limit group} {
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      continue
    }
    lassign [pin_xy $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set kind [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] || !([string match SDF* $kind] || [string match DFF* $kind])} {
        continue
      }
      lassign [pin_xy $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [list $iterm $x $y]
      }
    }
    set clusters {}
    foreach sink $far {
      lassign $sink iterm x y
      set placed 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex [lindex $clusters $index] 0] seed seed_x seed_y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group} {
          lset clusters $index [concat [lindex $clusters $index] [list $sink]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $sink]
      }
    }
    foreach cluster $clusters {
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set name "[$net getName]_far$added"
      set buffer [clock_buffer $block $master $name [expr {$sum_x / [llength $cluster]}] \
        [expr {$sum_y / [llength $cluster]}]]
      [$buffer findITerm A] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
      incr added
    }
  }
  return $added
}

set block [ord::get_db_block]

# Leaf nets of the gated lane trees reach from the lane to the symbol
# registers at the east edge, up to 110 um, and their far pins saw 85 ps of
# slew at TT after routing (run r06). Sinks more than 40 um from their tree
# buffer are grouped by place, and each group of flops gets a buffer of its
# own at its centre, fed from the same net.
set far_buffers [split_far_sinks $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] \
  [ord::microns_to_dbu 40] [ord::microns_to_dbu 20]]
puts "clock buffers for far sinks: $far_buffers"
estimate_parasitics -placement

# SRAM clocks about 40 ps ahead of the register mean after routing, which
# serves the macros' 50 ps input hold and leaves the read path its time. The
# placement estimate read 0 to 4 ps more lead than the routed layout of run
# r09 did at SS and 9 ps more in run r10, so the pick aims at 40 ps here and
# the ECO corrects what routing moves. Each SRAM gets a
# buffer at its clock pin, fed from the ungated tree net that brings its pin
# nearest that target. The pick is corrected by the measured arrival, since
# the wire to the buffer adds a delay that the driver's arrival leaves out.
# Where the tree's levels lie too far apart, a second buffer adds a stage.
set lead 40.0
set mean [mean_register_arrival]
set target [expr {$mean - $lead}]
set reach [ord::microns_to_dbu 80]

set candidates {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [ungated_tree_buffer $inst]} {
    set output [$inst findITerm Y]
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lassign [$output getAvgXY] found x y
    lappend candidates [list [$output getNet] $arrival $x $y]
  }
}

proc nearest_candidate {candidates x y reach wanted} {
  set best ""
  set best_error 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) > $reach} {
      continue
    }
    set error [expr {abs($arrival - $wanted)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}


# the SRAM's arrival with its buffers fed from source, closer picks first
proc hang_sram {name chain candidates x y reach target} {
  set wanted $target
  set tried {}
  set best {}
  for {set round 0} {$round < 4} {incr round} {
    set candidate [nearest_candidate $candidates $x $y $reach $wanted]
    if {$candidate eq ""} {
      error "no ungated tree net within reach of $name/clk"
    }
    set source [lindex $candidate 0]
    if {[lsearch -exact $tried [$source getName]] >= 0} {
      break
    }
    lappend tried [$source getName]
    reconnect [[lindex $chain end] findITerm A] $source
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {![llength $best] || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list $source $arrival]
    }
    set wanted [expr {[lindex $candidate 1] - ($arrival - $target)}]
  }
  reconnect [[lindex $chain end] findITerm A] [lindex $best 0]
  return [lindex $best 1]
}

set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set stage_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach entry $::sram_clocks {
  set name [lindex $entry 0]
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set buffer [clock_buffer $block $buffer_master ${name}_clock_buffer $pin_x $pin_y]
  reconnect $pin [[$buffer findITerm Y] getNet]
  set one [hang_sram $name [list $buffer] $candidates $pin_x $pin_y $reach $target]
  set one_source [[$buffer findITerm A] getNet]
  if {abs($one - $target) <= 10.0} {
    continue
  }

  set stage [clock_buffer $block $stage_master ${name}_clock_stage $pin_x $pin_y]
  reconnect [$buffer findITerm A] [[$stage findITerm Y] getNet]
  set two [hang_sram $name [list $buffer $stage] $candidates $pin_x $pin_y $reach $target]
  if {abs($two - $target) >= abs($one - $target)} {
    set spare [[$stage findITerm Y] getNet]
    reconnect [$buffer findITerm A] $one_source
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $spare
  }
}

estimate_parasitics -placement
puts [format "register mean clock arrival %.1f ps, SRAM target %.1f ps" $mean $target]
foreach entry $::sram_clocks {
  set name [lindex $entry 0]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set chain ${name}_clock_buffer
  if {[$block findInst ${name}_clock_stage] ne "NULL"} {
    set chain ${name}_clock_stage
  }
  set source [[[$block findInst $chain] findITerm A] getNet]
  puts [format "%s/clk from %s: %.1f ps, %.1f ps from the mean" $name [$source getName] \
    $arrival [expr {$arrival - $mean}]]
}

repair_timing_helper
detailed_placement
check_placement -verbose
