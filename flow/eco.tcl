# Timing and electrical ECO on the routed database, run by `make eco`
# through the flow's `run` target (5_route.odb in, 6_1_fill.odb out).
#
# The flow repairs timing last at global routing, on estimated wires. The
# first whole sign-off run on a routed database (runs/signoff1.rst) found
# the extracted wires far heavier: setup -1.20 ns at the slow corner, 174
# pins over the slew limit, 121 over the capacitance limit and the SRAM
# clock pins' slew over the fast corner's limit. This stage times the routed
# block on its own extraction, with the capacitance scaled as sign-off scales
# it for the slow (x 1.12) and fast (x 0.88) corners, repairs slew,
# capacitance, setup and hold on it, and routes the changed nets again.
# Unchanged cells stay where they are.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set work $::env(RESULTS_DIR)/eco
file mkdir $work

# EXTRACTION
# The technology LEF gives the cuts no resistance. The values are those that
# sign-off sets before it extracts; the LEF's own are put back afterwards.
proc extract_corners {tag} {
  global tech work
  set saved {}
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set l [$tech findLayer $layer]
    lappend saved $l [$l getResistance]
    $l setResistance $ohms
  }
  if {$tag eq "before"} { define_process_corner -ext_model_index 0 X }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/$tag.nominal.spef
  foreach {l ohms} $saved { $l setResistance $ohms }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $work/$tag.nominal.spef r]
    set out [open $work/$tag.$corner.spef w]
    set header 1
    while {[gets $in line] >= 0} {
      if {$header && [string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} { error "eco: unexpected SPEF unit line '$line'" }
        set line "*C_UNIT $scale PF"
        set header 0
      }
      puts $out $line
    }
    close $in
    close $out
    if {$header} { error "eco: no *C_UNIT line in $work/$tag.nominal.spef" }
    read_spef -corner $corner $work/$tag.$corner.spef
  }
}

proc report_state {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_corners before
report_state "routed database, extracted"

# Cells as they stand, to tell moved and resized ones afterwards.
array set before_master {}
array set before_place {}
foreach inst [$block getInsts] {
  set before_master([$inst getName]) [[$inst getMaster] getName]
  set before_place([$inst getName]) [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# SRAM CLOCK PINS
# Each SRAM clock pin hangs on an early net of the tree (flow/post_cts.tcl),
# and some of those nets reach the pin over a long wire. A buffer of the
# tree's kind beside the pin sharpens the edge; it delays the SRAM clock by
# about one buffer, which the hold repair below accounts for.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set added 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_* $master]} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  set dbox [[$driver getInst] getBBox]
  set pbox [$pin getBBox]
  set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
  set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
  set distance [expr {abs(([$dbox xMin] + [$dbox xMax]) / 2 - $px) + abs(([$dbox yMin] + [$dbox yMax]) / 2 - $py)}]
  set dbu [$block getDbUnitsPerMicron]
  if {$distance < 150 * $dbu} continue
  set name "eco_sram_clk_$added"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  $branch setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $pin connect $branch
  # Below the SRAM's bottom edge, where its pins are, under the pin.
  set ibox [$inst getBBox]
  $buffer setLocation $px [expr {[$ibox yMin] - 12 * $dbu}]
  $buffer setPlacementStatus PLACED
  puts "eco: [$inst getName]/A_CLK buffered ([format %.0f [expr {double($distance) / $dbu}]] um from its driver)"
  incr added
}
global_connect

# REPAIR
repair_design -verbose -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# LEGALIZE
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_master($name)]} continue
  if {$before_master($name) ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets of new, resized and moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {![info exists before_master($name)]}]
  if {!$changed} {
    set changed [expr {$before_master($name) ne [[$inst getMaster] getName] || $before_place($name) ne [$inst getLocation]}]
  }
  if {!$changed} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
# Wires into the SRAM pins and the ports, which lie off the routing grid, come
# back from the database with short diagonal pieces that the router refuses
# (DRT-1010) once it routes a loaded database again. Those nets are routed
# again too, on their stored guides.
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again, $added SRAM clock buffers"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Rerouted long nets can break an antenna rule again.
for {set round 0} {$round < 3} {incr round} {
  if {![repair_antennas]} break
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect

if {![design_is_routed]} { error "eco: the design has unrouted nets" }

sta::clear_sta
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set_propagated_clock [all_clocks]
extract_corners after
report_state "after the ECO, extracted"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
