foreach var {ODB_FILE OUT_LEF} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { error "abstract: $var is not set" }
}
read_db $::env(ODB_FILE)
# Every layer up to TopMetal1 is taken whole, which leaves TopMetal2 to the top.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
