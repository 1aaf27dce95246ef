# Spare flip-flop clocks

set block [ord::get_db_block]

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

# Clock each spare flip-flop like the nearest register of its unit, so that it is a sink of the tree
# and a fix can use it without a change to the tree
# An ungated clock is taken where the unit has one, because a gate may hold the clock still. The east
# clock is itself a gate's output, so the east multiplexer's spares take it.
set clocked 0
foreach word $::env(SPARE_GROUPS) {
  set prefix [string range $word 0 [expr {[string last : $word] - 1}]]
  set tag [string map {. _ [ "" ] "" u_ ""} $prefix]
  set tag [string trim [regsub {^g_} $tag ""] _]

  # Find the unit's registers and their clocks
  set registers {}
  set length [string length $prefix]
  foreach inst [$block getInsts] {
    if {[string equal -length $length $prefix [string map {\\ ""} [$inst getName]]] && [$inst isPlaced]} {
      set clock [spare_clock_net $inst]
      if {$clock ne ""} {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y {*}$clock]
      }
    }
  }

  foreach inst [$block getInsts] {
    if {![string match "spare_${tag}_*" [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set clock_net ""
    set best -1
    foreach register $registers {
      lassign $register x y candidate gated
      set distance [expr {abs($x - $fx) + abs($y - $fy) + ($gated ? 1000000000 : 0)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set clock_net $candidate
      }
    }
    if {$clock_net eq ""} {
      utl::error FLW 933 "Spare cells: $prefix has no clocked register"
    }
    [$inst findITerm CLK] connect $clock_net
    puts "Spare cells: [$inst getName] clocked on [$clock_net getName]"
    incr clocked
  }
}
puts "Spare cells: $clocked flip-flops clocked"
