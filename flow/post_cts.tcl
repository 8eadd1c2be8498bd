# CONSTRAINTS
# The tree builder ran under one clock a tap (pre_cts.tcl); the trunk from the
# core_clk pin now carries core_clk to all three sub-trees. Port budgets and
# the SRAM clock lead count from the built tree.
source $::env(FLOORPLAN_DIR)/plan.tcl
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/clock_rc.tcl
estimate_parasitics -placement

# CLOCK FANOUT
# The tree builder leaves the first net below some clock gates (the
# pass-through stages, the eigen unit's z registers) with up to 16 branch
# buffers, over the kit's fanout limit of 8. Their sinks are split by
# position into groups of eight, each behind a buffer of the branches' own
# size, which detailed placement legalizes below. insert_buffer crashed here
# (signal 11 in makeNewInstName), so the buffers are made in the database.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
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

# GATED BRANCH SPLIT
# Below each eigen clock gate the builder grows one tree over all of the
# gate's registers, and its first net runs about 1 mm to eight leaves. The
# placement estimate does not see how far such a net detours once routed
# (final7: gen_element[3].w2's first net, 0.16 pF estimated and 0.39 pF
# extracted, its 32 registers 0.49 ns later than estimated). A net below a
# clock gate whose pins span more than clock_gated_span has its sinks split
# by position into halves until each fits, and every half but the first
# gets a copy of the net's driver beside it, on the same input. The gated
# registers keep their depth, so the balance and trim below stand.
set clock_gated_span 450
set dbu [$block getDbUnitsPerMicron]
proc pin_span {members} {
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 0]
    lappend ys [lindex $member 1]
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc span_split {members limit} {
  lassign [pin_span $members] width height
  if {$width + $height <= $limit || [llength $members] < 2} {
    return [list $members]
  }
  set members [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
  set half [expr {[llength $members] / 2}]
  return [concat [span_split [lrange $members 0 [expr {$half - 1}]] $limit] \
    [span_split [lrange $members $half end] $limit]]
}
proc gated_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL" || $output eq "" || [$output getNet] eq "NULL"} continue
    lappend found {*}[gated_nets [$output getNet]]
  }
  return $found
}
set gated {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  lappend gated {*}[gated_nets [$output getNet]]
}
set gated_buffers 0
foreach net $gated {
  set members {}
  set driver ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    if {[$iterm isOutputSignal]} { set driver $point; continue }
    if {[$iterm isInputSignal]} { lappend members $point }
  }
  if {$driver eq "" || [llength $members] < 2} continue
  lassign [pin_span [concat $members [list $driver]]] width height
  if {$width + $height <= $clock_gated_span * $dbu} continue
  set groups [span_split $members [expr {$clock_gated_span * $dbu}]]
  if {[llength $groups] < 2} continue
  set source [lindex $driver 2]
  set original [$source getInst]
  set input [$original findITerm A]
  if {$input eq "NULL" || $input eq "" || [$input getNet] eq "NULL"} continue
  foreach group [lrange $groups 1 end] {
    set name "clkgated_$gated_buffers"
    set buffer [odb::dbInst_create $block [$original getMaster] $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm X] connect $branch
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $branch
    }
    set box [$original getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + 3780}]
    $buffer setPlacementStatus PLACED
    incr gated_buffers
  }
}
puts "gated branch split: $gated_buffers buffers"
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
  # A leaf buffer on the far pins' own net would put them one buffer later
  # than the near pins (cts1: registers behind one 0.25 to 0.4 ns late). Where
  # the net's driver is a tree buffer whose input net has room below the
  # fanout limit, the leaf buffer takes that input instead, beside the driver,
  # so the far pins keep their depth.
  set source_net $net
  set driver_inst [$driver getInst]
  if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
    set driver_input [$driver_inst findITerm A]
    if {$driver_input ne "NULL" && [$driver_input getNet] ne "NULL"} {
      set source_net [$driver_input getNet]
    }
  }
  foreach group $groups {
    lassign $group gx gy members
    set source $source_net
    set loads 0
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads >= 8} { set source $net }
    set name "clkreach_$reach_buffers"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $source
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
    puts [format "clock reach: %s drives %d far pins of %s, from %s" $name [llength $members] [$net getName] [$source getName]]
    incr reach_buffers
  }
}
puts "clock reach: $reach_buffers leaf buffers"
global_connect
estimate_parasitics -placement

