# Top routing preparation

# Name the levels of this design size
set partition_name [expr {[info exists ::env(PARTITION_NAME)] ? $::env(PARTITION_NAME) : "endpoint_partition"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the partitions' M6 pins on their west edges
set pin_spans {}
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "${partition_name}"} {
    continue
  }
  lassign [$inst getOrigin] origin_x origin_y
  lappend edges [[$inst getBBox] xMin]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] == 0} {
          lappend pin_spans [list [expr {$origin_y + [$box yMin]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
  }
}

# Find the M6 straps that end just short of a partition pin
# Such a strap ends 0.18 um from the partition, so the pin on its track can be reached only from M7 over the
# pin's 69 nm stub, which the router leaves as shorts. The strap is cut back to its last M5 via that lies
# more than 1 um from the partition, and the vias beyond are removed.
set spacing [expr {round(0.1 * $dbu)}]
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
        if {[$sbox xMax] < $partition_edge && [$sbox xMax] > $partition_edge - $dbu / 2} {
          set edge $partition_edge
        }
      }
      if {$edge eq ""} {
        continue
      }
      foreach span $pin_spans {
        lassign $span low high
        if {$low < [$sbox yMax] + $spacing && $high > [$sbox yMin] - $spacing} {
          lappend trims [list $swire $sbox $edge]
          break
        }
      }
    }
  }
}

# Cut the straps back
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
    if {[$sbox xMax] <= $edge - $dbu && ($new_end eq "" || [$sbox xMax] > $new_end)} {
      set new_end [$sbox xMax]
    }
  }
  if {$new_end eq ""} {
    continue
  }
  foreach via $vias {
    if {[$via xMax] > $new_end} {
      odb::dbSBox_destroy $via
    }
  }
  odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] [$strap yMin] $new_end [$strap yMax] \
    [$strap getWireShapeType]
  odb::dbSBox_destroy $strap
  incr trimmed
}
puts "Route: [llength $pin_spans] partition pins on M6, $trimmed straps cut back in front of them"

# Cut back the M6 straps that start just past a partition's east edge, where the level asks for it
# In the four-context top the east edge of the widened partition fell 0.186 um short of the east strip's
# straps, and the router left 15 spacing markers and a short at the east pins (run rebuild-20). The straps
# in front of an east pin are made to start at their first M5 via that lies more than 1 um from the
# partition, and the vias before it are removed.
if {[info exists ::env(TRIM_EAST_STRAPS)] && $::env(TRIM_EAST_STRAPS)} {
  set east_spans {}
  set east_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "${partition_name}"} {
      continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    set width [[$inst getMaster] getWidth]
    lappend east_edges [[$inst getBBox] xMax]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M6" && [$box xMax] == $width} {
            lappend east_spans [list [expr {$origin_y + [$box yMin]}] [expr {$origin_y + [$box yMax]}]]
          }
        }
      }
    }
  }

  # Find the straps in front of an east pin
  set east_trims {}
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
        foreach partition_edge $east_edges {
          if {[$sbox xMin] > $partition_edge && [$sbox xMin] < $partition_edge + $dbu / 2} {
            set edge $partition_edge
          }
        }
        if {$edge eq ""} {
          continue
        }
        foreach span $east_spans {
          lassign $span low high
          if {$low < [$sbox yMax] + $spacing && $high > [$sbox yMin] - $spacing} {
            lappend east_trims [list $swire $sbox $edge]
            break
          }
        }
      }
    }
  }

  # Start each strap at its first via clear of the partition
  set east_trimmed 0
  foreach trim $east_trims {
    lassign $trim swire strap edge
    set vias {}
    set new_start ""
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
      if {[$sbox xMin] >= $edge + $dbu && ($new_start eq "" || [$sbox xMin] < $new_start)} {
        set new_start [$sbox xMin]
      }
    }
    if {$new_start eq ""} {
      continue
    }
    foreach via $vias {
      if {[$via xMin] < $new_start} {
        odb::dbSBox_destroy $via
      }
    }
    odb::dbSBox_create $swire [$strap getTechLayer] $new_start [$strap yMin] [$strap xMax] [$strap yMax] \
      [$strap getWireShapeType]
    odb::dbSBox_destroy $strap
    incr east_trimmed
  }
  puts "Route: [llength $east_spans] partition pins on M6 at east edges, $east_trimmed straps cut back behind them"
}
