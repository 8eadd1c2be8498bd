foreach var {ODB_FILE SPEF_FILE LIB_FILES MODE_SDC CORNER OUT_SDC} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { error "resolve_sdc: $var is not set" }
}

# DESIGN
suppress_message STA 1212
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
# The clock tree builder escapes the slashes of the names it makes under a
# kept module, and the sign-off extraction writes them plain.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF_FILE)] 1]
read_spef $::env(SPEF_FILE)
sta::set_path_divider /

# RECORDING
namespace eval ::views {
  variable calls {}
  variable supported {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
    set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_false_path}
  variable refused {set_multicycle_path set_min_delay set_clock_groups set_disable_timing
    set_clock_latency set_input_transition set_max_transition set_max_capacitance set_max_fanout
    set_sense set_clock_sense set_data_check set_propagated_clock set_ideal_network set_annotated_delay}
}

foreach command $::views::supported {
  rename ::$command ::views::real_$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    if {[dict get $frame type] eq "source"} {
      lappend ::views::calls [list %1$s [dict get $frame file] [dict get $frame line] $args]
    }
    uplevel 1 [linsert $args 0 ::views::real_%1$s]
  } $command]
}
# A command that the writer does not render would be lost from the output.
foreach command $::views::refused {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::views::real_$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    if {[dict get $frame type] eq "source"} { error "resolve_sdc: %1$s is not written out; extend the writer" }
    uplevel 1 [linsert $args 0 ::views::real_%1$s]
  } $command]
}

set ::clock_tree_built 1
source $::env(MODE_SDC)
sta::worst_slack_cmd max

# RENDERING
proc ::views::is_object {word} { regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $word }

proc ::views::bus_width {base} {
  variable widths
  if {![info exists widths($base)]} { set widths($base) [llength [get_ports -quiet "$base\[*\]"]] }
  return $widths($base)
}

proc ::views::port_names {ports} {
  set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
  set out {}
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} { dict lappend buses $base $name } else { lappend out $name }
  }
  dict for {base bits} $buses {
    if {[llength $bits] == [bus_width $base]} { lappend out "$base\[*\]" } else { lappend out {*}$bits }
  }
  return $out
}

proc ::views::wrap_list {command names} {
  set line "\[$command {[join $names { }]}\]"
  if {[string length $line] <= 90} { return $line }
  set lines {}
  set current ""
  foreach name $names {
    if {$current ne "" && [string length "$current $name"] > 84} {
      lappend lines $current
      set current $name
    } else {
      set current [string trim "$current $name"]
    }
  }
  lappend lines $current
  return "\[$command {\\\n    [join $lines " \\\n    "]}\]"
}

proc ::views::render {word} {
  if {![llength $word] || ![is_object [lindex $word 0]]} {
    return [expr {[string is double -strict $word] || [regexp {^[-\w.]+$} $word] ? $word : "{$word}"}]
  }
  set type [sta::object_type [lindex $word 0]]
  switch $type {
    Port { return [wrap_list get_ports [port_names $word]] }
    Pin { return [wrap_list get_pins [lsort -dictionary [lmap pin $word { get_full_name $pin }]]] }
    Clock { return [wrap_list get_clocks [lmap clock $word { get_name $clock }]] }
    Instance { return [wrap_list get_cells [lmap inst $word { get_full_name $inst }]] }
    Net { return [wrap_list get_nets [lmap net $word { get_full_name $net }]] }
    LibertyCell { return [wrap_list get_lib_cells [lmap cell $word { get_name $cell }]] }
    default { error "resolve_sdc: cannot write a $type object" }
  }
}

# Clock arrival at a register pin, rise edge, early (min) or late (max).
proc ::views::arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value]} { error "resolve_sdc: no $side arrival at [get_full_name $pin]" }
  return $value
}

# A delay counts from the reference pin's arrival on its own side, late for
# -max and early for -min, on inputs and outputs alike (check_sdc.tcl confirms
# it port by port).
proc ::views::resolve {command words} {
  variable latencies
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { return $words }
  set pin [lindex $words $at+1]
  set words [lreplace $words $at $at+1]
  set side [expr {"-min" in $words ? "min" : "max"}]
  set latency [arrival $pin $side]
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  dict set latencies $clock $side $latency
  dict set latencies $clock pin [get_full_name $pin]
  set index [lsearch -regexp $words {^-?[0-9.]+(e-?[0-9]+)?$}]
  set delay [lindex $words $index]
  set value [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
  return [lreplace $words $index $index [format %.3f $value]]
}

# WRITING
# The comments between two recorded commands, less those on the lines that
# measure the clock, which the resolved file no longer has.
proc ::views::comments {file from to} {
  variable texts
  if {![info exists texts($file)]} {
    set channel [open $file]
    set texts($file) [split [read $channel] \n]
    close $channel
  }
  set out {}
  set block {}
  foreach line [lrange $texts($file) $from [expr {$to - 1}]] {
    if {[regexp {^\s*#} $line]} {
      lappend block [string trim $line]
    } else {
      if {![regexp {sdc\.tcl|mean_arrival|mean_clock_arrival} $line]} { lappend out {*}$block }
      set block {}
    }
  }
  return $out
}

set body {}
set last {}
foreach call $::views::calls {
  lassign $call command file line words
  if {![dict exists $last $file]} { dict set last $file 0 }
  set notes [::views::comments $file [dict get $last $file] $line]
  dict set last $file $line
  if {[llength $notes]} { lappend body "" {*}$notes }
  if {$command in {set_input_delay set_output_delay}} { set words [::views::resolve $command $words] }
  lappend body [join [concat $command [lmap word $words { ::views::render $word }]] " "]
  if {$command eq "create_clock"} {
    lappend body "set_propagated_clock \[get_clocks [lindex $words [lsearch -exact $words -name]+1]\]"
  }
}

set mode [file rootname [file tail $::env(MODE_SDC)]]
set header [list \
  "# Generated by scripts/views/resolve_sdc.tcl from constraints/$mode.sdc for $::env(CORNER), do not edit" \
  "# Source: [file tail $::env(ODB_FILE)] and [file tail $::env(SPEF_FILE)]." \
  "# The port budgets of constraints/ports.sdc count from the mean clock arrival at the" \
  "# block's registers. Here they are resolved to delays against the clock at its port," \
  "# with the latency of the register nearest the mean at this corner:"]
dict for {clock values} $::views::latencies {
  lappend header [format "#   %-9s early %.3f ns, late %.3f ns (%s)" $clock \
    [dict get $values min] [dict get $values max] [dict get $values pin]]
}

set channel [open $::env(OUT_SDC) w]
puts $channel [join $header \n]
puts $channel [join $body \n]
close $channel

# PORT SLACKS
# Kept beside the SDC, so that the resolved file can be read back and compared.
if {[info exists ::env(OUT_SLACKS)] && $::env(OUT_SLACKS) ne ""} {
  set channel [open $::env(OUT_SLACKS) w]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $channel [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
  }
  close $channel
}
puts "resolve_sdc: wrote $::env(OUT_SDC)"

# CLOCK ARRIVALS
# The registers' mean and the SRAM clock pins, for the hand-off notes.
if {[info exists ::env(OUT_CLOCKS)] && $::env(OUT_CLOCKS) ne ""} {
  set channel [open $::env(OUT_CLOCKS) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $channel [join [list mean $name [format %.4f [mean_clock_arrival $name]]] \t]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/A_CLK]
    puts $channel [join [list sram [$inst getName] [format %.4f [views::arrival $pin min]] \
      [format %.4f [views::arrival $pin max]]] \t]
  }
  close $channel
}
