# Earliest data arrival at the partition inputs

# Open the session
set ::env(HB_MODE) func
source [file join [file dirname [info script]] signoff_session.tcl]

proc early {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

# Report the partition's reference registers, or the top's arrivals at the partition pins
set out [open $::env(HB_OUT) w]
if {[llength [get_cells -quiet u_partition_*]] == 0} {
  foreach clock {link_clk east_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    puts $out "reference\t$clock\t[format %.2f [expr {[early $reference] - 200}]]"
  }
} else {
  foreach instance [get_cells u_partition_*] {
    set name [get_full_name $instance]
    set clock_arrival [dict create]
    foreach clock {link_clk east_clk} {
      dict set clock_arrival $clock [early [get_pins $name/$clock]]
    }
    foreach pin [get_pins $name/* -filter "direction==input"] {
      set port [get_property $pin lib_pin_name]
      if {$port in {link_clk east_clk scan_en}} {
        continue
      }
      set clock [expr {[regexp {^(in_|out_ready|east_rst_n)} $port] ? "east_clk" : "link_clk"}]
      set arrival [early $pin]
      puts $out "pin\t$name\t$port\t$clock\t[format %.2f [expr {$arrival - [dict get $clock_arrival $clock]}]]"
    }
  }
}
close $out
