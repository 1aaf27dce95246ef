# Top routing preparation

# Name the levels of this design size
set partition_name [expr {[info exists ::env(PARTITION_NAME)] ? $::env(PARTITION_NAME) : "endpoint_partition"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the partitions' M6 pins on one edge, and the edges' x
proc partition_edge_pins {block partition_name side} {
  set spans {}
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_name} {
      continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    set width [[$inst getMaster] getWidth]
    lappend edges [expr {$side eq "west" ? [[$inst getBBox] xMin] : [[$inst getBBox] xMax]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set on_edge [expr {$side eq "west" ? [$box xMin] == 0 : [$box xMax] == $width}]
          if {[[$box getTechLayer] getName] eq "M6" && $on_edge} {
            lappend spans [list [expr {$origin_y + [$box yMin]}] [expr {$origin_y + [$box yMax]}]]
          }
        }
      }
    }
  }
  return [list $spans $edges]
}

# Cut back the M6 straps that end just short of a partition pin
# Such a strap ends 0.18 um from the partition, so the pin on its track can be reached only from M7 over the
# pin's 69 nm stub, which the router leaves as shorts. The strap is cut back to its last M5 via that lies
# more than 1 um from the partition, and the vias beyond are removed. At the east edges of the four-context
# top's partitions the east strip's straps started 0.186 um past the edge, and the router left 15 spacing
# markers and a short there (run rebuild-20), so both edges are treated alike.
proc trim_straps {block partition_name side} {
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {round(0.1 * $dbu)}]
  lassign [partition_edge_pins $block $partition_name $side] spans edges

  # Find the straps in front of a pin
  set trims {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} {
          continue
        }
        set edge ""
        foreach partition_edge $edges {
          if {$side eq "west" && [$sbox xMax] < $partition_edge && [$sbox xMax] > $partition_edge - $dbu / 2} {
            set edge $partition_edge
          }
          if {$side eq "east" && [$sbox xMin] > $partition_edge && [$sbox xMin] < $partition_edge + $dbu / 2} {
            set edge $partition_edge
          }
        }
        if {$edge eq ""} {
          continue
        }
        foreach span $spans {
          lassign $span low high
          if {$low < [$sbox yMax] + $spacing && $high > [$sbox yMin] - $spacing} {
            lappend trims [list $swire $sbox $edge]
            break
          }
        }
      }
    }
  }

  # End each strap at its last via clear of the partition
  set trimmed 0
  foreach trim $trims {
    lassign $trim swire strap edge
    set vias {}
    set new_end ""
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox yMin] < [$strap yMin] || [$sbox yMax] > [$strap yMax] ||
          [$sbox xMin] < [$strap xMin] || [$sbox xMax] > [$strap xMax]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getTopLayer] getName] ne "M6" && [[$via getBottomLayer] getName] ne "M6"} {
        continue
      }
      lappend vias $sbox
      if {$side eq "west" && [$sbox xMax] <= $edge - $dbu && ($new_end eq "" || [$sbox xMax] > $new_end)} {
        set new_end [$sbox xMax]
      }
      if {$side eq "east" && [$sbox xMin] >= $edge + $dbu && ($new_end eq "" || [$sbox xMin] < $new_end)} {
        set new_end [$sbox xMin]
      }
    }
    if {$new_end eq ""} {
      continue
    }
    foreach via $vias {
      if {($side eq "west" && [$via xMax] > $new_end) || ($side eq "east" && [$via xMin] < $new_end)} {
        odb::dbSBox_destroy $via
      }
    }
    if {$side eq "west"} {
      set box [list [$strap xMin] [$strap yMin] $new_end [$strap yMax]]
    } else {
      set box [list $new_end [$strap yMin] [$strap xMax] [$strap yMax]]
    }
    odb::dbSBox_create $swire [$strap getTechLayer] {*}$box [$strap getWireShapeType]
    odb::dbSBox_destroy $strap
    incr trimmed
  }
  puts "Route: [llength $spans] partition pins on M6 at $side edges, $trimmed straps cut back at them"
}

trim_straps $block $partition_name west
trim_straps $block $partition_name east
