# PLL keep-out and supply, after the grid is built

set block [ord::get_db_block]
set pll [lindex [lmap inst [$block getInsts] { expr { [[$inst getMaster] getName] eq "qrr_pll" ? $inst : [continue] } }] 0]
set halo [ord::microns_to_dbu 8]
set pll_box [$pll getBBox]
set west [expr { [$pll_box xMin] - $halo }]
set south [expr { [$pll_box yMin] - $halo }]
set east [expr { [$pll_box xMax] + $halo }]
set halo_edge [expr { [$pll_box yMax] + $halo }]

# Core grid: every strap that enters the PLL or its halo is cut back to the
# halo's edge, and vias there go
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box xMax] <= $west || [$box xMin] >= $east || [$box yMax] <= $south || [$box yMin] >= $halo_edge } {
        continue
      }
      if { [$box isVia] } {
        odb::dbSBox_destroy $box
        continue
      }
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      odb::dbSBox_destroy $box
      if { $x1 - $x0 >= $y1 - $y0 } {
        set pieces [list [list $x0 $y0 [expr { min($x1, $west) }] $y1] [list [expr { max($x0, $east) }] $y0 $x1 $y1]]
      } else {
        set pieces [list [list $x0 $y0 $x1 [expr { min($y1, $south) }]] [list $x0 [expr { max($y0, $halo_edge) }] $x1 $y1]]
      }
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if { $px1 > $px0 && $py1 > $py0 } {
          odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 $type
        }
      }
    }
  }
}

# PLL supply: from each supply pin a strap on the pin's layer runs north
# through the halo to the halo's edge, where the net's own bump lands; the
# end of the strap is the net's pin
set landing [ord::microns_to_dbu 2]
foreach { net_name pin_name type } {VDD_PLL VDD_PLL POWER VSS_PLL VSS_PLL GROUND} {
  set net [$block findNet $net_name]
  set mterm [[$pll getMaster] findMTerm $pin_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set box [odb::Rect]
      $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      [$pll getTransform] apply $box
      set layer [$shape getTechLayer]
      odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] $halo_edge STRIPE
      odb::dbBox_create $bpin $layer [$box xMin] [expr { $halo_edge - $landing }] [$box xMax] $halo_edge
    }
  }
  $bpin setPlacementStatus FIRM
}

# The PLL's supply fingers stand side by side, and their straps end at the
# halo's edge, close below the cut ends of the core M7 straps. Their places in
# the PLL's abstract are chosen against this floorplan, so the grid stops here
# if one comes within 0.5 um of a core strap.
set clearance [ord::microns_to_dbu 0.5]
foreach pll_net {VDD_PLL VSS_PLL} {
  foreach pll_wire [[$block findNet $pll_net] getSWires] {
    foreach finger [$pll_wire getWires] {
      if { [$finger isVia] } { continue }
      foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
          foreach box [$swire getWires] {
            if { [$box isVia] || [[$box getTechLayer] getName] ne [[$finger getTechLayer] getName] } { continue }
            if { [$box xMin] < [$finger xMax] + $clearance && [$box xMax] > [$finger xMin] - $clearance
                 && [$box yMin] < [$finger yMax] + $clearance && [$box yMax] > [$finger yMin] - $clearance } {
              error "the $pll_net strap at x [ord::dbu_to_microns [$finger xMin]] um comes within 0.5 um of a $net_name strap"
            }
          }
        }
      }
    }
  }
}

source $::env(FLOW_DIR)/check_supplies.tcl
