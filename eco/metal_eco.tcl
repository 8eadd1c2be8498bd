source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
foreach {corner spef} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$spef.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

proc fail {message} {
  error "metal_eco: $message"
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

proc pin_of {inst_name pin} {
  set iterm [[inst_of $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "$inst_name has no pin $pin" }
  return $iterm
}

proc net_at {inst_name pin} {
  set net [[pin_of $inst_name $pin] getNet]
  if {$net eq "NULL"} { fail "$inst_name/$pin is open" }
  return $net
}

proc expect_master {inst_name pattern} {
  set master [[[inst_of $inst_name] getMaster] getName]
  if {![string match $pattern $master]} { fail "$inst_name is $master, expected $pattern" }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Every pin change goes through here, so that the list of nets to route
# again is complete.
set ::changed [dict create]
set ::pin_changes {}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set label "[$inst getName]/[[$iterm getMTerm] getName]"
  # Spares and their tie nets stay dont_touch for the tools that follow.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  dict set ::changed [$net getName] 1
  lappend ::pin_changes [format "%-28s %-36s -> %s" $label \
    [expr {$old eq "NULL" ? "(open)" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
  return [odb::dbNet_create $block $name]
}

# BASE NETLIST
# The base comes from release 1.2's RTL, so its synthesized names are the
# ones below. Each is checked for its cell, and the script stops on any
# difference rather than guess.
set lines_done_0 {u_seq/lines_done\[0\]$_DFFE_PN0P_}
set eigen_rank {{u_seq/eigen_rank\[0\]$_DFFE_PN0P_} {u_seq/eigen_rank\[1\]$_DFFE_PN0P_}}
set count_xnor u_seq/_685_
set status_flops {{u_regs/status_hold_q\[29\]$_DFFE_PP_} {u_regs/status_hold_q\[30\]$_DFFE_PP_}}
set status_muxes {u_regs/_486_ u_regs/_485_}
set rdata_flops {{u_regs/cfg_rdata\[0\]$_DFFE_PN0P_} {u_regs/cfg_rdata\[1\]$_DFFE_PN0P_}}
set rdata_muxes {u_regs/_461_ u_regs/_455_}
set bit0_or u_regs/_460_
set bit1_oai u_regs/_454_
set addr_1 {u_regs/addr_q\[1\]$_DFF_PN0_}

expect_master $count_xnor sg13g2_xnor2_*
expect_master $bit0_or sg13g2_a21o_*
expect_master $bit1_oai sg13g2_o21ai_*
if {[net_at $count_xnor A] ne [net_at $lines_done_0 Q]} { fail "$count_xnor does not count lines_done\[0\]" }
# lines_done[0] takes Q xnor (not incrementing), so that net is the hold select.
set hold_count [net_at $count_xnor B]

foreach flop $status_flops mux $status_muxes {
  expect_master $mux sg13g2_mux2_*
  if {[net_at $mux X] ne [net_at $flop D] || [net_at $mux A0] ne [net_at $flop Q]} {
    fail "$mux is not the load mux of $flop"
  }
  set tie [driver_of [net_at $mux A1]]
  if {$tie eq "NULL" || ![string match sg13g2_tielo* [[[$tie getInst] getMaster] getName]]} {
    fail "$mux/A1 is not tied low, so STATUS bits 30:29 are not the constant of release 1.2"
  }
}
foreach flop $rdata_flops mux $rdata_muxes {
  expect_master $mux sg13g2_mux2_*
  if {[net_at $mux X] ne [net_at $flop D] || [net_at $mux A1] ne [net_at $flop Q]} {
    fail "$mux is not the hold mux of $flop"
  }
}
if {[net_at [lindex $rdata_muxes 0] A0] ne [net_at $bit0_or X]} { fail "$bit0_or does not feed bit 0" }
if {[net_at [lindex $rdata_muxes 1] A0] ne [net_at $bit1_oai Y]} { fail "$bit1_oai does not feed bit 1" }

# Read data of bit 0 before the hold mux: (local & low_page) | (take_q & status).
# local is 1 for ID (addr_q 0x02) and 0 for 0x03, so with addr_q[1] high it
# equals ID & ~take_q. The new ID has bit 0 low and bit 1 high.
set local_0 [net_at $bit0_or A2]
set low_page [net_at $bit0_or A1]
set status_1 [net_at $bit1_oai B1]
set data_1 [net_at $bit1_oai Y]
set address_1 [net_at $addr_1 Q]
expect_master [[[driver_of $local_0] getInst] getName] sg13g2_a221oi_*
expect_master [[[driver_of $low_page] getInst] getName] sg13g2_nor3_*
expect_master [[[driver_of $status_1] getInst] getName] sg13g2_nand2_*

# REGISTER NAMES
# Equivalence pairs registers by instance or output net, and the spare
# flip-flops keep their instance names, so their Q nets carry the names that
# the reference netlist gives line_rank.
set rank_nets {{line_rank\[0\]} {line_rank\[1\]}}
if {[info exists ::env(ECO_REFERENCE)] && $::env(ECO_REFERENCE) ne ""} {
  set in [open $::env(ECO_REFERENCE)]
  set statements [split [read $in] ";"]
  close $in
  foreach bit {0 1} {
    set found ""
    foreach statement $statements {
      regsub {^(\s*\(\*[^*]*\*\))*\s*} $statement {} statement
      if {![regexp {^sg13g2_\w+\s+\\?(\S+)\s*\(} $statement -> instance]} continue
      if {[string first "line_rank\[$bit\]" $instance] < 0} continue
      if {[regexp {\.Q\(\s*\\?([^ )]+)\s*\)} $statement -> q_net]} {
        set found $q_net
        break
      }
    }
    if {$found eq ""} { fail "no line_rank\[$bit\] register in $::env(ECO_REFERENCE)" }
    lset rank_nets $bit [string map {[ \\[ ] \\]} $found]
    puts "metal_eco: reference register $instance, Q net $found"
  }
}

# SPARE SETS
proc spare_sets {} {
  set sets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> set_name part]} {
      dict set sets $set_name $part $inst
    }
  }
  return $sets
}

proc set_unused {parts set_name} {
  dict for {part inst} $parts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match {lo?} $part] || $part eq "hi"} continue
        if {$net ne "NULL"} { return 0 }
      } elseif {$net eq "NULL" || ![string match "${set_name}_tie_*" [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set ::sets [spare_sets]
set ::taken {}
proc nearest_set {anchor need {accept ""}} {
  set ranked {}
  dict for {set_name parts} $::sets {
    if {$set_name in $::taken} continue
    if {[llength [lmap part $need { expr {[dict exists $parts $part] ? $part : [continue]} }]] != [llength $need]} continue
    if {![set_unused $parts $set_name]} continue
    lappend ranked [list [distance [dict get $parts [lindex $need 0]] $anchor] $set_name]
  }
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry gap set_name
    set parts [dict get $::sets $set_name]
    if {$accept ne "" && ![$accept $parts]} continue
    lappend ::taken $set_name
    puts [format "metal_eco: %s, %.1f um from %s" $set_name $gap [$anchor getName]]
    return $parts
  }
  fail "no unused spare set holds $need[expr {$accept eq "" ? "" : " and passes $accept"}]"
}
puts "metal_eco: [dict size $::sets] spare sets"

proc spare {parts part} { dict get $parts $part }

# CLOCK TAPS
# A spare flip-flop takes the leaf of a register nearby whose latest clock pin
# leaves tap_margin to the latest register clock pin of the design at slow,
# since the two new pins and their stub make the leaf later by up to 25 ps.
set tap_margin 0.030
set tap_reach 100.0
set max_fanout 8
proc register_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $arrival }
  }
  return $arrivals
}
set ::before [register_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $::before]]
puts [format "metal_eco: latest register clock pin %.3f ns at slow" $latest]

