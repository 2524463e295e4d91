# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# vertical stripes of equal flop count, west to east
proc stripes {insts count} {
  set sorted [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[centre $inst]}]]
  set result {}
  set total [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

# north along the west half of a stripe and back south along the east half,
# so a chain starts and ends near the south edge with its scan pins
proc chain_order {stripe} {
  set by_x [lsort -integer -index 1 $stripe]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $north $south] {lindex $entry 0}]
}

# the register that sync_2ff names first_stage must not drive a scan output
proc end_away_from_synchronizer {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $chain $index] getName]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "every flop of a chain is a synchronizer first stage"
}

proc port_input_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [master_of [lindex $loads 0]]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# the port, or the buffer in front of it, is taken off its tie cell
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [master_of $driver]]} {
    set input [[$driver getInst] findITerm A]
    set idle [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set idle $port_net
    $bterm disconnect
    set buffer [port_buffer $block $name]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "${name}_buffered"]
    [$buffer findITerm Y] connect $output
    $bterm connect $output
  }
  return $idle
}

# a port tied low in the RTL has no buffer of its own, so the chain's last
# flop would drive the pin directly; it gets the kind that buffers the others
proc port_buffer {block name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [master_of $driver]]} {
      set master [[$driver getInst] getMaster]
      break
    }
  }
  set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} $name]_port_buffer"]
  set box [[$block findBTerm $name] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match TIE* [master_of [lindex $iterms 0]]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
  } elseif {![llength $iterms]} {
    odb::dbNet_destroy $net
  }
}

set block [ord::get_db_block]

set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "scan flop [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
}

# eight chains in clk and one in ring_clk, so no chain crosses a clock
set chains {}
foreach stripe [stripes [dict get $domains clk] 8] {
  lappend chains [chain_order $stripe]
}
lappend chains [chain_order [lindex [stripes [dict get $domains ring_clk] 1] 0]]

set idle {}
set index 0
foreach chain $chains {
  set chain [end_away_from_synchronizer $chain]
  set previous [port_input_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  lappend idle [drive_port $block "scan_out\[$index\]" $previous]
  puts "scan chain $index: [llength $chain] flops"
  incr index
}

# The tie nets are taken in the order of their names. A sort of the handles
# would follow the objects' addresses, which shift with the size of the
# environment, and the order of the deletions reaches the ids of later cells.
set idle_nets [dict create]
foreach net $idle {
  if {$net ne "NULL"} {
    dict set idle_nets [$net getName] $net
  }
}
foreach name [lsort [dict keys $idle_nets]] {
  remove_idle_tie [dict get $idle_nets $name]
}
