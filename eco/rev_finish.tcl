source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# EXTRACTION
# As sign-off extracts: the kit's rules with its cut resistances, the
# capacitance scaled by 1.12 at slow and 0.88 at fast.
set tech [ord::get_db_tech]
set saved {}
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set cut [$tech findLayer $layer]
  lappend saved $cut [$cut getResistance]
  $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/5_5_rev.spef
write_spef $nominal
foreach {cut ohms} $saved { $cut setResistance $ohms }
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $nominal r]
  set out [open $::env(RESULTS_DIR)/5_5_rev_$corner.spef w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && [string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} { error "rev_finish: unexpected SPEF unit line '$line'" }
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$scaled} { error "rev_finish: no *C_UNIT line in $nominal" }
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_rev_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# TIMING
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "rev_finish: setup slow wns %s tns %s" [sta::format_time [sta::worst_slack_scene $slow max] 3] \
  [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 3]]
puts [format "rev_finish: hold fast wns %s tns %s" [sta::format_time [sta::worst_slack_scene $fast min] 3] \
  [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 3]]
puts [format "rev_finish: max slew pins %d, max capacitance pins %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SPARE REGISTERS
set latest 0.0
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $arrival
  if {$arrival > $latest} { set latest $arrival }
}
puts [format "rev_finish: latest register clock pin %.3f ns at slow" $latest]
foreach inst [$block getInsts] {
  if {![string match spare_*_ff? [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {[string match *_tie_* [$clock getName]]} continue
  set leaf {}
  foreach iterm [$clock getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $arrivals $name]} { lappend leaf [dict get $arrivals $name] }
  }
  puts [format "rev_finish: %s (Q %s) on %s, leaf %.3f to %.3f ns" [$inst getName] \
    [[[$inst findITerm Q] getNet] getName] [$clock getName] [tcl::mathfunc::min {*}$leaf] [tcl::mathfunc::max {*}$leaf]]
}
set spare_pins [get_pins -of_objects [get_cells spare_*] -filter "direction == input"]
report_checks -path_delay max -corner slow -through $spare_pins -format end -group_path_count 10
report_checks -path_delay min -corner fast -through $spare_pins -format end -group_path_count 10

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