set ::roots [dict create]
proc clock_root {net} {
  set name [$net getName]
  if {![dict exists $::roots $name]} { dict set ::roots $name [trace_root $net] }
  dict get $::roots $name
}

proc trace_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc leaf_arrivals {net arrivals} {
  set found {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $arrivals $name]} { lappend found [dict get $arrivals $name] }
  }
  return $found
}

proc choose_tap {flop {extra 1}} {
  global tap_margin tap_reach max_fanout latest
  set best ""
  foreach inst $::core_flops {
    if {[distance $inst $flop] > $tap_reach} continue
    set net [[$inst findITerm CLK] getNet]
    set sinks [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    if {$sinks + $extra > $max_fanout} continue
    if {[scan_successor $inst] eq "NULL"} continue
    set arrivals [leaf_arrivals $net $::before]
    if {![llength $arrivals]} continue
    set worst [tcl::mathfunc::max {*}$arrivals]
    if {$worst > $latest - $tap_margin} continue
    set gap [distance $inst $flop]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net $inst $worst $sinks]
    }
  }
  if {$best eq ""} { return "" }
  return [lrange $best 1 end]
}

# SCAN
# The spare goes into the neighbour's chain right after it: the scan path
# that fed the neighbour's successor feeds the spare, whose Q then feeds the
# successor.
proc scan_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  return NULL
}

