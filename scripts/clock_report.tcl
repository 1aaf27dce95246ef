# Clock insertion delay per sink

# Gather register and macro clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro [concat [get_cells -hierarchical -filter "ref_name==fakeregfile_128x64"] \
                      [get_cells -hierarchical -filter "ref_name==fakeram_256x64"]] {
    foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
        if {[get_property $pin clocks] ne ""} { dict set sinks [get_full_name $pin] $pin }
    }
}

# Write the latency of each sink
set latencies [open $out/latency.tsv w]
puts $latencies "clock\tgroup\tpin\tlate_ps\tearly_ps"
set written 0
dict for {name pin} $sinks {
    set group $level
    regexp {^(u_partition_\d+)/} $name -> group
    foreach clock [get_property $pin clocks] {
        puts $latencies "[get_name $clock]\t$group\t$name\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
        incr written
    }
}

# Add each forwarded clock at its port
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {![get_property $source is_port] || [get_property $source direction] ne "output"} continue
        puts $latencies "[get_name $clock]\tport\t[get_full_name $source]\t[get_property $source arrival_max_rise]\t[get_property $source arrival_min_rise]"
        incr written
    }
}
close $latencies
puts "Clock report: $written sink latencies written"
