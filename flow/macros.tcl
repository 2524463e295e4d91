source [file join [file dirname [info script]] south_band.tcl]

set block [ord::get_db_block]
set band [south_band]
set halo [ord::microns_to_dbu [dict get $band halo]]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 4} {
  error "expected four fakeram_256x64 instances, found [llength $srams]"
}

# flush with the south core edge, pin edges facing across their channels
foreach {pattern place} [dict get $band macros] {
  lassign $place x y orientation
  set matched [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] $pattern]
  if {[llength $matched] != 1} {
    error "$pattern matches [llength $matched] SRAMs"
  }
  set name [lindex $matched 0]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED

  # keep-out for global placement, as margins left, bottom, right and top,
  # and the tap step cuts the rows by the same amount
  odb::dbBox_create $inst $halo 0 $halo $halo
}
