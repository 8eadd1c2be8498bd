# REPAIR AFTER THE ANTENNA REPAIR (POST_GLOBAL_ROUTE_TCL)
# The stock global-route step repairs slew, capacitance, setup and hold on
# global-route parasitics, then repairs antennas and ends. On the first run
# with the fitted wire parasitics (runs/wire_rc.rst) its repair ended at
# -0.337 ns setup, but the database it wrote timed at -1.919 ns: the nets
# that the antenna repair had given diodes and new routes carried up to
# 0.39 pF behind fan-out buffers of drive 1, with slews up to 3.5 ns. The
# parasitics are estimated again here, and slew, capacitance, setup and hold
# repaired once more, each followed by legalization and an incremental route
# of the nets that changed. Antennas left on new nets are the detailed
# route's to repair.

proc post_grt_state {title} {
  puts "post_global_route: $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -violators -max_count 20
}

# CLOCK CELLS HELD
# The incremental routes after each repair reroute every net whose pins the
# legalization moved. A clock net under the double-width rule rerouted there
# can stop the router with GRT-0183 (heap underflow): final16 stopped so on
# clknet_0_u_eigen/gen_element[11].v2_clk, a gate's first net, in the route
# after the second slew repair, and a full route of the block after dropping
# that net's rule then stopped with GRT-0172. The tree's buffers and gates
# are therefore locked while the repairs and their legalization run here, so
# that no net under the rule gets a moved pin; the repairs do not change
# clock nets. They are placed again at the end of this step.
set held_clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend held_clock_cells $inst
      break
    }
  }
}
foreach inst $held_clock_cells {
  $inst setPlacementStatus LOCKED
}
puts "clock cells held: [llength $held_clock_cells] tree cells locked through the repairs"

# ANTENNA REPAIR
# The stock repair is skipped (SKIP_ANTENNA_REPAIR) and run here instead,
# because its reroute after the diodes can stop with GRT-0183 (heap
# underflow) on a clock net under the double-width rule (final10:
# clkfanout_18_0_net), and the failed reroute leaves no global routes. Such
# a net loses the rule, the block is routed again and the repair runs again.
# With the diodes in place a full route ended with 4 overflows (trial
# grt2), so it is run with -allow_congestion; that route was not carried
# on to detailed routing.
#
# The stock step's last parasitics estimate leaves the estimator watching the
# database, so that the diodes and moves of the antenna repair mark nets as
# changed, and the next repair then stops with EST-0104 (inconsistent
# parasitics state; final12's first global route). A repair stops that
# watching when it ends, as in the stock step, where the antenna repair
# follows the timing repair. So slew and capacitance are repaired once here
# first, and the estimate after the antenna repair starts afresh.
global_route -start_incremental
repair_design -verbose -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_antenna_repair_design.rpt

for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt >= 3 || ![regexp {GRT-0183\] Net (\S+): heap underflow} $text -> name]} {
    error "antenna repair: $message"
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
    error "antenna repair: GRT-0183 on $name, which has no non-default rule to drop"
  }
  $net setNonDefaultRule NULL
  puts "antenna repair: $name routed at the default rule after GRT-0183"
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna_retry.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
post_grt_state "after the antenna repair"

global_route -start_incremental
repair_design -verbose -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
post_grt_state "after the second repair"
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
foreach inst $held_clock_cells {
  $inst setPlacementStatus PLACED
}
write_guides $::env(RESULTS_DIR)/route.guide
