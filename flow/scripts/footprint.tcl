# Outline and pins

# Hold the outline frozen with the RTL. It was sized once, from the
# synthesized area at the 46% starting utilisation, to a die twice as wide as
# tall with the core margin inside it; later synthesis must not move it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set margin $::env(CORE_MARGIN)
set width 269.28
set height 134.64
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(MAKE_TRACKS)
puts [format "Outline %.2f x %.2f um, core area %.0f um2" $width $height $core_area]

# pins from the pin list
source $::env(FLOW_SCRIPTS)/place_pins.tcl
