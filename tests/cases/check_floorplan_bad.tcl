# A placed quadrant broken in three ways that the floorplan check must report

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

# Bank 0 turned back to R0, so its pins face the west edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank.*?(\d+)} [$inst getName] -> bank] && $bank == 0} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
  }
}

# Lane 0 of operand_0 moved to the north edge
set bterm [port {operand_0[0]}]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [expr {[$die yMax] - $height}] [$box xMax] [$die yMax]
    odb::dbBox_destroy $box
  }
}

# Chain 0 cut behind its first flop
set first [lindex [[[port {scan_in[0]}] getNet] getITerms] 0]
$first disconnect

write_db $::env(BAD_DB)
