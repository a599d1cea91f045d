# Outline and pins

# Keep the core area that the flow sized from the synthesized area at the
# starting utilisation, but make the die itself twice as wide as tall, with
# the core margin inside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set margin $::env(CORE_MARGIN)
set height [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $core_area))) / 4}]
set height [expr {round($height * 100) / 100.0}]
set width [expr {2 * $height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(MAKE_TRACKS)
puts [format "Outline %.2f x %.2f um, core area %.0f um2" $width $height $core_area]

# pins from the pin list
source $::env(FLOW_SCRIPTS)/place_pins.tcl
