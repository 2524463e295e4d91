# Clock-tree corrections that both ECO rounds make (flow/eco.tcl on the
# routed layout, flow/eco_timing.tcl on the layout that the clock round routed
# again), judged on the extracted parasitics that the round has read.

# Mean rising arrival of the clk registers' clock pins, SRAM clocks left out.
proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Far-sink clock buffers (the tree step's *_far* cells) whose latest flop
# arrives more than $limit ps after $mean, each with the input net of the
# buffer that drives it, one tree level up: a list of {buffer parent late}.
# With move_now 0 all are chosen on the timing as it stands (the clock round,
# which moves them once the wires are gone). With move_now 1 each chosen
# buffer moves at once, so that the next is judged on the timing after the
# moves before it (the timing round).
proc late_far_sinks {mean limit {move_now 0}} {
  set registers [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![string match */clk $name]} {
      dict set registers $name $pin
    }
  }
  set moves {}
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![string match *_far* [$buffer getName]]} {
      continue
    }
    set latest -1e9
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set key "[string map {\\ {}} [[$iterm getInst] getName]]/CLK"
      if {[$iterm isInputSignal] && [dict exists $registers $key]} {
        set latest [expr {max($latest, [get_property [dict get $registers $key] arrival_max_rise])}]
      }
    }
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$latest - $mean > $limit && $driver ne "NULL"
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set move [list $buffer [[[$driver getInst] findITerm A] getNet] [expr {$latest - $mean}]]
      lappend moves $move
      if {$move_now} {
        move_up [list $move]
      }
    }
  }
  return $moves
}

# Hang each buffer of a {buffer parent late} list on its parent net. A
# driver that this leaves without loads is removed with its net: the router
# gives a one-pin net no guide, and the detailed router then stops on the
# driver's output (DRT-0222, run r23).
proc move_up {moves} {
  foreach move $moves {
    lassign $move buffer parent late
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $parent
    puts [format "%s: sinks %.1f ps after the mean, fed from %s now" [$buffer getName] $late [$parent getName]]
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$old getFirstOutput]
    if {$loads == 0 && $driver ne "NULL"} {
      puts "[[$driver getInst] getName]: no load left, removed with [$old getName]"
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
    }
  }
}
