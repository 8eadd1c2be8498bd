source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set started [clock seconds]

# PARASITICS AND CONSTRAINTS
# The SPEF is read before the SDC, as sign-off does, since the port budgets
# count from the clock arrivals on the extracted tree.
foreach {corner spef} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$spef.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

proc count_markers {report} {
  if {![file exists $report]} { error "eco: no router report $report" }
  set count 0
  set in [open $report r]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $in
  return $count
}

proc report_state {title {markers ""}} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts "eco: $title"
  if {$markers ne ""} { puts "eco:   markers $markers" }
  puts [format "eco:   setup slow wns %s tns %s" [sta::format_time [sta::worst_slack_scene $slow max] 3] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 3]]
  puts [format "eco:   hold fast wns %s tns %s" [sta::format_time [sta::worst_slack_scene $fast min] 3] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 3]]
  puts [format "eco:   max slew pins %d, max capacitance pins %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  report_check_types -max_slew -max_capacitance -violators
}

report_state "routed database, sign-off parasitics" [count_markers $::env(ECO_INPUT_REPORTS)/5_route_drc.rpt]

# CELLS AS THEY STAND
remove_fillers

proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
  }
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# REPAIR
# Nets that the repair changes are estimated from placement with the wire RC
# fitted to the sign-off extraction. Every other net keeps its SPEF.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
est::set_parasitics_src placement

# Removing a buffer makes the global router merge the two nets' routes,
# which a session that loaded detailed wires does not hold (GRT-0703).
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# DRIVERS OVER THEIR LIMIT
# repair_design judges a net it leaves alone on the placement estimate, while
# the net keeps its extracted wire. A routed detour can then stay over a limit
# that the repair does not see (final5: two bank capture registers driving
# 1.6 mm of read bus at 0.33 and 0.34 pF against 0.30 pF, and an SRAM data
# input at 0.61 ns against 0.60 ns). The driver of each pin still over its
# limit is given the next drive strength of its kind.
proc limit_violators {} {
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-[\d.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
# Sign-off also holds every flip-flop clock pin to 150 ps at the typical
# corner, a bar that no Liberty limit carries and that this session, which
# has the slow and fast corners only, does not see. At slow a clock pin reads
# about 1.47 times its typical slew (final7: 244 against 166 ps on the one pin
# over the bar), so the driver of a clock net whose worst flip-flop pin passes
# clock_pin_slew_slow at slow is made stronger too (at typical a gated leaf of
# final7 went from 166 to 132 ps as a sg13g2_buf_16).
set clock_pin_slew_slow 0.200
proc clock_slew_violators {limit} {
  set worst [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $worst $net] || $slew > [lindex [dict get $worst $net] 0]} {
      dict set worst $net [list $slew [get_full_name $pin]]
    }
  }
  set pins {}
  dict for {net entry} $worst {
    puts [format "eco: clock pin %s at %.3f ns at slow" [lindex $entry 1] [lindex $entry 0]]
    lappend pins [lindex $entry 1]
  }
  return $pins
}
set upsized 0
set ::eco_gate_buffered [dict create]
set clock_pins [clock_slew_violators $clock_pin_slew_slow]
foreach pin [lsort -unique [concat [limit_violators] $clock_pins]] {
  set cut [string last / $pin]
  set inst_name [string range $pin 0 [expr {$cut - 1}]]
  set term [string range $pin [expr {$cut + 1}] end]
  if {![dict exists $by_name $inst_name]} {
    error "eco: no instance for the violating pin $pin"
  }
  set iterm [[dict get $by_name $inst_name] findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on the violating pin $pin"
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq ""} {
    puts "eco: $pin over its limit has no cell driver"
    continue
  }
  # insert_buffer puts the module's path before the name and a number after
  # it.
  if {[string match *eco_gate_out_* [$driver getName]]} {
    puts "eco: $pin over its limit, driven by [$driver getName], which this stage inserted"
    continue
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
    puts "eco: $pin over its limit, driver $master has no drive strength"
    continue
  }
  set bigger ""
  foreach next {2 4 8 16} {
    if {$next > $drive && [[ord::get_db] findMaster "$stem$next"] ne "NULL"} {
      set bigger "$stem$next"
      break
    }
  }
  if {$bigger eq ""} {
    # A logic gate with no stronger size of its kind gets a buffer beside it,
    # which then drives the net (final19: an sg13g2_xnor2_1 in u_eigen drove
    # 390 um to its load at 3.38 ns against 2.51 ns). A buffer at its
    # strongest, a clock net, and the buffer that this stage inserted are left
    # as they stand.
    set driver_name [$driver getName]
    if {[string match sg13g2_buf_* $master] || [dict exists $::eco_gate_buffered $driver_name]
        || $pin in $clock_pins || [[$iterm getNet] getSigType] eq "CLOCK"} {
      puts "eco: $pin over its limit, no stronger $master"
      continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name eco_gate_out_[dict size $::eco_gate_buffered]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects [get_pins $pin]]] \
      -location [list $x $y] -buffer_name $name
    dict set ::eco_gate_buffered $driver_name $name
    puts [format "eco: %s over its limit, no stronger %s: %s (sg13g2_buf_8) at (%.1f, %.1f) drives the net" \
      $pin $master $name $x $y]
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster $bigger]
  puts "eco: $pin over its limit, driver [$driver getName] $master to $bigger"
  incr upsized
}
puts "eco: $upsized drivers made stronger, [dict size $::eco_gate_buffered] gate outputs buffered"

