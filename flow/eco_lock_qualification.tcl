source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(START_ODB)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "lock eco: [llength $found] cells match $pattern, one expected"
  }
  return [lindex $found 0]
}

# registers that a net's combinational fan-in reaches
proc cone_registers {net {depth 12}} {
  set registers {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $registers
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list [$inst getName]]
  }
  if {$depth == 0} {
    error "lock eco: the cone of [$net getName] is deeper than expected"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[cone_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $registers]
}

# the lock cone
# The report's lock register takes the reset qualifier ANDed with the
# counter's all-ones decode. The decode also feeds the counter's saturation,
# so it stays, and the AND's decode input moves to the new rule.
set lock_register [find_one {^u_burst_report\.locked_last\$}]
set counter_registers {}
set counter_outputs {}
foreach bit {0 1 2 3 4 5} {
  set inst [find_one [format {^u_loop_filter\.lock_count\\?\[%d\\?\]\$} $bit]]
  lappend counter_registers [$inst getName]
  lappend counter_outputs [[$inst findITerm QN] getNet]
}
set counter_registers [lsort $counter_registers]

set lock_input [[$lock_register findITerm D] getNet]
set qualifier [[$lock_input getFirstOutput] getInst]
if {![string match AND2* [[$qualifier getMaster] getName]]} {
  error "lock eco: [$qualifier getName] ([[$qualifier getMaster] getName]) drives the lock register, an AND2 expected"
}
set decode_pin ""
foreach pin {A B} {
  set reached [cone_registers [[$qualifier findITerm $pin] getNet]]
  puts "lock eco: [$qualifier getName]/$pin reaches [llength $reached] registers"
  if {$reached eq $counter_registers} {
    set decode_pin [$qualifier findITerm $pin]
  } elseif {[llength [lsort -unique [concat $reached $counter_registers]]] != [llength $reached] + 6} {
    error "lock eco: [$qualifier getName]/$pin mixes the counter with other registers"
  }
}
if {$decode_pin eq ""} {
  error "lock eco: no input of [$qualifier getName] is the counter decode"
}
set decode [$decode_pin getNet]
set decode_loads [expr {[llength [$decode getITerms]] - 1}]
puts "lock eco: decode [$decode getName] drives [$qualifier getName]/[[$decode_pin getMTerm] getName] and [expr {$decode_loads - 1}] more"
if {$decode_loads < 2} {
  error "lock eco: the decode [$decode getName] feeds nothing but the report, the saturation is missing"
}

# the new rule
# A count of 16 or more is bit 4 or bit 5 set. The OR takes the two bits from
# the inverters of the decode rather than a NAND from the QN pins, because
# the NAND path left 3.3 ps of hold at the fast corner and the inverter and
# OR stages add some 15 ps to it.
proc true_output {qn} {
  foreach iterm [$qn getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "lock eco: no inverter reads [$qn getName]"
}
set or_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]
set bit4 [true_output [lindex $counter_outputs 4]]
set bit5 [true_output [lindex $counter_outputs 5]]
puts "lock eco: counter bits 4 and 5 from [$bit4 getName] and [$bit5 getName]"

