foreach var {ODB_FILE SPEF_FILE LIB_FILES SDC_FILE LIBRARY_NAME OUT_LIB} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { error "timing_model: $var is not set" }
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

# CONSTRAINTS
# The top's clock tree drives the clock pins, so the assumed buffer is kept off
# them, or the model would count its delay into every arc.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
  set sources {}
  foreach clock [all_clocks] { lappend sources {*}[lmap pin [get_property $clock sources] { get_full_name $pin }] }
  set ports [lindex $args end]
  set kept [lmap port $ports { expr {[get_full_name $port] in $sources ? [continue] : $port} }]
  if {[llength $kept]} { uplevel 1 [linsert [lreplace $args end end $kept] 0 ::views_set_driving_cell] }
}
# The scan enable and the test mode stay free, so that the scan and test
# ports get their arcs beside the functional ones.
rename ::set_case_analysis ::views_set_case_analysis
proc ::set_case_analysis {value ports} {
  set kept [lmap port $ports { expr {[get_full_name $port] in {scan_en test_mode} ? [continue] : $port} }]
  if {[llength $kept]} { ::views_set_case_analysis $value $kept }
}
source $::env(SDC_FILE)

# MODEL
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name chickadee $::env(OUT_LIB)
if {![file exists $::env(OUT_LIB)]} { error "timing_model: $::env(OUT_LIB) was not written" }
puts "timing_model: wrote $::env(OUT_LIB)"
