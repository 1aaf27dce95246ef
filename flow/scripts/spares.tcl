# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 931 "Spare cells: no master $name"
  }
  return $master
}

# Read one group's cells from SPARE_CELLS (MASTER:COUNT words) and its tie cell from SPARE_TIE
set group_cells {}
foreach word $::env(SPARE_CELLS) {
  lassign [split $word :] name count
  for {set i 0} {$i < $count} {incr i} {
    lappend group_cells [spare_master $name]
  }
}
set tie_master [spare_master $::env(SPARE_TIE)]
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}

# Read the group centres from the site table
set centres [dict create]
set table [open $::env(SPARE_SITES)]
while {[gets $table line] >= 0} {
  if {[regexp {^\s*(#|$)} $line] || [lindex $line 0] eq "group"} {
    continue
  }
  lassign $line group x y
  dict set centres $group [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $table

# Mark the sites that taps, macros and earlier spares take
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set ::taken [dict create]
proc take_sites {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $::rows {
    lassign $row y x_min x_max orient site height
    if {$y < [$box yMax] && $y + $height > [$box yMin]} {
      take_sites $y [$box xMin] [$box xMax]
    }
  }
}

# Find the free place for a cell nearest to a point
# The search covers the twelve rows nearest the point and keeps to the site grid, and a row's cost grows
# with its distance, so a group fills two or three rows around its centre.
proc free_place {width x y} {
  set best ""
  set nearest [lsort -real -index 0 [lmap row $::rows {list [expr {abs([lindex $row 0] - $y)}] {*}$row}]]
  foreach row [lrange $nearest 0 11] {
    lassign $row distance row_y x_min x_max orient site height
    set start [expr {$x_min + $site * round(double($x - $x_min) / $site)}]
    set spans {}
    if {[dict exists $::taken $row_y]} {
      set spans [dict get $::taken $row_y]
    }
    for {set step 0} {$step < 400} {incr step} {
      set found ""
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $x_min || $candidate + $width > $x_max} {
          continue
        }
        set clear 1
        foreach span $spans {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {abs($found - $x) + 4 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $found $row_y $orient]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 934 "Spare cells: no free site near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
  }
  return [lrange $best 1 end]
}

proc place_fixed {inst x y} {
  lassign [free_place [[$inst getMaster] getWidth] $x $y] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  take_sites $y $x [expr {$x + [[$inst getMaster] getWidth]}]
  return [expr {$x + [[$inst getMaster] getWidth]}]
}

# Put each group of SPARE_GROUPS (PREFIX:COUNT words) at its centre from the table, fixed before global placement
# Every input is tied low and every output left open. The flip-flops stay unclocked until after global
# placement, join no scan chain and are left free of dont_touch, because the tree builder stops on a
# dont_touch flop.
set report {}
set total 0
foreach word $::env(SPARE_GROUPS) {
  set split_at [string last : $word]
  set prefix [string range $word 0 [expr {$split_at - 1}]]
  set count [string range $word [expr {$split_at + 1}] end]
  set tag [string map {. _ [ "" ] "" u_ ""} $prefix]
  set tag [string trim [regsub {^g_} $tag ""] _]

  for {set g 0} {$g < $count} {incr g} {
    set group "spare_${tag}_$g"
    if {![dict exists $centres $group]} {
      utl::error FLW 932 "Spare cells: $group has no line in $::env(SPARE_SITES)"
    }
    lassign [dict get $centres $group] cx cy

    # Make the tie cell and its net
    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set net [odb::dbNet_create $block ${group}_tie_lo]
    [$tie findITerm $tie_pin] connect $net
    $tie setDoNotTouch 1

    # Lay the group out from the west end of its span, tie first
    set width [$tie_master getWidth]
    foreach master $group_cells {
      incr width [$master getWidth]
    }
    set x [place_fixed $tie [expr {$cx - $width / 4}] $cy]
    set placed [list $tie]
    set n 0
    foreach master $group_cells {
      set name ${group}_[string tolower [regsub {_ASAP7_75t_.*$} [$master getName] ""]]_$n
      incr n
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          $iterm connect $net
        }
      }
      if {![string match DFF* [$master getName]]} {
        $inst setDoNotTouch 1
      }
      set x [place_fixed $inst $x $cy]
      if {$x - $cx > $width / 4} {
        set x [expr {$cx - $width / 4}]
      }
      lappend placed $inst
    }
    $net setDoNotTouch 1

    # Put the group into the region that holds its centre
    # A fixed cell of no group inside an exclusive region reads as a region fault to the legalizer.
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$cx >= [$box xMin] && $cx < [$box xMax] && $cy >= [$box yMin] && $cy < [$box yMax]} {
          foreach member_group [$region getGroups] {
            foreach inst $placed {
              $member_group addInst $inst
            }
          }
        }
      }
    }
    incr total [llength $placed]
    lappend report [format "%-28s %3d cells fixed around (%.2f, %.2f) um" $group [llength $placed] \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  }
}
global_connect
foreach line $report {
  puts "Spare cells: $line"
}
puts "Spare cells: $total in [llength $report] groups"
