source $::env(FLOW_SETTINGS)
set mode $::env(CHECK_MODE)
set failures {}

define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# a pattern that matches nothing is an error here, where the timer only warns
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command matched_$command
  proc $command {args} [format {
    set found [matched_%1$s {*}$args]
    if {![llength $found]} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}
if {[catch {read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]} message]} {
  lappend failures "$mode.sdc: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ""
  rename matched_$command $command
}

# unconstrained endpoints
# In shift OpenSTA stops the clock at every gate whose SE is held high, so
# only ports and loops are judged there.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {$mode eq "func"} {
  set complete [check_setup -verbose]
} else {
  set complete [check_setup -verbose -no_input_delay -no_output_delay -loops -generated_clocks]
}
if {!$complete} {
  lappend failures "$mode: check_setup finds unconstrained or unclocked points"
}

# macros: fixed, inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin on its net, and each grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure [lsort -unique $failures] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "placement checks pass in $mode"
