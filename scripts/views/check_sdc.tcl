foreach var {ODB_FILE SPEF_FILE LIB_FILES SDC_FILE SLACKS} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { error "check_sdc: $var is not set" }
}
set tolerance 0.002

suppress_message STA 1212
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF_FILE)] 1]
read_spef $::env(SPEF_FILE)
sta::set_path_divider /
read_sdc $::env(SDC_FILE)
sta::worst_slack_cmd max

set channel [open $::env(SLACKS)]
set expected [split [string trim [read $channel]] \n]
close $channel
if {![llength $expected]} { error "check_sdc: $::env(SLACKS) is empty" }

set worst 0.0
set misses {}
foreach line $expected {
  lassign [split $line \t] name setup hold
  set port [get_ports $name]
  foreach side {max min} want [list $setup $hold] {
    set have [get_property $port slack_$side]
    if {![string is double -strict $want] || ![string is double -strict $have]} {
      if {$want ne $have} { lappend misses "$name $side: $have, expected $want" }
      continue
    }
    # An unconstrained side reads as infinite in both files.
    if {abs($want) > 1e20 || abs($have) > 1e20} {
      if {$want != $have} { lappend misses "$name $side: $have, expected $want" }
      continue
    }
    set difference [expr {abs($have - $want)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > $tolerance} { lappend misses [format "%s %s: %.4f, expected %.4f" $name $side $have $want] }
  }
}
puts [format "check_sdc: %d ports, largest slack difference %.4f ns" [llength $expected] $worst]
if {[llength $misses]} {
  foreach miss [lrange $misses 0 19] { puts "  $miss" }
  puts "check_sdc: FAIL, [llength $misses] port slacks differ by more than $tolerance ns in $::env(SDC_FILE)"
  exit 1
}
puts "check_sdc: PASS $::env(SDC_FILE)"
