source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# SCAN PORT BUFFERS
# The flow buffers its ports before global placement, when the scan ports
# were still unconnected or tied, so the stitched chains meet them directly.
# Each scan port gets a buffer of its own at its pin, which detailed
# placement legalizes.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in*} $name] && ![string match {scan_out*} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan ports: $name is not connected"
  }
  set others [$net getITerms]
  if {[llength $others] == 1 && [string match sg13g2_buf_* [[[[lindex $others 0] getInst] getMaster] getName]]} continue
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master "${label}_buffer"]
  set inner [odb::dbNet_create $block "${label}_buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "scan ports: buffered"
source $::env(FLOW_SCRIPTS)/keepouts.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/region_density.tcl

# Port buffers, the stitching and the spares need their supplies.
global_connect

# REGIONS OFF
# Detailed placement with the region members had not finished after nine
# minutes on 27,000 cells, against 2 s without them. The regions have done
# their work here, so they are dissolved before legalization. The floorplan
# check finds each unit by name.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  foreach inst [$region getRegionInsts] { $region removeInst $inst }
  odb::dbRegion_destroy $region
}