set ::core_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [clock_root $net] eq "core_clk"} { lappend ::core_flops $inst }
}
puts "metal_eco: [llength $::core_flops] core_clk registers on free leaves"

# SET CHOICE
# The rank set must have a core_clk leaf with room for both flip-flops within
# tap_reach, so its set is the nearest one that has.
proc has_tap {parts} {
  expr {[choose_tap [dict get $parts ff0] 2] ne ""}
}
set rank_set [nearest_set [inst_of [lindex $eigen_rank 1]] {ff0 ff1 mux0 mux1 inv0 nor buf} has_tap]
set repeat_set [nearest_set [dict get $rank_set buf] {buf}]
set read_set [nearest_set [inst_of [lindex $rdata_muxes 1]] {mux0 mux1 nand oai buf}]

# LINE RANK
# line_rank <= increment ? {r1, r0 & ~r1} : line_rank, with the hold mux's
# select on the net that holds lines_done[0].
set r0 [net_at [lindex $eigen_rank 0] Q]
set r1 [net_at [lindex $eigen_rank 1] Q]
set rank_q {}
foreach bit {0 1} ff {ff0 ff1} {
  set net [new_net [lindex $rank_nets $bit]]
  reconnect [[spare $rank_set $ff] findITerm Q] $net
  lappend rank_q $net
}
set r0_low [new_net "[[spare $rank_set inv0] getName]_y"]
reconnect [[spare $rank_set inv0] findITerm A] $r0
reconnect [[spare $rank_set inv0] findITerm Y] $r0_low
set mapped_0 [new_net "[[spare $rank_set nor] getName]_y"]
reconnect [[spare $rank_set nor] findITerm A] $r0_low
reconnect [[spare $rank_set nor] findITerm B] $r1
reconnect [[spare $rank_set nor] findITerm Y] $mapped_0

foreach bit {0 1} ff {ff0 ff1} mux {mux0 mux1} new_value [list $mapped_0 $r1] {
  set select [spare $rank_set $mux]
  set next [new_net "[$select getName]_x"]
  reconnect [$select findITerm S] $hold_count
  reconnect [$select findITerm A0] $new_value
  reconnect [$select findITerm A1] [lindex $rank_q $bit]
  reconnect [$select findITerm X] $next
  reconnect [[spare $rank_set $ff] findITerm D] $next
}

# RESET
# Every leaf of the core reset tree carries eight pins, the fanout limit, so
# the rank flip-flops take the nearest net of the same tree (buffers only,
# from the net that resets lines_done) that has room for both.
proc loads {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}

proc buffer_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found [[$inst findITerm X] getNet]
    }
  }
  return $found
}

