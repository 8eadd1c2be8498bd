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

# CLOCK ROOT
# The core_clk pin lies on the north edge and the tree's root near the
# centre of its registers, about 1.5 mm away. The port's driver alone drove
# that wire and the macro branch, and the root switched 1.3 ns after the
# pin at the slow corner. A root buffer beside the pin drives the trunk.
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set root [odb::dbInst_create $block $root_master clock_root_core_clk]
set trunk [odb::dbNet_create $block core_clk_trunk]
$trunk setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $trunk
set pin [$port getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$root_master getWidth])}]
set y [expr {[$core yMax] - [$root_master getHeight] - 4 * $dbu}]
$root setLocation $x $y
$root setPlacementStatus PLACED
global_connect