# REGISTER ARRIVALS
# The placement estimate's register clock arrivals differ from sign-off's
# extraction by sub-tree. Each sub-tree's arrivals are taken here as the
# estimate plus the gap that trial tree2 measured with the clock wire RC of
# flow/clock_rc.tcl, the extraction less the estimate (runs/clock_tree.rst),
# so that the balance and the trim below aim at the extracted tree.
set ::clock_gap {A -0.006 B 0.044 E 0.066}
proc register_group {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $::plan(east_x) * $dbu} { return E }
  if {$y >= $::plan(clock_split_y) * $dbu} { return A }
  return B
}
# {register instance name} -> slow-corner arrival plus its sub-tree's gap.
proc register_arrivals {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set found {}
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set found [$inst getName] [list [expr {[sta::time_sta_ui [dict get $corners slow]] + [dict get $::clock_gap [register_group $inst]]}] \
      [register_group $inst] $pin]
  }
  return $found
}

# SRAM CLOCK LEAD
# Each SRAM clock pin is taken from the tree net nearest to it whose driver
# switches about 1.2 ns before the mean register clock at the slow corner, so
# that the long hold times of A_DIN, A_BM and A_ADDR are covered by the tree.
# Nets at the fanout limit of 8 are passed over.
# Each SRAM takes its clock from the sub-tree on the side of its clock pin,
# so that no SRAM clock wire crosses a bank row either. The channel banks'
# pins lie up to 1.9 mm from the channel's tap, and the tap's first nets
# switch too late for the lead, so each channel gets an early branch of its
# own: a buffer on the channel's trunk buffer, beside the tap, whose net
# carries only SRAM clock wires and leaves the taps' load alone.
set sram_branch_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach side {A B} {
  set tap [$block findInst clktap_$side]
  set trunk_net [[[$block findInst [dict get {A clktrunk_ab B clktrunk_b} $side]] findITerm X] getNet]
  set branch [odb::dbInst_create $block $sram_branch_master clktrunk_sram_$side]
  set branch_net [odb::dbNet_create $block core_clk_sram_$side]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $trunk_net
  [$branch findITerm X] connect $branch_net
  set box [$tap getBBox]
  $branch setLocation [$box xMin] [expr {[$box yMin] - 4 * 3780}]
  $branch setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement

set lead 1.2
set register_mean [mean_clock_arrival core_clk slow]
set target [expr {$register_mean - $lead}]

proc clock_group {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$x >= $::plan(east_x) * $dbu} { return E }
  if {$y >= $::plan(clock_split_y) * $dbu} { return A }
  return B
}
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|delaybuf_.*_core_clk|clktap_|clktrunk_|clock_root_|clkpad_)} [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set pin [get_pins [$inst getName]/X]
  set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if {![dict exists $arrivals [list core_clk slow rise]]} continue
  set arrival [sta::time_sta_ui [dict get $arrivals [list core_clk slow rise]]]
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  # The trunk buffers' own nets feed the taps only.
  if {[$inst getName] in {clktrunk_ab clktrunk_b}} continue
  set group [clock_group $cx $cy]
  lappend candidates [list $inst [$output getNet] $arrival $cx $cy $group]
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
  set side [clock_group $px $py]
  foreach candidate $candidates {
    lassign $candidate driver net arrival x y group
    if {$group ne $side || [llength [$net getITerms]] >= 9} continue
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
      lassign $candidate driver net arrival x y group
      if {$group ne $side || [llength [$net getITerms]] >= 9} continue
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

# SUB-TREE BALANCE
# The three sub-trees differ in depth and wire, so each one's mean register
# clock arrival at the slow corner is brought to the latest one's by buffers
# between the trunk and its tap, one at a time. The east sub-tree is aimed
# clock_east_lag later than the channels, so that the worst setup paths, from
# the lanes at channel A's mouth into the eigen unit, are captured no earlier
# than they are launched.
set clock_east_lag 0.03
set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
proc subtree_means {} {
  set sums {A {0 0} B {0 0} E {0 0}}
  dict for {name entry} [register_arrivals] {
    lassign $entry time group
    lassign [dict get $sums $group] total count
    dict set sums $group [list [expr {$total + $time}] [expr {$count + 1}]]
  }
  set result {}
  foreach group {A B E} {
    lassign [dict get $sums $group] total count
    if {!$count} { error "clock balance: no register in sub-tree $group" }
    dict set result $group [expr {$total / $count}]
  }
  return $result
}
proc mean_spread {means lag} {
  set aims [list [dict get $means A] [dict get $means B] [expr {[dict get $means E] - $lag}]]
  return [expr {[tcl::mathfunc::max {*}$aims] - [tcl::mathfunc::min {*}$aims]}]
}
# A buffer moves a sub-tree by 0.13 to 0.16 ns at the slow corner, so the
# loop stops at the first buffer that does not narrow the spread of the
# means, and takes that buffer out again.
set pads 0
set means [subtree_means]
for {set round 0} {$round < 20} {incr round} {
  set spread [mean_spread $means $clock_east_lag]
  puts [format "clock balance: round %d, mean arrival at slow A %.3f B %.3f E %.3f ns, spread %.3f ns" $round \
    [dict get $means A] [dict get $means B] [dict get $means E] $spread]
  set aims [dict create A [dict get $means A] B [dict get $means B] E [expr {[dict get $means E] - $clock_east_lag}]]
  set early A
  foreach group {B E} {
    if {[dict get $aims $group] < [dict get $aims $early]} { set early $group }
  }
  # One buffer more between the trunk and the earliest tap.
  set tap [$block findInst clktap_$early]
  set input [$tap findITerm A]
  set upstream [$input getNet]
  set name "clkpad_${early}_$pads"
  set pad [odb::dbInst_create $block $pad_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $input disconnect
  [$pad findITerm A] connect $upstream
  [$pad findITerm X] connect $net
  $input connect $net
  set box [$tap getBBox]
  $pad setLocation [$box xMin] [expr {[$box yMin] + ($pads % 2 ? 1 : -1) * (1 + $pads / 2) * 3780}]
  $pad setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
  set trial [subtree_means]
  if {[mean_spread $trial $clock_east_lag] >= $spread} {
    $input disconnect
    [$pad findITerm A] disconnect
    [$pad findITerm X] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $input connect $upstream
    estimate_parasitics -placement
    break
  }
  set means $trial
  incr pads
}
puts "clock balance: $pads buffers between the trunk and the taps"


# FREE BRANCH LAG
# The tree builder delays each tap's register tree behind a chain of delay
# buffers, so that its free registers arrive with the latest of the tap's
# gated branches. The splits, leaf buffers and balance above move some of
# those branches: on the tree of cts1, the free registers of the east
# sub-tree and of channel B came 0.13 and 0.19 ns (95th percentile) after the
# block's gated registers (97th percentile), and set the latest register
# that every other one was then trimmed towards (trial cts3). While a sub-tree's free
# registers (95th percentile) arrive more than half a chain buffer's delay
# after the block's gated registers (97th percentile), the last delay buffer
# of their chain is taken out and its load moved to its input.
proc gated_register_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    foreach net [gated_nets [$output getNet]] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { dict set names [[$iterm getInst] getName] 1 }
      }
    }
  }
  return $names
}
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}
# The chain of delay buffers above a register's clock pin, nearest first.
proc delay_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [string match clktap_* [$inst getName]]} break
    if {[string match *delaybuf_* [$inst getName]]} { lappend chain $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}
