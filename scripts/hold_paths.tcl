# Worst hold path through each hold cell

# Open the session
source [file join [file dirname [info script]] signoff_session.tcl]

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  # ASAP7's registers, latches and clock gates
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)} [$master getName]]} {
    return register
  }
  return cell
}

set out [open $::env(HB_OUT) w]
puts $out [join {cell master slack chain_ps chain_cells start start_kind end end_kind end_lib_pin} \t]

# The delay that the path's hold cells add: each run of hold cells from the arrival before its first input to
# its last output, so the wire into the run counts too. The slack less this is the path's slack without them.
proc hold_chain {path} {
  set delay 0.0
  set count 0
  set before ""
  set first ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set in_hold [expr {![$pin is_top_level_port] && [regexp {^hold\d+$} [get_full_name [$pin instance]]]}]
    if {$in_hold} {
      if {$first eq ""} {
        set first $before
      }
      if {[get_property $pin direction] eq "output"} {
        incr count
        set last $arrival
      }
    } elseif {$first ne ""} {
      set delay [expr {$delay + $last - $first}]
      set first ""
    }
    set before $arrival
  }
  return [list $delay $count]
}
set block [ord::get_db_block]
set cells 0
set untimed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  incr cells
  set input [get_pins $name/A]
  set paths [find_timing_paths -path_delay min -through $input -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [join [list $name [[$inst getMaster] getName] - - - - - - - -] \t]
    incr untimed
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_lib_pin [expr {[$end is_top_level_port] ? "-" : [get_property $end lib_pin_name]}]
  lassign [hold_chain $path] chain chain_cells
  puts $out [join [list $name [[$inst getMaster] getName] [format %.2f [get_property $path slack]] \
    [format %.2f $chain] $chain_cells \
    [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end] $end_lib_pin] \t]
}
close $out
puts "Hold paths: $cells hold cells traced at $::env(HB_MODE) $::env(HB_CORNER), $untimed on no timed hold path"
