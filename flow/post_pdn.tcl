source [file dirname [file normalize [info script]]]/floorplan_step.tcl
floorplan_step fabric

# pins are placed and fixed here, so the flow skips its own pin placement
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
