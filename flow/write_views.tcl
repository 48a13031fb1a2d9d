# Abstract and timing view of a partition at one corner, from the routed
# layout or, with STAGE=3_place, from the placed one

set level $::env(LEVEL)
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set stage $::env(STAGE)
read_db $stage.odb

# The view is written from the constraints without their driving cells, which
# the timing model would otherwise count into every arc of the block.
set channel [open $::env(SDC)]
set lines [split [read $channel] \n]
close $channel
set channel [open views_$corner.sdc w]
foreach line $lines {
  if { ![string match set_driving_cell* [string trim $line]] } {
    puts $channel $line
  }
}
close $channel

if { $stage eq "3_place" } {
  read_sdc views_$corner.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  # Wires first, so that the mean clock arrival of the port budgets is the
  # routed one, and again after the constraints' loads
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef views_$corner.spef
  read_spef views_$corner.spef
  set ::clock_tree_built 1
  read_sdc views_$corner.sdc
  set_propagated_clock [all_clocks]
  read_spef views_$corner.spef
}

write_timing_model -library_name ${level}_$corner ${level}_$corner.lib

# Supply pins in pieces
# The top's IR analysis ties a block's whole current to the middle of each of
# its supply pin shapes, so a strap written as one shape feeds the top grid in
# a single column. The abstract gives each M6 strap as pieces at most one top
# M7 pitch (10.8 um) apart that overlap by more than an M7 strap is wide
# (0.544 um). Every landing of a top strap then lies whole in one piece
# wherever a copy is placed, and the top's grid generator merges the
# overlapping shapes under it into one via array. The layout is unchanged.
set block [ord::get_db_block]
set step_limit [ord::microns_to_dbu 10.8]
set overlap [ord::microns_to_dbu 0.6]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } { continue }
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pieces [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set horizontal [expr { $x1 - $x0 >= $y1 - $y0 }]
      set start [expr { $horizontal ? $x0 : $y0 }]
      set span [expr { ($horizontal ? $x1 : $y1) - $start - $overlap }]
      set count [expr { max(1, int(ceil(double($span) / $step_limit))) }]
      for { set index 0 } { $index < $count } { incr index } {
        set from [expr { $start + $index * $span / $count }]
        set to [expr { $start + ($index + 1) * $span / $count + $overlap }]
        if { $horizontal } {
          odb::dbBox_create $pieces $layer $from $y0 $to $y1
        } else {
          odb::dbBox_create $pieces $layer $x0 $from $x1 $to
        }
      }
    }
    $pieces setPlacementStatus $status
  }
}

write_abstract_lef -bloat_occupied_layers $level.lef
