# SPARE SETS
# Each set is two rows of cells at an origin from the plan. Every input sits
# on one of the set's own tie cells (eight pins a tie at most, the kit's
# fanout limit) and every output is open. A flip-flop's clock pin is tied
# low, so the tree builder finds no sink there. The sets are FIRM (FIXED in
# DEF), so legalization places the other cells round them. The flip-flops
# and their tie net stay off dont_touch, because a dont_touch flip-flop
# stops the tree builder (ODB-0370).
source $::env(FLOORPLAN_DIR)/plan.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set spare_rows {
  {ff0 sg13g2_sdfrbpq_1 mux0 sg13g2_mux2_1 nand sg13g2_nand2_1 aoi sg13g2_a21oi_1
   inv0 sg13g2_inv_1 buf sg13g2_buf_4 lo0 sg13g2_tielo hi sg13g2_tiehi}
  {ff1 sg13g2_sdfrbpq_1 mux1 sg13g2_mux2_1 nor sg13g2_nor2_1 oai sg13g2_o21ai_1
   xor sg13g2_xor2_1 inv1 sg13g2_inv_1 lo1 sg13g2_tielo lo2 sg13g2_tielo}
}
set spare_ties {
  lo0 {ff0/D ff0/SCD ff0/SCE ff0/CLK ff1/D ff1/SCD ff1/SCE ff1/CLK}
  lo1 {mux0/A0 mux0/A1 mux0/S mux1/A0 mux1/A1 mux1/S nor/A nor/B}
  lo2 {aoi/A1 aoi/A2 aoi/B1 xor/A xor/B inv0/A inv1/A buf/A}
  hi {ff0/RESET_B ff1/RESET_B nand/A nand/B oai/A1 oai/A2 oai/B1}
}

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

set index 0
set spare_area 0.0
foreach origin $::plan(spare_sets) {
  lassign $origin x y
  set prefix [format spare_%02d $index]
  set y_dbu [$block micronsToDbu $y]
  foreach cells $spare_rows {
    if {![dict exists $row_orient $y_dbu]} {
      error "spares: no row at $y um for $prefix"
    }
    set x_dbu [$block micronsToDbu $x]
    foreach {role master_name} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient [dict get $row_orient $y_dbu]
      $inst setLocation $x_dbu $y_dbu
      $inst setPlacementStatus FIRM
      set x_dbu [expr {$x_dbu + [$master getWidth]}]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    }
    set y_dbu [expr {$y_dbu + [[$db findMaster sg13g2_inv_1] getHeight]}]
  }

  foreach {tie pins} $spare_ties {
    set net [odb::dbNet_create $block ${prefix}_tie_$tie]
    set driver [$block findInst ${prefix}_$tie]
    [$driver findITerm [expr {$tie eq "hi" ? "L_HI" : "L_LO"}]] connect $net
    foreach pin $pins {
      lassign [split $pin /] role terminal
      [[$block findInst ${prefix}_$role] findITerm $terminal] connect $net
    }
  }

  incr index
}

# dont_touch stops further connections, supplies included, so it goes on
# last.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]] && ![string match *_tie_lo0 [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Fixed cells of the flow must not lie under a set.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst isBlock]} continue
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  foreach spare [$block getInsts] {
    if {![string match spare_* [$spare getName]]} continue
    set other [$spare getBBox]
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      error "spares: [$spare getName] overlaps the fixed cell [$inst getName]"
    }
  }
}
puts [format "spares: %d sets, %.0f um2" $index $spare_area]
