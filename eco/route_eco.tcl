# REVISION 2: ROUTE ON THE EDITED DATABASE
# The changed nets (metal_eco.tcl took their wires off) are routed in the
# edited database itself, where the router sees every other net with its own
# wires and rules (the clock nets' double width and spacing among them), as
# sign-off reads them. The global router gives new guides to the nets that
# have no wire only; the detailed router keeps the other nets' wires and moves
# a neighbour only where a changed net needs the room. No cell is added: an
# antenna miss is mended by routing the net on the upper layers, never by a
# diode.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_EDIT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

proc fail {message} {
  error "route_eco: $message"
}

set in [open $::env(ECO_CHANGED)]
set changed [lsearch -all -inline -not [split [read $in] "\n"] {}]
close $in
if {![llength $changed]} { fail "no changed nets in $::env(ECO_CHANGED)" }

foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  if {[$net getWire] ne "NULL"} { fail "$name is to be routed but still has a wire" }
}

# GLOBAL ROUTE
# The database keeps the base route's guides, but a changed net's old guides
# do not reach its new pins, and the global router holds no routes in a new
# session (global_route -start_incremental rerouted nothing). A global route
# with the flow's layer adjustments routes only the nets that have no wire,
# here on the layers from bottom up; every other net keeps its wire and its
# guides. The global router's own antenna repair is not used: it needs diode
# cells, and with jumpers only it judged the changed nets' global routes clean
# and left its wires on them.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
proc global_from {bottom} {
  set_routing_layers -signal $bottom-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion -verbose
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_from $::env(MIN_ROUTING_LAYER)
foreach name $changed {
  if {![llength [[$block findNet $name] getGuides]]} { fail "$name has no guide after global routing" }
}

# A net that the edit left with one pin (a cut tie) keeps the base's guides,
# which the detailed router rejects (DRT-0222); it has nothing to route.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 && [llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts "route_eco: guides cleared on $cleared nets left with one pin"

# The detailed router reads a loaded wire under a non-default rule (the clock
# nets' double width and spacing) as thousands of spacing markers at its own
# pins, which it does not mend (on final13's base: 5,276 markers, 3,120 of
# them on Metal1, nearly all at clock nets). As in the ECO stage, each such net
# loses its wire and is routed again whole within the base's guides.
set ruled 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {![llength [$net getGuides]]} { fail "[$net getName] is under a non-default rule and has no guide" }
  incr ruled
}
puts "route_eco: $ruled nets under a non-default rule routed again whole"

# DETAILED ROUTE
set drc_report $::env(REPORTS_DIR)/5_5_rev_route_drc.rpt
proc route_once {report} {
  file delete -force $report
  detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  if {![file exists $report]} { fail "no router report $report" }
  set in [open $report]
  set markers 0
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} { incr markers }
  }
  close $in
  return $markers
}
set markers [route_once $drc_report]
puts "route_eco: $markers router markers after the first detailed route"

# ANTENNAS
# No diode may be added. A net that breaks an antenna rule loses its wire and
# is routed again with its guides on Metal4 and Metal5, so that only the
# short stubs at its pins lie on Metal2 and Metal3 and the long run joins
# the gates only once the upper metal is made.
set antenna_report $::env(REPORTS_DIR)/5_5_rev_antennas.log
proc antenna_nets {report} {
  file delete -force $report
  check_antennas -report_file $report
  if {![file exists $report]} { fail "no antenna report $report" }
  set in [open $report]
  set names {}
  while {[gets $in line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} { lappend names $name }
  }
  close $in
  return [lsort -unique $names]
}
set rounds 0
set offending [antenna_nets $antenna_report]
while {[llength $offending] && $rounds < 2} {
  incr rounds
  puts "route_eco: antenna round $rounds: [join $offending {, }] routed again from $::env(ECO_ANTENNA_LAYER)"
  foreach name $offending {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "antenna report names $name, which is not a net" }
    odb::dbWire_destroy [$net getWire]
  }
  global_from $::env(ECO_ANTENNA_LAYER)
  set markers [route_once $drc_report]
  set offending [antenna_nets $antenna_report]
}
set antenna_nets [llength $offending]

# RESULT
# The nets that changed against the base, the router's moves included, are
# named by the layer comparison at the end of make rev.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { fail "[llength $unrouted] nets of two or more pins have no wire, such as [lindex $unrouted 0]" }
if {$markers} { fail "$markers router markers, see $drc_report" }
if {$antenna_nets} { fail "$antenna_nets antenna nets after $rounds rounds from $::env(ECO_ANTENNA_LAYER), see $antenna_report" }
puts "route_eco: [llength $changed] changed nets routed, no markers, no antenna nets"
write_db $::env(ECO_OUTPUT_ODB)
