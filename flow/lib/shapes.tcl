# ===========================================================================
# shapes.tcl  Rectangles of a placed level for its picture
# ===========================================================================

source flow/lib/common.tcl
read_db $block_dir/3_place.odb

set block  [ord::get_db_block]
set handle [open $block_dir/3_place.shapes w]

proc emit {kind box} {
  puts $::handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

emit die  [$block getDieArea]
emit core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    emit macro [$inst getBBox]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    emit cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      emit pin $box
    }
  }
}
foreach obstruction [$block getObstructions] {
  emit blockage [$obstruction getBBox]
}
close $handle
