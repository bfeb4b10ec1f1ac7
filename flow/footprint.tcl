# ============================================================================
# footprint.tcl  Footprint of a master without its Vt implant
# ============================================================================

# Size, pin shapes and obstructions of a master in database units, without
# the implant layers that tell the flavours apart
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [box_shape $box]
      }
    }
    lappend pins [list [$mterm getName] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} { continue }
    lappend obstructions [box_shape $box]
  }
  return [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins] [lsort $obstructions]]
}

# Layer and corners of one shape
proc box_shape {box} {
  set layer [$box getTechLayer]
  set name  [expr {$layer eq "NULL" ? [[$box getTechVia] getName] : [$layer getName]}]
  return [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
