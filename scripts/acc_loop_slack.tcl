set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2

proc fail {message} {
  puts "acc_loop_slack: FAIL: $message"
  exit 1
}

# CORNERS
define_corners slow fast
foreach corner {slow fast} suffix {slow_1p08V_125C fast_1p32V_m40C} sram {slow_1p08V_125C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty -corner $corner $platform/lib/${macro}_$sram.lib
  }
}

# DESIGN AND CONSTRAINTS
set odb [setting ODB_FILE ""]
if {$odb eq "" || ![file exists $odb]} {
  fail "no database (ODB_FILE='$odb')"
}
read_db $odb
set ::clock_tree_built [setting CLOCK_TREE_BUILT 0]
read_sdc [setting SDC_FILE $root/constraints/func.sdc]

# PARASITICS
# Extracted SPEF when given, else estimates from the placement.
set spef_slow [setting SPEF_SLOW ""]
set spef_fast [setting SPEF_FAST ""]
if {$spef_slow ne "" && $spef_fast ne ""} {
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
} else {
  source $root/flow/parasitics.tcl
  estimate_parasitics -placement
}

# ACCUMULATE LOOP ENDPOINTS
# Yosys names a register after the port it drives, so the accumulators can
# appear as the lane outputs res_re and res_im. Both names are searched, and
# each lane must hold exactly two 42-bit accumulators.
set patterns [setting ACC_REGISTERS {*u_lane/acc_re_q* *u_lane/acc_im_q* *u_lane/res_re[* *u_lane/res_im[*}]
set endpoints {}
set lanes {}
foreach pattern $patterns {
  foreach cell [get_cells -quiet $pattern] {
    if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
    set pin [get_pins -quiet [get_full_name $cell]/D]
    if {![llength $pin]} {
      fail "[get_full_name $cell] has no D pin"
    }
    lappend endpoints $pin
    dict set lanes [regsub {/[^/]*$} [get_full_name $cell] {}] 1
  }
}
if {![llength $endpoints]} {
  fail "no accumulator register matches $patterns"
}
set expected [expr {84 * [dict size $lanes]}]
if {[llength $endpoints] != $expected} {
  fail "[llength $endpoints] accumulator bits in [dict size $lanes] lanes, expected $expected"
}

# SLACK
set report [setting ACC_REPORT [file rootname $odb].acc_loop.rpt]
file delete $report
set results {}
foreach {check corner} {max slow min slow min fast} {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -to $endpoints -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    fail "no $kind path ends at the accumulators at the $corner corner"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  set slack [get_property $worst slack]
  sta::redirect_file_append_begin $report
  puts "==== $kind at $corner: worst slack $slack ns"
  report_checks -to [get_property $worst endpoint] -path_delay $check -corner $corner -format full_clock_expanded -digits 3
  sta::redirect_file_end
  lappend results $kind $corner $slack
}
if {![file exists $report] || [file size $report] == 0} {
  fail "no report written to $report"
}

set failed 0
puts "acc_loop_slack: [llength $endpoints] accumulator endpoints, paths in $report"
foreach {kind corner slack} $results {
  puts [format "acc_loop_slack: %-5s %-4s %8.3f ns" $kind $corner $slack]
  if {$slack < 0} { set failed 1 }
}
if {$failed} {
  fail "negative slack on the accumulate loop"
}
