# Region members and stray cells before legalisation

# The placers treat the multiplier region as a fence, and the resizer adds
# buffers on its nets without joining them to its group, so the legaliser
# would find no place for them. Before each legalisation, every movable cell
# inside the region joins the group, and every cell that repair left on an
# SRAM or in a pin channel moves just below the SRAM bank.
proc prepare_legalization {} {
  set block [ord::get_db_block]
  set group [$block findGroup multiplier]
  set region [$block findRegion multiplier]
  if {$group eq "NULL" || $region eq "NULL"} {
    error "legalisation: the multiplier region is missing"
  }
  set fence [lindex [$region getBoundaries] 0]

  # hard keep-outs: macros and hard blockages
  set keepouts {}
  set bank_bottom [[$block getCoreArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts [$inst getBBox]
      set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keepouts [$blockage getBBox]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set below [expr {$bank_bottom - round(3.0 * $dbu)}]

  set joined 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $keepouts {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $inst setLocation $x [expr {$below - [[$inst getMaster] getHeight]}]
        set y [expr {$below - [[$inst getMaster] getHeight]}]
        incr moved
        break
      }
    }
    if {[$inst getGroup] eq "NULL" && $x >= [$fence xMin] && $x < [$fence xMax] \
        && $y >= [$fence yMin] && $y < [$fence yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "legalisation: $joined cells joined the multiplier region, $moved cells left the SRAM bank"
}

# Prepare ahead of every detailed_placement of the stage, the flow's own
# calls in the clock tree and global route stages included.
if {[info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    prepare_legalization
    ::detailed_placement_stock {*}$args
  }
}