proc net_gap {net inst} {
  set gap ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set here [distance [$iterm getInst] $inst]
    if {$gap eq "" || $here < $gap} { set gap $here }
  }
  return $gap
}

# The nearest net with room for count more loads in the buffer tree that
# start belongs to.
proc tree_net {start inst count} {
  set root $start
  while {[set driver [driver_of $root]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set best ""
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend pending {*}[buffer_loads $net]
    if {[loads $net] + $count > $::max_fanout} continue
    set gap [net_gap $net $inst]
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $net $gap] }
  }
  if {$best eq ""} { fail "no net of the tree of [$start getName] has room for $count more loads" }
  puts [format "metal_eco: %s for %s from %s (%d loads, %.1f um away), in the tree of %s from %s" \
    [$start getName] [$inst getName] [[lindex $best 0] getName] [loads [lindex $best 0]] [lindex $best 1] \
    [$start getName] [$root getName]]
  return [lindex $best 0]
}

set reset_net [tree_net [net_at $lines_done_0 RESET_B] [spare $rank_set ff0] 2]

set clock_report {}
foreach ff {ff0 ff1} {
  set flop [spare $rank_set $ff]
  reconnect [$flop findITerm RESET_B] $reset_net

  set tap [choose_tap $flop]
  if {$tap eq ""} { fail "no core_clk leaf within $tap_reach um of [$flop getName] has room and leaves $tap_margin ns" }
  lassign $tap leaf neighbour worst sinks
  set successor [scan_successor $neighbour]
  if {$successor eq "NULL"} { fail "no scan successor after [$neighbour getName]" }
  reconnect [$flop findITerm CLK] $leaf
  reconnect [$flop findITerm SCE] [tree_net [[$neighbour findITerm SCE] getNet] $flop 1]
  reconnect [$flop findITerm SCD] [$successor getNet]
  reconnect $successor [[$flop findITerm Q] getNet]
  lappend clock_report [list [$flop getName] [$leaf getName] $worst $sinks $neighbour \
    "[[$successor getInst] getName]/SCD"]
}

# STATUS BITS 30:29
# The load muxes of status_hold_q[30:29] exist in the base with A1 tied low,
# so line_rank replaces the tie. line_rank crosses from the sequencer to the
# register port (about 0.9 mm on final8), so each bit is driven by a spare
# sg13g2_buf_4 beside its flip-flop.
foreach bit {0 1} mux $status_muxes buffer [list [spare $repeat_set buf] [spare $rank_set buf]] {
  set far [new_net "[[lindex $rank_q $bit] getName]_far"]
  reconnect [$buffer findITerm A] [lindex $rank_q $bit]
  reconnect [$buffer findITerm X] $far
  reconnect [pin_of $mux A1] $far
}

# ID VERSION
# Bit 0: local_0 is held low while addr_q[1] is high (the spare mux's A1
# keeps its tie). Bit 1: while addr_q[1] is high, the data becomes
# (local_0 & low_page) | (take_q & status[1]).
# addr_q[1] has seven loads, so the two selects hang on a spare buffer.
set address_copy [new_net "[[spare $read_set buf] getName]_x"]
reconnect [[spare $read_set buf] findITerm A] $address_1
reconnect [[spare $read_set buf] findITerm X] $address_copy
set address_1 $address_copy

set bit0_mux [spare $read_set mux0]
set bit0_net [new_net "[$bit0_mux getName]_x"]
reconnect [$bit0_mux findITerm S] $address_1
reconnect [$bit0_mux findITerm A0] $local_0
reconnect [$bit0_mux findITerm X] $bit0_net
reconnect [pin_of $bit0_or A2] $bit0_net

