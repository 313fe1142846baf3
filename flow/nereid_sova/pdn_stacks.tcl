# Power via stacks from M5 to M8 that would leave V7 cuts unenclosed
#
# pdngen sizes each via of a stack on its own. Where an M8 strap overlaps
# the end of an M5 strap, the V7 array can get one row more than the V6
# array below it, and the extra row's cuts reach past the stack's M7 with
# no enclosure (the deck's V7.M7.EN.1). Such a partial stack is taken out
# whole, with the M6 and M7 patches that pdngen draws between its vias; the
# full stacks along the same straps carry its current.

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Cut rows of a generated via, or 0 for a via drawn shape by shape
proc cut_rows { via } {
  if { ![$via hasParams] } {
    return 0
  }
  return [[$via getViaParams] getNumCutRows]
}

proc via_span { via } {
  return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

set removed 0
set patched 0
set stacks 0
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  # Vias of the net by their centre, and the patches on M6 and M7
  set at [dict create]
  set patches {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        if { [$box getWireShapeType] == "DRCFILL" && [[$box getTechLayer] getName] in {M6 M7} } {
          lappend patches $box
        }
        continue
      }
      set via [$box getBlockVia]
      if { $via == "NULL" } {
        continue
      }
      dict lappend at [$box getViaXY] $box
    }
  }
  dict for {xy boxes} $at {
    set rows [dict create]
    foreach box $boxes {
      dict set rows [via_span [$box getBlockVia]] [cut_rows [$box getBlockVia]]
    }
    if { ![dict exists $rows M6-M7] || ![dict exists $rows M7-M8] } {
      continue
    }
    incr stacks
    if { [dict get $rows M7-M8] <= [dict get $rows M6-M7] } {
      continue
    }
    foreach box $boxes {
      if { [via_span [$box getBlockVia]] in {M5-M6 M6-M7 M7-M8} } {
        odb::dbSBox_destroy $box
      }
    }
    lassign $xy x y
    set kept {}
    foreach box $patches {
      if { [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax] } {
        odb::dbSBox_destroy $box
        incr patched
      } else {
        lappend kept $box
      }
    }
    set patches $kept
    incr removed
  }
}
puts "Power via stacks from M5 to M8: $stacks, $removed of them with more V7 than V6 rows taken out,\
  with $patched patches on M6 and M7"