# LATE TRIMMED BRANCHES
# The tree step trims branches that its placement estimate finds early. On
# the extraction a trimmed branch can come out as the latest of all: in
# final7 the 32 registers of one eigen gate (gen_element[3].w2, behind
# clktrim_113) arrived 0.25 to 0.34 ns after the 99th percentile of the
# register clocks at slow, on 2 mm of wire below the gate. A trim buffer all
# of whose registers arrive more than trim_late after that percentile at
# slow is taken out again, which moves its branch earlier by one buffer.
set trim_late 0.05
set ::register_arrival [dict create]
set arrival_list {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  dict set ::register_arrival [[sta::sta_to_db_inst [$pin instance]] getName] $arrival
  lappend arrival_list $arrival
}
set arrival_list [lsort -real $arrival_list]
set p99 [lindex $arrival_list [expr {int(0.99 * [llength $arrival_list])}]]
proc branch_arrivals {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::register_arrival [$inst getName]]} {
      lappend found [dict get $::register_arrival [$inst getName]]
      continue
    }
    foreach term {X Y GCLK} {
      set output [$inst findITerm $term]
      if {$output ne "NULL" && $output ne "" && [$output getNet] ne "NULL"} {
        lappend found {*}[branch_arrivals [$output getNet]]
        break
      }
    }
  }
  return $found
}
set untrimmed 0
foreach trim [$block getInsts] {
  if {![string match clktrim_* [$trim getName]]} continue
  set in_net [[$trim findITerm A] getNet]
  set out_net [[$trim findITerm X] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} continue
  set below [branch_arrivals $out_net]
  if {![llength $below] || [tcl::mathfunc::min {*}$below] <= $p99 + $trim_late} continue
  puts [format "eco: %s taken out, its %d registers at %.3f to %.3f ns at slow (99th percentile %.3f ns)" \
    [$trim getName] [llength $below] [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below] $p99]
  set loads [lmap iterm [$out_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  [$trim findITerm A] disconnect
  [$trim findITerm X] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $out_net
  incr untrimmed
}
puts "eco: $untrimmed trim buffers taken out"

# MACRO OUTPUTS
# The SRAM views give their outputs a capacitance limit of 64 fF on the bus
# group (A_DOUT), which OpenSTA does not carry to the bits, so neither the
# flow's repair nor the lines above see it; sign-off does (final7: bank 3
# A_DOUT[41] at 64.9 fF on 190 um of wire to its capture register). A macro
# output whose net carries more than the limit less ECO_CAP_MARGIN gets a
# buffer beside the macro, outside its halo, which then drives the net.
set macro_out_limit 0.064e-12
set macro_cap_bar [expr {$macro_out_limit * (1.0 - $::env(ECO_CAP_MARGIN) / 100.0)}]
set slow_scene [sta::find_scene slow]
set dbu [$block getDbUnitsPerMicron]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set macro_buffers 0
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set load [$net capacitance $slow_scene max]
    if {$load <= $macro_cap_bar} continue
    set pin_box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    if {[$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] / double($dbu) + $halo + 1.0}]
    } else {
      set y [expr {[$box yMin] / double($dbu) - $halo - 5.0}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -location [list $x $y] \
      -buffer_name eco_macro_out_$macro_buffers
    puts [format "eco: %s drives %.1f fF, buffered at (%.1f, %.1f)" [get_full_name $pin] [expr {$load * 1e15}] $x $y]
    incr macro_buffers
  }
}
puts "eco: $macro_buffers macro outputs buffered"
report_state "after the repair, changed nets estimated"