set id_low [new_net "[[spare $read_set nand] getName]_y"]
reconnect [[spare $read_set nand] findITerm A] $low_page
reconnect [[spare $read_set nand] findITerm B] $local_0
reconnect [[spare $read_set nand] findITerm Y] $id_low
set id_data [new_net "[[spare $read_set oai] getName]_y"]
reconnect [[spare $read_set oai] findITerm A1] $id_low
reconnect [[spare $read_set oai] findITerm A2] $id_low
reconnect [[spare $read_set oai] findITerm B1] $status_1
reconnect [[spare $read_set oai] findITerm Y] $id_data
set bit1_mux [spare $read_set mux1]
set bit1_net [new_net "[$bit1_mux getName]_x"]
reconnect [$bit1_mux findITerm S] $address_1
reconnect [$bit1_mux findITerm A0] $data_1
reconnect [$bit1_mux findITerm A1] $id_data
reconnect [$bit1_mux findITerm X] $bit1_net
reconnect [pin_of [lindex $rdata_muxes 1] A0] $bit1_net

puts "metal_eco: pin changes"
foreach line $::pin_changes { puts "metal_eco:   $line" }

# CLOCK ESTIMATE
# The extraction does not see the new pins, so each tapped leaf is made later
# in proportion to its added load: two clock pins and 100 um of stub add
# 25 ps behind a sg13g2_buf_4 and 12 ps behind a sg13g2_buf_8 at slow.
set pin_cap [expr {[get_property [lindex [get_lib_pins */sg13g2_sdfrbpq_1/CLK] 0] capacitance] * 1000.0}]
set wire_cap 0.169
set reference_cap [expr {2 * $pin_cap + 100 * $wire_cap}]
set leaves [dict create]
foreach row $clock_report {
  lassign $row flop leaf worst sinks
  set stub [net_gap [$block findNet $leaf] [inst_of $flop]]
  dict lappend leaves $leaf [list $flop $worst $sinks $stub]
}
puts [format "metal_eco: tapped leaves at slow, CLK pin %.2f fF (latest register clock pin %.3f ns)" $pin_cap $latest]
puts [format "metal_eco:   %-30s %-12s %5s %6s %8s %8s" leaf driver sinks stub before estimate]
dict for {leaf entries} $leaves {
  set net [$block findNet $leaf]
  set driver [[[driver_of $net] getInst] getMaster]
  switch -glob -- [$driver getName] {
    sg13g2_buf_4 { set per_ff [expr {0.025 / $reference_cap}] }
    sg13g2_buf_8 { set per_ff [expr {0.012 / $reference_cap}] }
    default { fail "leaf $leaf is driven by [$driver getName]" }
  }
  set stub [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 3}]]
  set added [expr {[llength $entries] * $pin_cap + $stub * $wire_cap}]
  set worst [lindex $entries 0 1]
  set estimate [expr {$worst + $per_ff * $added}]
  puts [format "metal_eco:   %-30s %-12s %2d+%-2d %6.1f %8.3f %8.3f" $leaf [$driver getName] \
    [lindex $entries 0 2] [llength $entries] $stub $worst $estimate]
  if {$estimate > $latest - 0.005} { fail "$leaf would come within 5 ps of the latest clock pin" }
}
foreach row $clock_report {
  lassign $row flop leaf worst sinks neighbour successor
  puts "metal_eco:   scan: [$neighbour getName] -> $flop -> $successor"
}

# FANOUT
set crowded {}
foreach name [dict keys $::changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [loads $net] > $max_fanout} { lappend crowded "$name ([loads $net])" }
}
if {[llength $crowded]} { fail "changed nets over the fanout limit of $max_fanout: [join $crowded {, }]" }

# NETS TO ROUTE
# Every changed net loses its wire. A net left with fewer than two pins (the
# cut ties of status bits 30:29, say) is not routed again.
set route_list {}
set dropped 0
foreach name [lsort [dict keys $::changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} { fail "changed net $name is missing or special" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} { incr dropped; continue }
  lappend route_list $name
}
puts "metal_eco: [llength $route_list] nets to route, $dropped left with one pin"

set out [open $::env(ECO_CHANGED) w]
puts $out [join $route_list "\n"]
close $out
write_db $::env(ECO_EDIT_ODB)
