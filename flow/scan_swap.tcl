set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# every flop but the two registers of each reset_sync becomes a scan flop of
# the same drive, and SDFH has QN only like the DFFHQN that synthesis maps to.
# Some sync_2ff instances carry reset_sync in their names, and they are scanned.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} {
    continue
  }
  if {[regexp {(^|\.)u_\w*reset_sync\.(first|second)_stage_n} [$inst getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    lappend plain "[$inst getName] ($master)"
    continue
  }

  # SDFH has two more pins than DFFHQN, so the flop is made anew under its name
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops"

# the flow times scan_en as a live input, so its tree is buffered and shift
# paths get hold repair, while the sign-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]
