# south band in microns, shared by the pin and macro scripts so that the
# map_ pins sit under the grant channel and clk under the state channel
proc south_band {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_right [ord::dbu_to_microns [$core xMax]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_centre [expr {($core_left + $core_right) / 2.0}]

  set master [[ord::get_db] findMaster fakeram_256x64]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]

  # each pair shares one channel between its pin edges, 10 um for each macro
  set channel 20.0
  set halo $::env(MACRO_ROWS_HALO_X)

  # 0.432 um is a multiple of the site width and of the M5 pitch
  set step 0.432

  set bank0 [snap_up $core_left $step]
  set bank1 [snap_up [expr {$bank0 + $width + $channel}] $step]
  set grant_channel [list [expr {$bank0 + $width}] $bank1]

  set loop_state [snap_up [expr {$core_centre - $channel / 2.0 - $width}] $step]
  set earliest [expr {$bank1 + $width + 2 * $halo}]
  if {$loop_state < $earliest} {
    set loop_state [snap_up $earliest $step]
  }
  set baseline [snap_up [expr {$loop_state + $width + $channel}] $step]
  set state_channel [list [expr {$loop_state + $width}] $baseline]
  if {$baseline + $width > $core_right} {
    error "the south band needs [expr {$baseline + $width - $core_left}] um, the core is [expr {$core_right - $core_left}] um wide"
  }

  # MY puts the pin edge of fakeram_256x64 on the east side
  return [dict create \
    height $height \
    halo $halo \
    grant_channel $grant_channel \
    state_channel $state_channel \
    macros [list \
      u_grant_queue.u_bank0.* [list $bank0 $core_bottom MY] \
      u_grant_queue.u_bank1.* [list $bank1 $core_bottom R0] \
      u_state_manager.u_loop_state.* [list $loop_state $core_bottom MY] \
      u_state_manager.u_baseline.* [list $baseline $core_bottom R0]]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
