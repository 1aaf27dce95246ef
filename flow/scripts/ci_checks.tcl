# Placement checks for CI

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Load the slow corner and the placed design
foreach lib [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
source /opt/orfs/flow/platforms/asap7/setRC.tcl

# Read the constraints and catch names that match nothing
with_output_to_variable sdc_text {read_sdc $::env(SDC)}
foreach line [split $sdc_text "\n"] {
  if {[regexp -nocase {not found|matches nothing|no objects} $line]} {
    fail "constraint matches nothing: $line"
  }
}
puts "Constraints: read $::env(SDC)"

# Check for unconstrained endpoints
estimate_parasitics -placement
with_output_to_variable setup_text {check_setup -unconstrained_endpoints -verbose}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_text -> count]} {
  fail "$count unconstrained endpoints"
  puts [join [lrange [split $setup_text "\n"] 0 20] "\n"]
} else {
  puts "Endpoints: all constrained"
}

# Check macro legality
set block [ord::get_db_block]
set grid [[ord::get_db] getTech]
set grid [$grid getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "Macros: [llength $macros] checked"

# Check the standard-cell placement
if {[catch {with_output_to_variable placement_text {check_placement -verbose}} message]} {
  fail "check_placement: $message"
} elseif {[regexp -nocase {violation|error} $placement_text]} {
  fail "check_placement: $placement_text"
} else {
  puts "Placement: legal"
}

# Check supply connections
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr floating
      if {$floating <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "supply net [$net getName]: $message"
    }
  }
}
puts "Supplies: $floating supply pins off their nets"

if {$failures} {
  puts "CI placement checks: $failures failures"
  exit 1
}
puts "CI placement checks: pass"
