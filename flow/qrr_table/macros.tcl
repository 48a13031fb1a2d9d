# Table macros
source $::env(FLOW_DIR)/macro_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [$row getSpacing]
proc um { dbu } { return [ord::dbu_to_microns $dbu] }
proc dbu { um } { return [ord::microns_to_dbu $um] }

set channel 12.0
set back_gap 4.0
set south_strip 15.0
set width [um [$die dx]]
set lane [expr { ($width - 30) / 4.0 }]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {g_bank\\?\[([0-9])\\?\]\.u_bank\.u_(\w+)\.u_macro} [$inst getName] -> bank role] } {
    dict set banks $bank $role $inst
  }
}
if { [dict size $banks] != 4 } {
  error "expected four banks of macros, found [dict size $banks]"
}

# One row along the south edge, bank b centred under lane b. A bank is two
# facing pairs, DCID low and high, then key and live state, each pair sharing
# one pin channel. Pins lie on the west edge in R0, so the west macro of a
# pair is mirrored. The row stands 15 um above the core's south edge, so that
# the register access port's 900 wires from the south pins reach the pin
# channels under the macros rather than through the gaps between them; each
# macro is raised further until its pins lie on the M4 tracks.
dict for { bank roles } $banks {
  set order [list [dict get $roles dcid_low] MY [dict get $roles dcid_high] R0 \
    [dict get $roles key] MY [dict get $roles live] R0]
  set span [expr { 2 * $channel + $back_gap }]
  foreach { inst orient } $order {
    set span [expr { $span + [um [[$inst getMaster] getWidth]] }]
  }
  set x [expr { $bank * ($lane + 10) + $lane / 2.0 - $span / 2.0 }]
  set x [expr { min(max($x, [um [$core xMin]] + 2.0), [um [$core xMax]] - $span - 2.0) }]
  set step 0
  foreach { inst orient } $order {
    set sites [expr { int(round(([ord::microns_to_dbu $x] - [$core xMin]) / double($site_width))) }]
    set snapped [um [expr { [$core xMin] + $sites * $site_width }]]
    set y [um [on_track [$inst getMaster] [expr { [$core yMin] + [dbu $south_strip] }] M4 y up]]
    place_macro -macro_name [$inst getName] -location [list $snapped $y] -orientation $orient -exact
    set x [expr { $x + [um [[$inst getMaster] getWidth]] + ($step % 2 == 0 ? $channel : $back_gap) }]
    incr step
  }
}