# the place next to the load
# Only fillers make room: the nearest run of fillers in one row as wide as the
# gate, by distance from the load pin, goes, and the gate takes its left end.
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}
lassign [$decode_pin getAvgXY] found load_x load_y
set width [$or_master getWidth]
set best ""
dict for {y row} $fillers {
  set row [lsort -integer -index 0 $row]
  set count [llength $row]
  for {set first 0} {$first < $count} {incr first} {
    set start [lindex $row $first 0]
    set end [lindex $row $first 1]
    set last $first
    while {$end - $start < $width && $last + 1 < $count && [lindex $row [expr {$last + 1}] 0] == $end} {
      incr last
      set end [lindex $row $last 1]
    }
    if {$end - $start < $width} {
      continue
    }
    set distance [expr {abs($start + $width / 2 - $load_x) + abs($y - $load_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set run {}
      foreach item [lrange $row $first $last] {
        lappend run [lindex $item 2]
      }
      set best [list $distance $start $y $run]
    }
  }
}
if {$best eq ""} {
  error "lock eco: no run of fillers holds [$or_master getName]"
}
lassign $best distance x y run
set orient [[lindex $run 0] getOrient]
set removed {}
foreach filler $run {
  lappend removed [$filler getName]
}

foreach filler $run {
  odb::dbInst_destroy $filler
}
set gate [odb::dbInst_create $block $or_master eco_lock_qualifier]
$gate setOrient $orient
$gate setLocation $x $y
$gate setPlacementStatus PLACED
set qualified [odb::dbNet_create $block eco_lock_qualified]
[$gate findITerm A] connect $bit4
[$gate findITerm B] connect $bit5
[$gate findITerm Y] connect $qualified
$decode_pin disconnect
$decode_pin connect $qualified
global_connect
puts [format "lock eco: %s placed at (%.3f, %.3f) %s, %.2f um from its load" [$gate getName] \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient [ord::dbu_to_microns $distance]]
check_placement -verbose

# refill what the gate leaves of the fillers' run
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
filler_placement $::env(FILL_CELLS)
check_placement
set refilled {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend refilled [$inst getName]
  }
}
global_connect

# only the touched nets get new wires
# The detailed router routes every net of a database that it is given again,
# guides or not, so the touched nets are routed in a scratch session of their
# own, with the wires of every other net near them held as fixed shapes, and
# their new wires are written into this database.
set touched [list $decode $bit4 $bit5 $qualified]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set window_dir $::env(OBJECTS_DIR)/lock_qualification
file mkdir $window_dir
set nets_file $window_dir/nets.txt
set handle [open $nets_file w]
puts $handle [join [lmap net $touched {$net getName}] "\n"]
close $handle
write_def $window_dir/patched.def

set flow_dir [file dirname [info script]]
exec python3 $flow_dir/eco_window.py scratch $window_dir/patched.def $nets_file $window_dir/window.def \
  $window_dir/window.txt --tech-lef $::env(TECH_LEF) >@ stdout 2>@ stderr
exec env WINDOW_DEF=$window_dir/window.def WINDOW_ROUTED_DEF=$window_dir/window_routed.def \
  WINDOW_DRC=$::env(REPORTS_DIR)/5_lock_qualification_drc.rpt \
  openroad -no_splash -exit -threads $::env(NUM_CORES) $flow_dir/eco_window_route.tcl \
  > $::env(LOG_DIR)/5_3_lock_qualification_window.log 2>@ stderr
exec python3 $flow_dir/eco_window.py extract $window_dir/window_routed.def $nets_file $window_dir/window.txt \
  $window_dir/wires.tcl --tech-lef $::env(TECH_LEF) >@ stdout 2>@ stderr
set handle [open $::env(REPORTS_DIR)/5_lock_qualification_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$violations} {
  error "lock eco: $violations routing violations in the window"
}

# the new wires, written as the DEF reader would
set tech [[ord::get_db] getTech]
set handle [open $window_dir/wires.tcl]
set wires [read $handle]
close $handle
foreach {name elements} $wires {
  set net [$block findNet $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach element $elements {
    $encoder newPath [$tech findLayer [lindex $element 0]] ROUTED
    foreach item [lrange $element 1 end] {
      lassign $item kind first second third fourth
      switch $kind {
        P {
          if {$third eq ""} {
            $encoder addPoint $first $second
          } else {
            $encoder addPoint $first $second $third
          }
        }
        V {
          set via [$tech findVia $first]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } elseif {[set via [$block findVia $first]] ne "NULL"} {
            $encoder addVia $via
          } else {
            error "lock eco: via $first of the window is not in the database"
          }
        }
        R {
          $encoder addRect $first $second $third $fourth
        }
      }
    }
  }
  $encoder end
}

# what changed, against the start's own DEF
write_def $window_dir/result.def
puts "lock eco: fillers removed for the gate: [join $removed {, }]; fillers added in the gap left: [join $refilled {, }]"
foreach line [split [exec python3 $flow_dir/eco_changes.py [file rootname $::env(START_ODB)].def $window_dir/result.def] "\n"] {
  puts "lock eco: $line"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
