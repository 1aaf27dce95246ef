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

# Find the registers that drive a forwarded clock
# Such a register makes a clock rather than taking one, so it is reported by itself and not counted in the
# skew of the clock that feeds it. In shift mode the forwarded clock is held, so its ports are also given
# by name.
set forwarded_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
            lappend forwarded_ports $source
        }
    }
}
if {[info exists ::env(FORWARDED_CLOCK_PORTS)]} {
    foreach name $::env(FORWARDED_CLOCK_PORTS) {
        lappend forwarded_ports {*}[get_ports -quiet $name]
    }
}
set forwarding {}
foreach source $forwarded_ports {
    foreach cell [get_fanin -to $source -flat -only_cells -trace_arcs all] {
        foreach pin [get_pins -of_objects $cell] {
            if {[dict exists $sinks [get_full_name $pin]]} {
                dict set forwarding [get_full_name $pin] 1
            }
        }
    }
}

# Write the latency of each sink
set latencies [open $out/latency.tsv w]
puts $latencies "clock\tgroup\tpin\tlate_ps\tearly_ps"
set written 0
dict for {name pin} $sinks {
    set group $level
    regexp {^(u_partition_\d+)/} $name -> group
    if {[dict exists $forwarding $name]} {
        set group forwarding
    }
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

# Add the east branch in shift
# Shift mode has no east_clk at the top, so a copy of link_clk is defined at the east gate's output to
# report that branch by itself. It comes after every slack has been written and changes none of them.
set east_gate [get_pins -quiet u_clock_reset.u_east_gate.u_icg/GCLK]
if {[string match cornice* $level] && $mode eq "shift" && $east_gate ne ""} {
    create_generated_clock -name east_clk -source [get_ports link_clk] -divide_by 1 $east_gate
    set_propagated_clock [get_clocks east_clk]
    dict for {name pin} $sinks {
        if {"east_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
        set group $level
        regexp {^(u_partition_\d+)/} $name -> group
        puts $latencies "east_clk\t$group\t$name\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
        incr written
    }
}
close $latencies
puts "Clock report: $written sink latencies written"

# Write the latency at each partition clock pin
# A hierarchical pin has no arrival, so the first leaf pins behind it stand in.
set pin_latencies [open $out/pin_latency.tsv w]
puts $pin_latencies "instance\tpin\tleaf\tclocks\tlate_ps\tearly_ps"
foreach instance [lsort [lmap cell [get_cells -quiet u_partition_*] { get_full_name $cell }]] {
    foreach port {link_clk east_clk} {
        foreach leaf [get_pins -of_objects [get_nets $instance/$port]] {
            if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} continue
            set clocks [join [lmap clock [get_property $leaf clocks] { get_name $clock }] ,]
            puts $pin_latencies [join [list $instance $port [get_full_name $leaf] $clocks \
                [get_property $leaf arrival_max_rise] [get_property $leaf arrival_min_rise]] "\t"]
        }
    }
}
close $pin_latencies
