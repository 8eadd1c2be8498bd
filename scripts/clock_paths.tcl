# Clock arrivals where they decide timing (`make clock-paths`): the SRAM clock
# lead with the worst setup and hold slack over each SRAM's input pins, and
# the launch and capture clock arrivals of the worst core_clk paths. One
# corner a session (CORNER, default slow), on the database ODB_FILE and the
# extraction SPEF (the flow's estimate when SPEF is empty). At the slow corner
# the worst paths are the setup paths, at the fast corner the hold paths.
#
# It fails on a missing file, on an SRAM input pin that reads no slack, when
# fewer than PATH_COUNT (default 10) paths are found, and on any SRAM input
# pin whose setup or hold slack is negative.

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
proc fail {message} {
  puts "clock_paths: FAIL: $message"
  exit 1
}
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set corner [setting CORNER slow]
array set suffix {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![info exists suffix($corner)]} { fail "unknown corner '$corner'" }
lassign $suffix($corner) cells sram
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty -corner $corner $platform/lib/${macro}_$sram.lib
}
set odb [setting ODB_FILE ""]
if {$odb eq "" || ![file exists $odb]} { fail "no database (ODB_FILE='$odb')" }
read_db $odb
set ::clock_tree_built 1
read_sdc [setting SDC_FILE $root/constraints/func.sdc]
set spef [setting SPEF ""]
if {$spef ne ""} {
  if {![file exists $spef]} { fail "no SPEF '$spef'" }
  read_spef $spef
  set source "extraction [file tail $spef]"
} else {
  source $root/flow/parasitics.tcl
  estimate_parasitics -placement
  set source "placement estimate"
}
puts "clock_paths: $corner corner, [file tail $odb], $source"

proc arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found core_clk $::corner]} { return "" }
  return [sta::time_sta_ui [dict get $found core_clk $::corner]]
}
proc clock_pin {pin} {
  set inst [$pin instance]
  foreach name {CLK A_CLK} {
    set clock [$inst find_pin $name]
    if {$clock ne "NULL" && $clock ne ""} { return $clock }
  }
  return ""
}

# SRAM CLOCK LEAD
set mean [mean_clock_arrival core_clk]
puts [format "clock_paths: core_clk register mean arrival %.3f ns" $mean]
set failures 0
set macros 0
foreach inst [get_cells -hierarchical *] {
  if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
  incr macros
  set name [get_full_name $inst]
  set clock [get_pins $name/A_CLK]
  set at [arrival $clock]
  if {$at eq ""} { fail "$name/A_CLK has no core_clk arrival" }
  set worst_setup 1e9
  set worst_hold 1e9
  set setup_pin ""
  set hold_pin ""
  set count 0
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input"} continue
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name in {A_CLK A_DLY}} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      fail "$name/$pin_name reads no slack ('$setup', '$hold')"
    }
    # Constant pins (tied, or held by case analysis) carry no check.
    if {abs($setup) > 1e20 || abs($hold) > 1e20} continue
    incr count
    if {$setup < $worst_setup} { set worst_setup $setup; set setup_pin $pin_name }
    if {$hold < $worst_hold} { set worst_hold $hold; set hold_pin $pin_name }
  }
  if {!$count} { fail "$name: no timed input pin" }
  puts [format "clock_paths: sram %s clock %.3f ns, lead %.3f ns, %d timed input pins, worst setup %+.3f ns (%s), worst hold %+.3f ns (%s)" \
    $name $at [expr {$mean - $at}] $count $worst_setup $setup_pin $worst_hold $hold_pin]
  if {$worst_setup < 0 || $worst_hold < 0} { incr failures }
}
if {!$macros} { fail "no SRAM found" }

# WORST PATHS
set count [setting PATH_COUNT 10]
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set ends {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  # Paths from or to a port have no register clock at that end, and reading
  # the clock property there prints an error, so they are skipped first.
  if {[[get_property $end startpoint] is_top_level_port] || [[get_property $end endpoint] is_top_level_port]} continue
  if {[get_name [get_property $end startpoint_clock]] ne "core_clk"} continue
  if {[get_name [get_property $end endpoint_clock]] ne "core_clk"} continue
  set start [clock_pin [get_property $end startpoint]]
  set stop [clock_pin [get_property $end endpoint]]
  if {$start eq "" || $stop eq ""} continue
  lappend ends [list [get_property $end slack] $start $stop [get_property $end startpoint] [get_property $end endpoint]]
}
set ends [lsort -real -index 0 $ends]
if {[llength $ends] < $count} { fail "only [llength $ends] register-to-register core_clk paths found" }
puts "clock_paths: the $count worst [expr {$delay eq "max" ? "setup" : "hold"}] paths between core_clk registers"
foreach end [lrange $ends 0 [expr {$count - 1}]] {
  lassign $end slack start stop from to
  set launch [arrival $start]
  set capture [arrival $stop]
  puts [format "clock_paths: slack %+.3f ns, launch %.3f, capture %.3f (capture - launch %+.3f) ns, %s -> %s" \
    $slack $launch $capture [expr {$capture - $launch}] [get_full_name $from] [get_full_name $to]]
}
if {$failures} { fail "$failures SRAMs with a negative input slack" }
puts "clock_paths: PASS"
