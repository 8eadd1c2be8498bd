# SRAM CLOCK PINS
# The SRAM clock pins leave core_clk before the tree is built, so that the
# tree builder balances the registers alone. post_cts.tcl hangs each of them
# on an earlier point of the finished tree.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock [$inst findITerm A_CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    error "sram clock: [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [$inst getName]
  $clock disconnect
}
if {[llength $::sram_clock_pins] != 7} {
  error "sram clock: [llength $::sram_clock_pins] SRAM clock pins, expected 7"
}
puts "sram clock: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# CLOCK GATE COPIES
# The projection unit's x buffer lies in both channel mouths, so its one
# clock gate would feed registers on both sides of the middle bank row, and
# its gated tree would cross the east region from channel A to channel B
# (trial final10: sub-tree B's mean register clock 0.42 ns later than
# before, and nine balance buffers on the trunk). A gate whose registers lie
# in more than one sub-tree (split as the trunk splits them below) gets a copy
# for each further sub-tree, on the same clock, enable and test enable, and
# that sub-tree's registers move to the copy.
source $::env(FLOORPLAN_DIR)/plan.tcl
set dbu [$block getDbUnitsPerMicron]
proc clock_side {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 >= $::plan(east_x) * $dbu} {
    return E
  }
  return [expr {([$box yMin] + [$box yMax]) / 2 >= $::plan(clock_split_y) * $dbu ? "A" : "B"}]
}
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  set sides {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend sides [clock_side [$iterm getInst]] $iterm
  }
  if {[dict size $sides] < 2} continue
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [dict map {side pins} $sides { llength $pins }]] 0]
  foreach side [dict keys $sides] {
    if {$side eq $largest} continue
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$side"]
    foreach pin {CLK GATE SCE} {
      set source [$inst findITerm $pin]
      if {$source ne "NULL" && [$source getNet] ne "NULL"} {
        [$copy findITerm $pin] connect [$source getNet]
      }
    }
    set net [odb::dbNet_create $block "[[$output getNet] getName]_$side"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm [dict get $sides $side] {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    $copy setPlacementStatus PLACED
    puts [format "clock gate copy: %s for %d registers in sub-tree %s" \
      [string map {\\ {}} [$copy getName]] [llength [dict get $sides $side]] $side]
    incr gate_copies
  }
}
puts "clock gate copy: $gate_copies copies"

# CLOCK GATES
# Global placement leaves a clock gate where its enable logic pulls it, up to
# a few hundred microns from the registers it gates, and its drive-1 output
# then feeds a long wire into the branch. Each gate moves to the centre of
# its registers, and the legalization after the tree settles it there.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  set x 0
  set y 0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} continue
  set box [$inst getBBox]
  set x [expr {$x / $count - [$box getDX] / 2}]
  set y [expr {$y / $count - [$box getDY] / 2}]
  set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
  $inst setLocation $x $y
  incr moved
  if {$distance > 100} {
    puts [format "clock gate: %s moved %.0f um to its %d registers" [string map {\\ {}} [$inst getName]] $distance $count]
  }
}
puts "clock gate: $moved gates placed among their registers"

# CLOCK TRUNK AND SUB-TREES
# One tree grown over the whole block routes its branches between channel A
# and channel B round the bank rows (final4: 2.73 mm of wire for leaves
# 323 um apart, and a 1.95 ns spread on the extraction). The tree is built
# instead as a trunk and three sub-trees, none of whose nets crosses a bank
# row: a root buffer at the north core_clk pin drives the east region's tap
# and a trunk buffer on the east region's west edge at channel A's mouth,
# which drives channel A's tap and a second trunk buffer at channel B's
# mouth, which drives channel B's tap. The tree builder moves each tap to the
# root point of its own tree. Each register or clock gate on
# core_clk joins the east sub-tree if it lies east of the bank columns, and
# otherwise the channel on its side of the middle bank row, so the west
# spine's sinks go with the channel beside them. The tree builder then grows
# one tree below each tap, under a clock of its own that exists only in this
# step; post_cts.tcl reads the block's constraints again and balances the
# three at the taps.
source $::env(FLOORPLAN_DIR)/plan.tcl
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set sinks {A {} B {} E {}}
set centre {A {0 0 0} B {0 0 0} E {0 0 0}}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $::plan(east_x) * $dbu} {
    set group E
  } elseif {$y >= $::plan(clock_split_y) * $dbu} {
    set group A
  } else {
    set group B
  }
  dict lappend sinks $group $iterm
  lassign [dict get $centre $group] sx sy count
  dict set centre $group [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
}
foreach group {A B E} {
  if {![llength [dict get $sinks $group]]} {
    error "clock trunk: no core_clk sink in sub-tree $group"
  }
}

proc clock_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set core [$block getCoreArea]
set pin [$port getBBox]
set root_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 20 * $dbu)}]
set root_y [expr {[$core yMax] - 8 * $dbu}]
set trunk_x [expr {$::plan(east_x) * $dbu + 2 * $dbu}]
set tap_x [expr {$::plan(east_x) * $dbu - 16 * $dbu}]
lassign $::plan(channel,A) a0 a1
lassign $::plan(channel,B) b0 b1
set a_y [expr {($a0 + $a1) / 2.0 * $dbu}]
set b_y [expr {($b0 + $b1) / 2.0 * $dbu}]
lassign [dict get $centre E] ex ey count
set e_x [expr {$ex / $count}]
set e_y [expr {$ey / $count}]

set root [clock_cell clock_root_core_clk sg13g2_buf_16 $root_x $root_y]
set trunk_buffer [clock_cell clktrunk_ab sg13g2_buf_16 $trunk_x $a_y]
set trunk_b_buffer [clock_cell clktrunk_b sg13g2_buf_16 $trunk_x $b_y]
set tap(A) [clock_cell clktap_A sg13g2_buf_16 $tap_x $a_y]
set tap(B) [clock_cell clktap_B sg13g2_buf_16 $tap_x $b_y]
set tap(E) [clock_cell clktap_E sg13g2_buf_16 $e_x $e_y]
set trunk [clock_net core_clk_trunk]
set trunk_ab [clock_net core_clk_trunk_ab]
set trunk_b [clock_net core_clk_trunk_b]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $trunk
[$trunk_buffer findITerm A] connect $trunk
[$tap(E) findITerm A] connect $trunk
[$trunk_buffer findITerm X] connect $trunk_ab
[$tap(A) findITerm A] connect $trunk_ab
[$trunk_b_buffer findITerm A] connect $trunk_ab
[$trunk_b_buffer findITerm X] connect $trunk_b
[$tap(B) findITerm A] connect $trunk_b
foreach group {A B E} {
  set net [clock_net core_clk_$group]
  [$tap($group) findITerm X] connect $net
  foreach iterm [dict get $sinks $group] {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "clock trunk: sub-tree %s, %d sinks, tap at %.0f %.0f um" $group \
    [llength [dict get $sinks $group]] [expr {[[$tap($group) getBBox] xMin] / double($dbu)}] \
    [expr {[[$tap($group) getBBox] yMin] / double($dbu)}]]
}
global_connect

# The tree builder finds its roots among the clocks, so for this step each
# tap drives a clock of its own and core_clk is left out. cfg_clk keeps its
# own definition.
set core_period [get_property [get_clocks core_clk] period]
set cfg_period [get_property [get_clocks cfg_clk] period]
sta::clear_sta
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
foreach group {A B E} {
  create_clock -name core_clk_$group -period $core_period [get_pins clktap_$group/X]
}
