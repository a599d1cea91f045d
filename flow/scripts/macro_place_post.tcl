# Multiplier region and macro check

source $::env(FLOW_SCRIPTS)/flow_checks.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the multiplier's instance path in the synthesized netlist by its
# module name, which the slang frontend extends with the path.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v r]
set text [read $netlist]
close $netlist
set found [regexp -all -inline -line {^\s*\\?rcu_multiplier\S*\s+(\S+)\s*\(} $text]
if {[llength $found] != 2} {
  error "region: expected one rcu_multiplier instance in the netlist, found [expr {[llength $found] / 2}]"
}
set multiplier_path [string trimleft [lindex $found 1] \\]

# collect its cells and their area
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[string match "${multiplier_path}/*" [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {![llength $members]} {
  error "region: no cell lies under $multiplier_path"
}

# Size the region for 55% density, twice as wide as tall, at the centre of
# the core, and no wider than the gap between the two SRAM banks. The global
# placer counts every hard blockage of the block as fixed area inside each
# region, so the region is enlarged by their area.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set sram [$db findMaster fakeram_256x128]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set gap [expr {$core_right - $core_left - 5 * $sram_width - 5 * 5.0 - 2 * 2.0}]
set blockage_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blockage_area [expr {$blockage_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set region_area [expr {$member_area / 0.55 + $blockage_area}]
set width [expr {min(sqrt(2 * $region_area), $gap)}]
set height [expr {min($region_area / $width, $core_top - $core_bottom)}]
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]

# snap the fence to the site and row grid, as the legaliser needs
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set left [expr {$core_left + round(($centre_x - $width / 2 - $core_left) / $site_width) * $site_width}]
set right [expr {$core_left + round(($centre_x + $width / 2 - $core_left) / $site_width) * $site_width}]
set bottom [expr {$core_bottom + round(($centre_y - $height / 2 - $core_bottom) / $row_height) * $row_height}]
set top [expr {$core_bottom + round(($centre_y + $height / 2 - $core_bottom) / $row_height) * $row_height}]
set region [odb::dbRegion_create $block multiplier]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
set group [odb::dbGroup_create $region multiplier]
foreach inst $members {
  $group addInst $inst
}
puts [format "region: %d cells of %s (%.0f um2) in %.1f x %.1f um at the centre" \
  [llength $members] $multiplier_path $member_area $width $height]

# fail on an illegal macro
flow_check_macros
