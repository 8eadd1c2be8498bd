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

# GRT-0183
# The router can stop with GRT-0183 (heap underflow) on a clock net under the
# double-width rule, in a full route or in the incremental route after a
# repair (final16: clknet_0_u_eigen/gen_element[11].v2_clk, a gate's first
# net, in the incremental route after the repair that follows the antenna
# repair). The failed route leaves no global routes, so the named net loses
# the rule and the block is routed again in full, with -allow_congestion
# (trial grt2 of final10: with the diodes in place a full route ended with 4
# overflows), up to three times.
proc route_without_rule {text report} {
  if {![regexp {GRT-0183\] Net (\S+): heap underflow} $text -> name]} {
    return 0
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
    error "global route: GRT-0183 on $name, which has no non-default rule to drop"
  }
  $net setNonDefaultRule NULL
  puts "global route: $name routed at the default rule after GRT-0183"
  global_route -allow_congestion -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)
  return 1
}
proc route_end_incremental {report} {
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    if {$attempt == 0} {
      set failed [catch {global_route -end_incremental -congestion_report_file $report} message]
    } else {
      set failed [catch {route_without_rule $text $report} message]
    }
    set text [utl::teeStringEnd]
    if {!$failed} return
    if {$attempt >= 3 || ![regexp {GRT-0183\] Net (\S+): heap underflow} $text]} {
      error "global route: $message"
    }
  }
}

# ANTENNA REPAIR
# The stock repair is skipped (SKIP_ANTENNA_REPAIR) and run here instead,
# because its reroute after the diodes can stop with GRT-0183 (heap
# underflow) on a clock net under the double-width rule (final10:
# clkfanout_18_0_net), and the failed reroute leaves no global routes. Such
# a net loses the rule and the block is routed again (route_without_rule
# above), and the repair runs again.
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
route_end_incremental $::env(REPORTS_DIR)/congestion_pre_antenna_repair_design.rpt

for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt >= 3 || ![route_without_rule $text $::env(REPORTS_DIR)/congestion_antenna_retry.rpt]} {
    error "antenna repair: $message"
  }
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
post_grt_state "after the antenna repair"

global_route -start_incremental
repair_design -verbose -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin 10 -cap_margin 10
detailed_placement
route_end_incremental $::env(REPORTS_DIR)/congestion_post_grt_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
route_end_incremental $::env(REPORTS_DIR)/congestion_post_grt_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
post_grt_state "after the second repair"
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
write_guides $::env(RESULTS_DIR)/route.guide
