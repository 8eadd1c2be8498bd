set block [ord::get_db_block]

# SCAN CELLS
# scan_replace crashes on this kit once the power grid exists, so the flops
# are swapped here, before the grid. Every scan enable goes to scan_en now,
# and the chains are stitched by location after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net on port scan_en"
}
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  $enable connect $scan_enable
  incr scan_flops
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] was not replaced by a scan flop"
  }
}
puts "scan: $scan_flops scan flops on scan_en"

# scan_replace makes new instances, so exceptions read before it point at
# pins that are gone, and write_sdc then drops their -from and -to lists.
# The constraints are read again from the source.
sta::clear_sta
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc

# UNIT REGIONS
# Global placement keeps each region's units inside it and other cells out.
# The regions are INCLUSIVE, so detailed placement may still put repair and
# clock buffers of other units into them.
source $::env(FLOORPLAN_DIR)/plan.tcl
foreach key [lsort [array names ::plan region,*]] {
  set name [lindex [split $key ,] 1]
  lassign $::plan($key) box units
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [$block micronsToDbu $x0] [$block micronsToDbu $y0] \
    [$block micronsToDbu $x1] [$block micronsToDbu $y1]
  # The placer reads a region's members from its group.
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach unit $units {
      if {[regexp -- $unit $inst_name]} {
        $region addInst $inst
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "regions: no instance matches $units for region $name"
  }
  # A macro inside the box joins the region, so that the placer counts it as
  # the region's fixed area (the plan lists them).
  if {[info exists ::plan(region_macros,$name)]} {
    foreach unit $::plan(region_macros,$name) {
      set found 0
      foreach inst [$block getInsts] {
        if {![$inst isBlock] || ![regexp -- $unit [string map {\\ {}} [$inst getName]]]} continue
        $region addInst $inst
        $group addInst $inst
        incr found
      }
      if {$found != 1} { error "regions: $found macros match $unit for region $name" }
      puts "regions: $name holds the macro matching $unit"
    }
  }
  puts "regions: $name holds $members instances"
}