# LEGALIZE
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# DIRTY NETS
# Every net on a cell that is new, removed, resized, moved or turned loses
# its wire. On a cell that only changed connections, the nets that left or
# joined a pin lose theirs.
set dirty [dict create]
set counts [dict create new 0 removed 0 resized 0 moved 0 reconnected 0]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set now [cell_state $inst]
  if {![dict exists $before $name]} {
    dict incr counts new
    dict for {pin net_name} [lindex $now 3] { dict set dirty $net_name 1 }
    continue
  }
  set was [dict get $before $name]
  if {$was eq $now} continue
  if {[lrange $was 0 2] eq [lrange $now 0 2]} {
    dict incr counts reconnected
    set pins_was [lindex $was 3]
    set pins_now [lindex $now 3]
    foreach pin [lsort -unique [concat [dict keys $pins_was] [dict keys $pins_now]]] {
      set net_was [expr {[dict exists $pins_was $pin] ? [dict get $pins_was $pin] : ""}]
      set net_now [expr {[dict exists $pins_now $pin] ? [dict get $pins_now $pin] : ""}]
      if {$net_was eq $net_now} continue
      foreach net_name [list $net_was $net_now] {
        if {$net_name ne ""} { dict set dirty $net_name 1 }
      }
    }
    continue
  }
  dict incr counts [expr {[lindex $was 0] ne [lindex $now 0] ? "resized" : "moved"}]
  dict for {pin net_name} [lindex $was 3] { dict set dirty $net_name 1 }
  dict for {pin net_name} [lindex $now 3] { dict set dirty $net_name 1 }
}
dict for {name was} $before {
  if {[dict exists $present $name]} continue
  dict incr counts removed
  dict for {pin net_name} [lindex $was 3] { dict set dirty $net_name 1 }
}
# Nets under a non-default rule (the clock tree's trunk and branch nets) are
# routed again whole: kept, a third of them came out of the router cut short
# (the ECO of final5 left 226 clock nets open, though the flow's database had
# them whole).
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial]} continue
  dict set dirty [$net getName] 1
  incr ruled
}
puts "eco: $ruled nets under a non-default rule routed again whole"
set rerouted 0
foreach net_name [dict keys $dirty] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: cells [join [lmap {kind count} $counts {list $kind $count}] {, }]"
puts "eco: $rerouted nets to route again"

global_route -end_incremental -allow_congestion

# ROUTE
# Nets that kept their wires are not ripped up in the router's first passes,
# so only the dirty nets are routed unless a marker lies on another net.
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Rerouted long nets can break an antenna rule again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} { error "eco: the design has unrouted nets" }
set markers [count_markers $drc_report]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# EXTRACTION
# As sign-off extracts: the kit's rules with its cut resistances, the
# capacitance scaled by 1.12 at slow and 0.88 at fast. The database is
# written first, because extraction encodes every net's wire afresh and
# drops the router's patches and most non-default-rule marks.
set tech [ord::get_db_tech]
set saved {}
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set cut [$tech findLayer $layer]
  lappend saved $cut [$cut getResistance]
  $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $nominal
foreach {cut ohms} $saved { $cut setResistance $ohms }
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $nominal r]
  set spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  set out [open $spef w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && [string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} { error "eco: unexpected SPEF unit line '$line'" }
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$scaled} { error "eco: no *C_UNIT line in $nominal" }
  read_spef -corner $corner $spef
}
report_parasitic_annotation

report_state "after the ECO, own extraction" $markers
puts "eco: $rerouted nets routed again, [expr {([clock seconds] - $started) / 60}] min"
