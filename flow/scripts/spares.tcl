# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 931 "Spare cells: no master $name"
  }
  return $master
}

# Split points {x y} into k clusters by k-means, from seeds at quantiles of the wider axis
proc spare_clusters {points k} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set n [llength $sorted]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    lappend centres [lindex $sorted [expr {int(($i + 0.5) * $n / $k)}]]
  }
  for {set pass 0} {$pass < 30} {incr pass} {
    set sums [lrepeat $k {0 0 0}]
    foreach p $points {
      lassign $p x y
      set best 0
      set best_distance -1
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy sn
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sn + 1}]]
    }
    set moved 0
    for {set i 0} {$i < $k} {incr i} {
      lassign [lindex $sums $i] sx sy sn
      if {$sn == 0} {
        continue
      }
      set centre [list [expr {round(double($sx) / $sn)}] [expr {round(double($sy) / $sn)}]]
      if {$centre ne [lindex $centres $i]} {
        set moved 1
      }
      lset centres $i $centre
    }
    if {!$moved} {
      break
    }
  }
  return $centres
}

# The clock net of a register, and whether a clock gate drives it
proc spare_clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  set gated 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  return [list $net $gated]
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

set core [$block getCoreArea]
set report {}
set total 0
# Seed SPARE_GROUPS (PREFIX:COUNT words) groups over each unit, for detailed placement to legalize
# Every input is tied low and every output left open. The flip-flops join no scan chain and are left free of
# dont_touch, because the tree builder stops on a dont_touch flop.
foreach word $::env(SPARE_GROUPS) {
  set split_at [string last : $word]
  set prefix [string range $word 0 [expr {$split_at - 1}]]
  set count [string range $word [expr {$split_at + 1}] end]
  set tag [string map {. _ [ "" ] "" u_ ""} $prefix]
  set tag [string trim [regsub {^g_} $tag ""] _]

  # Find the unit's placed instances by name, and its registers on ungated clocks
  set points {}
  set clocked {}
  set length [string length $prefix]
  foreach inst [$block getInsts] {
    if {[string equal -length $length $prefix [string map {\\ ""} [$inst getName]]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      lappend points [list $x $y]
      set clock [spare_clock_net $inst]
      if {$clock ne ""} {
        lappend clocked [list $x $y {*}$clock]
      }
    }
  }
  if {[llength $points] < $count} {
    utl::error FLW 932 "Spare cells: $prefix has [llength $points] placed instances for $count groups"
  }

  set centres [spare_clusters $points $count]
  set g 0
  foreach centre $centres {
    lassign $centre cx cy
    set group "spare_${tag}_$g"

    # Clock the group's flip-flop like the nearest register of the unit, so that it is a sink of the tree
    # and a fix can use it without a change to the tree
    # An ungated clock is taken where the unit has one, because a gate may hold the clock still. The east
    # clock is itself a gate's output, so the east multiplexer's spares take it.
    set clock_net ""
    set best -1
    foreach register $clocked {
      lassign $register x y candidate gated
      set distance [expr {abs($x - $cx) + abs($y - $cy) + ($gated ? 1000000000 : 0)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set clock_net $candidate
      }
    }
    if {$clock_net eq ""} {
      utl::error FLW 933 "Spare cells: $prefix has no clocked register"
    }

    # The group's tie cell and tie net
    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set net [odb::dbNet_create $block ${group}_tie_lo]
    [$tie findITerm $tie_pin] connect $net
    $tie setDoNotTouch 1

    # Lay the cells out in two rows around the centre, for the legalizer to settle
    set width 0
    foreach master $group_cells {
      incr width [$master getWidth]
    }
    set x0 [expr {$cx - $width / 4}]
    set x $x0
    set y $cy
    set placed [list $tie]
    set n 0
    foreach master $group_cells {
      set name ${group}_[string tolower [regsub {_ASAP7_75t_.*$} [$master getName] ""]]_$n
      incr n
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      if {![string match DFF* [$master getName]]} {
        $inst setDoNotTouch 1
      }
      lappend placed $inst
      if {$x - $x0 > $width / 2} {
        set x $x0
        set y [expr {$cy + $row_height}]
      }
      $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}] \
        [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
    }
    $net setDoNotTouch 1
    $tie setLocation [expr {max([$core xMin], $x0 - [$tie_master getWidth])}] $cy
    $tie setPlacementStatus PLACED
    incr total [llength $placed]
    lappend report [format "%-28s %3d cells at (%.2f, %.2f) um, over %d instances of %s, flop on %s" $group \
      [llength $placed] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $points] $prefix \
      [$clock_net getName]]
    incr g
  }
}
global_connect
foreach line $report {
  puts "Spare cells: $line"
}
puts "Spare cells: $total in [llength $report] groups"