set gated_names [gated_register_names]
set bypassed 0
for {set round 0} {$round < 6} {incr round} {
  set arrivals [register_arrivals]
  set gated_times {}
  set free {A {} B {} E {}}
  dict for {name entry} $arrivals {
    lassign $entry time group pin
    if {[dict exists $gated_names $name]} {
      lappend gated_times $time
    } else {
      dict lappend free $group [list $time $pin]
    }
  }
  set gated_late [quantile $gated_times 0.97]
  set changed 0
  foreach group {A B E} {
    set members [dict get $free $group]
    if {![llength $members]} continue
    set free_late [quantile [lmap member $members { lindex $member 0 }] 0.95]
    # The chain buffer shared by every free register of the sub-tree that is
    # nearest to them.
    set common ""
    foreach member $members {
      set pin [lindex $member 1]
      set inst [sta::sta_to_db_inst [$pin instance]]
      set chain [delay_chain [$inst findITerm [get_property $pin lib_pin_name]]]
      if {$common eq ""} {
        set common $chain
      } else {
        set common [lmap buffer $common { expr {$buffer in $chain ? $buffer : [continue]} }]
      }
      if {![llength $common]} break
    }
    if {![llength $common]} continue
    set buffer [lindex $common 0]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set delay [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    set lag [expr {$free_late - $gated_late}]
    puts [format "free branch lag: round %d, sub-tree %s, free registers %.3f ns (95%%), gated %.3f ns (97%%), chain buffer %s %.3f ns" \
      $round $group $free_late $gated_late [$buffer getName] $delay]
    if {$lag <= $delay / 2} continue
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr bypassed
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
}
puts "free branch lag: $bypassed delay buffers taken out"

# SKEW TRIM
# Within a sub-tree the builder leaves registers up to 0.4 ns apart at the
# slow corner (gated against free branches, short against long branches).
# Working down from each tap, a tree buffer or clock gate whose registers all
# arrive at least clock_pad_delay before the latest register of the block
# gets one buffer ahead of its input, so that its whole branch moves later
# together; the pass runs clock_trim_passes times on fresh estimates. With
# the gated RTL's many early branches two passes left 230 registers for the
# per-register step below and a spread of 0.240 ns; four left 4 and 0.174 ns,
# with 78 fewer trim buffers (trials cts3 and cts4, runs/cts_gating2.rst).
set ::clock_pad_delay 0.15
set ::clock_trim_passes 4
# A trim buffer drives a single clock pin, so a sg13g2_buf_2 serves: against
# sg13g2_buf_4 trims it took the tree's estimated power from 12.6 to 12.3 mW
# in the trials of runs/clock_power.rst.
set trim_master [[ord::get_db] findMaster sg13g2_buf_2]
proc clock_branch_ranges {net arrivals ranges_name} {
  upvar $ranges_name ranges
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $arrivals $name]} {
      set t [dict get $arrivals $name]
      set low [expr {min($low, $t)}]
      set high [expr {max($high, $t)}]
      continue
    }
    set output ""
    foreach term {X Y GCLK} {
      set candidate [$inst findITerm $term]
      if {$candidate ne "NULL" && $candidate ne "" && [$candidate getNet] ne "NULL"} { set output $candidate; break }
    }
    if {$output eq ""} continue
    lassign [clock_branch_ranges [$output getNet] $arrivals ranges] l h
    if {$l > $h} continue
    dict set ranges $name [list $l $h $iterm]
    set low [expr {min($low, $l)}]
    set high [expr {max($high, $h)}]
  }
  return [list $low $high]
}
proc clock_trim_pick {net latest ranges_name picks_name} {
  upvar $ranges_name ranges
  upvar $picks_name picks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $ranges $name]} continue
    lassign [dict get $ranges $name] low high input
    if {$high + $::clock_pad_delay <= $latest} {
      lappend picks $input
      continue
    }
    foreach term {X Y GCLK} {
      set output [$inst findITerm $term]
      if {$output ne "NULL" && $output ne "" && [$output getNet] ne "NULL"} {
        clock_trim_pick [$output getNet] $latest ranges picks
        break
      }
    }
  }
}
set trimmed 0
for {set pass 0} {$pass < $::clock_trim_passes} {incr pass} {
  set arrivals [dict map {name entry} [register_arrivals] { lindex $entry 0 }]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts [format "clock trim: pass %d, registers at %.3f to %.3f ns at slow" $pass $earliest $latest]
  set ranges {}
  set picks {}
  foreach group {A B E} {
    set net [[[$block findInst clktap_$group] findITerm X] getNet]
    clock_branch_ranges $net $arrivals ranges
    clock_trim_pick $net $latest ranges picks
  }
  foreach input $picks {
    set inst [$input getInst]
    set upstream [$input getNet]
    set name "clktrim_$trimmed"
    set pad [odb::dbInst_create $block $trim_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $upstream
    [$pad findITerm X] connect $net
    $input connect $net
    set box [$inst getBBox]
    $pad setLocation [$box xMin] [expr {[$box yMin] + 3780}]
    $pad setPlacementStatus PLACED
    incr trimmed
  }
  puts "clock trim: pass $pass, [llength $picks] branches one buffer later"
  global_connect
  estimate_parasitics -placement
}
# A few registers stay early on a leaf whose other registers are late; each
# register more than clock_sink_early before the latest gets a buffer of its
# own ahead of its clock pin. At 0.3 ns, two eigen registers stayed up to
# 0.28 ns early once the gated branches were split, so the bound is 0.25 ns.
set clock_sink_early 0.25
set registers [register_arrivals]
set latest [tcl::mathfunc::max {*}[dict values [dict map {name entry} $registers { lindex $entry 0 }]]]
set sink_buffers 0
dict for {register entry} $registers {
  lassign $entry time group pin
  if {$time > $latest - $clock_sink_early} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  set input [$inst findITerm [get_property $pin lib_pin_name]]
  set upstream [$input getNet]
  set name "clktrim_$trimmed"
  set pad [odb::dbInst_create $block $trim_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $input disconnect
  [$pad findITerm A] connect $upstream
  [$pad findITerm X] connect $net
  $input connect $net
  set box [$inst getBBox]
  $pad setLocation [$box xMin] [expr {[$box yMin] + 3780}]
  $pad setPlacementStatus PLACED
  incr trimmed
  incr sink_buffers
}
puts "clock trim: $sink_buffers registers with a buffer of their own"
global_connect
estimate_parasitics -placement
set times [dict values [dict map {name entry} [register_arrivals] { lindex $entry 0 }]]
puts [format "clock trim: %d buffers, registers at %.3f to %.3f ns at slow, with the sub-tree gaps" $trimmed [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# CLOCK NET RULE
# The trunk and the branch nets of the tree (those that drive no register)
# are routed at twice the default width and spacing, for lower resistance
# and coupling on the long wires. The rule goes on only here, after the
# repair that follows the tree: set while the tree is built it stops that
# repair (ODB-0445). Leaf nets keep the default rule.
create_ndr -name clock_2w2s -spacing {*2} -width {*2}
set ndr [$block findNonDefaultRule clock_2w2s]
if {$ndr eq "NULL"} {
  error "clock net rule: clock_2w2s was not made"
}
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf || !$loads} continue
  $net setNonDefaultRule $ndr
  incr ruled
}
puts "clock net rule: $ruled branch nets at double width and spacing"
