# A placed quadrant broken in three ways that the layout metrics must report

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Every second logic cell swapped to its SLVT twin
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} { continue }
  if {[incr count] % 2 == 0} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
  }
}

# Hold buffers, named as repair_timing -hold names them, up to a fifth of the cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set buffer [$db findMaster BUFx12f_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / 1e6}]
set hold_area 0.0
set serial 0
while {$hold_area < 0.2 * $cell_area} {
  odb::dbInst_create $block $buffer hold[incr serial]
  set hold_area [expr {$hold_area + $buffer_area}]
  set cell_area [expr {$cell_area + $buffer_area}]
}

# Core cut to two thirds of its height
set core [$block getCoreArea]
set height [expr {[$core yMax] - [$core yMin]}]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 2 * $height / 3}]]

write_db $::env(BAD_DB)
