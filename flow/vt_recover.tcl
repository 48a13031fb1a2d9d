# Threshold recovery by slack on a routed layout
#
# SLVT cells whose worst setup slack at the slow corner has room for the LVT
# twin become LVT. The twins share the footprint and pins, so the wires stay
# as routed. Cells are swapped in batches from the largest slack down, and a
# swapped cell whose slack then falls under the margin goes back to SLVT.
# Clock tree cells keep their threshold, so the tree's balance holds.

proc ::vt_counts { block } {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc ::vt_cell_slack { inst_name } {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack eq "" || $slack eq "INF" } {
      continue
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc ::vt_recover { share margin batch } {
  set block [ord::get_db_block]
  lassign [vt_counts $block] cells slvt
  set limit [expr { int(floor($share * $cells)) }]
  puts [format "Threshold recovery: %d of %d cells SLVT (%.1f%%), aim at most %d" $slvt $cells \
    [expr { 100.0 * $slvt / $cells }] $limit]

  # Candidates: SLVT cells off the clock nets
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch] } {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
        set clocked 1
        break
      }
    }
    if { !$clocked } {
      lappend candidates [$inst getName]
    }
  }

  set swapped_total 0
  set reverted_total 0
  set round 0
  while { $slvt > $limit } {
    incr round
    set ranked {}
    foreach name $candidates {
      set slack [vt_cell_slack $name]
      if { $slack ne "" && $slack > $margin } {
        lappend ranked [list $name $slack]
      }
    }
    if { ![llength $ranked] } {
      break
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set chosen [lrange $ranked 0 [expr { min($batch, $slvt - $limit) - 1 }]]
    set swapped {}
    foreach item $chosen {
      set name [lindex $item 0]
      set inst [$block findInst $name]
      set twin [regsub {_SL$} [[$inst getMaster] getName] {_L}]
      if { [replace_cell $name $twin] } {
        lappend swapped $name
      }
    }
    # Swaps that took a path under the margin go back
    set reverted 0
    foreach name $swapped {
      set slack [vt_cell_slack $name]
      if { $slack ne "" && $slack < $margin } {
        set inst [$block findInst $name]
        replace_cell $name [regsub {_L$} [[$inst getMaster] getName] {_SL}]
        incr reverted
      }
    }
    set kept [expr { [llength $swapped] - $reverted }]
    incr swapped_total $kept
    incr reverted_total $reverted
    set tried [dict create]
    foreach item $chosen {
      dict set tried [lindex $item 0] 1
    }
    set candidates [lmap name $candidates { expr { [dict exists $tried $name] ? [continue] : $name } }]
    lassign [vt_counts $block] cells slvt
    puts [format "Threshold recovery round %d: %d swapped, %d back, %d SLVT left, worst setup %.1f" \
      $round $kept $reverted $slvt [sta::worst_slack -max]]
    if { $kept == 0 } {
      break
    }
  }
  puts [format "Threshold recovery: %d cells to LVT (%d put back), %d of %d SLVT (%.1f%%)" \
    $swapped_total $reverted_total $slvt $cells [expr { 100.0 * $slvt / $cells }]]
}
