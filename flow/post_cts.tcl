# Port budgets and the SRAM clock lead count from the built tree.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# CLOCK FANOUT
# The tree builder leaves the first net below some clock gates (the
# pass-through stages, the eigen unit's z registers) with up to 16 branch
# buffers, over the kit's fanout limit of 8. Their sinks are split by
# position into groups of eight, each behind a buffer of the branches' own
# size, which detailed placement legalizes below. insert_buffer crashed here
# (signal 11 in makeNewInstName), so the buffers are made in the database.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  if {[llength $sinks] <= 8} continue
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {([llength $sinks] + 7) / 8}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "clkfanout_${split}_$group"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set x 0
    set y 0
    foreach member $members {
      lassign $member sink_x sink_y iterm
      $iterm disconnect
      $iterm connect $branch
      incr x $sink_x
      incr y $sink_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts "clock fanout: [$net getName] split into $groups branches"
  incr split
}
global_connect
estimate_parasitics -placement

# CLOCK SINK REACH
# The tree builder hangs a few lone registers and clock gates straight on a
# branch net up to 1.3 mm from its driver (final2: u_bm_pipe/s1_valid 1,271 um
# from a level-7 buffer, which sign-off's extraction gave a 1,256 ps clock-pin
# slew at typical, and the pass-through's first clock gate behind two wire
# buffers 887 um away). Every register or gate clock pin farther than
# clock_reach from its net's driver gets a leaf buffer beside it; far pins of
# one net within clock_group of each other share one, eight at most.
set clock_reach 300
set clock_group 100
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set dbu [$block getDbUnitsPerMicron]
set reach_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set box [[$driver getInst] getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_sdf* [$master getName]] && ![string match sg13g2_*lgcp* [$master getName]]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $dx) + abs($y - $dy) <= $clock_reach * $dbu} continue
    set placed 0
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [lindex $groups $k] gx gy members
      if {[llength $members] < 8 && abs($x - $gx) + abs($y - $gy) <= $clock_group * $dbu} {
        lappend members [list $x $y $iterm]
        lset groups $k [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list [list $x $y $iterm]]]
    }
  }
  foreach group $groups {
    lassign $group gx gy members
    set name "clkreach_$reach_buffers"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set x 0
    set y 0
    foreach member $members {
      lassign $member sink_x sink_y iterm
      $iterm disconnect
      $iterm connect $branch
      incr x $sink_x
      incr y $sink_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    puts [format "clock reach: %s drives %d far pins of %s" $name [llength $members] [$net getName]]
    incr reach_buffers
  }
}
puts "clock reach: $reach_buffers leaf buffers"
global_connect
estimate_parasitics -placement

# SRAM CLOCK LEAD
# Each SRAM clock pin is taken from the tree net nearest to it whose driver
# switches about 1.2 ns before the mean register clock at the slow corner, so
# that the long hold times of A_DIN, A_BM and A_ADDR are covered by the tree.
# Nets at the fanout limit of 8 are passed over.
set lead 1.2
set register_mean [mean_clock_arrival core_clk slow]
set target [expr {$register_mean - $lead}]

set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_*_core_clk [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set pin [get_pins [$inst getName]/X]
  set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if {![dict exists $arrivals [list core_clk slow rise]]} continue
  set arrival [sta::time_sta_ui [dict get $arrivals [list core_clk slow rise]]]
  set box [$inst getBBox]
  lappend candidates [list $inst [$output getNet] $arrival [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $candidates]} {
  error "sram clock: no core_clk tree buffer found"
}

set sram_reach 150
set sram_buffer_delay 0.25
set sram_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set sram_buffered 0
foreach name $::sram_clock_pins {
  set inst [$block findInst $name]
  set clock [$inst findITerm A_CLK]
  set box [$clock getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_cost 1e30
  foreach candidate $candidates {
    lassign $candidate driver net arrival x y
    if {[llength [$net getITerms]] >= 9} continue
    # A net beyond the buffer's reach arrives one buffer later at the pin.
    # One micron of distance is weighed as 1 ps of lead missed.
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double([$block getDbUnitsPerMicron])}]
    set at_pin [expr {$distance > $sram_reach ? $arrival + $sram_buffer_delay : $arrival}]
    if {$at_pin > $target} continue
    set cost [expr {1000.0 * ($target - $at_pin) + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  # Where no net switches early enough, the earliest net nearby serves, and
  # hold repair covers the rest.
  if {![llength $best]} {
    foreach candidate $candidates {
      lassign $candidate driver net arrival x y
      if {[llength [$net getITerms]] >= 9} continue
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double([$block getDbUnitsPerMicron])}]
      set cost [expr {1000.0 * $arrival + $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate
      }
    }
  }
  if {![llength $best]} {
    error "sram clock: no tree net below the fanout limit for $name"
  }
  lassign $best driver net arrival x y
  set distance [expr {(abs($x - $px) + abs($y - $py)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > $sram_reach} {
    # A buffer beside the pin, between the pin row and the macro edge,
    # keeps the slew of the long wire from the tap off the SRAM clock.
    set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$sram_buffered"]
    set branch [odb::dbNet_create $block "sram_clock_buffer_${sram_buffered}_net"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $clock connect $branch
    set macro [$inst getBBox]
    set offset [expr {12 * [$block getDbUnitsPerMicron]}]
    if {$py - [$macro yMin] < [$macro yMax] - $py} {
      set by [expr {[$macro yMin] - $offset}]
    } else {
      set by [expr {[$macro yMax] + $offset}]
    }
    $buffer setLocation $px $by
    $buffer setPlacementStatus PLACED
    incr sram_buffered
  } else {
    $clock connect $net
  }
  puts [format "sram clock: %s on %s, %.0f um away (driver arrival %.3f ns, registers %.3f ns)" \
    [string map {\\ {}} $name] [$net getName] $distance $arrival $register_mean]
}
global_connect
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
