# Flat timing across both levels

set level $env(LEVEL)
set top [string match cornice* $level]
set partition [string map {cornice endpoint_partition} $level]
set mode $env(MODE)
set corner $env(CORNER)
set runs $env(SIGNOFF_RUNS)
set out $env(OUT_DIR)
set root [pwd]
suppress_msg 1212
file mkdir $out
puts "Flat timing of $level, mode $mode, corner $corner"

# Read the libraries of the corner
# The sequential libraries are run-time copies without the clock gate's 'when' on its clock arc, because
# OpenSTA passes no edge through a gate whose enable or test enable is held, which leaves shift mode untimed.
set views $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $views/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $views/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $views/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $views/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $views/fakeregfile_128x64.lib
read_liberty $views/fakeram_256x64.lib

# Link the final netlists
# The partition goes in as its netlist, not its Liberty view, so that its paths are timed flat.
read_verilog $runs/$partition/layout/final.v
if {$top} {
    read_verilog $runs/$level/layout/final.v
}
link_design $level

# Annotate the extracted parasitics
proc read_parasitics {} {
    global level runs corner top partition
    read_spef $runs/$level/parasitics/$corner.spef
    if {$top} {
        foreach instance [lsort [lmap cell [get_cells u_partition_*] { get_full_name $cell }]] {
            read_spef -path $instance $runs/$partition/parasitics/$corner.spef
        }
    }
}
read_parasitics

# Read the constraints of the mode
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [expr {$corner eq "SS" ? "slow" : "fast"}]] {
    set ::$name $value
    set ::env($name) $value
}
# Both design sizes share their constraints
source $root/constraints/[regsub {_c4$} $level ""]_${mode}.sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again
# The SDC asks for clock arrivals to set its port budgets, and the timer then keeps each net's reduced model,
# which misses the port loads set after it until the parasitics are read once more.
read_parasitics
report_parasitic_annotation
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# List each unannotated driver with its loads
# A driver whose output is left open has no net to extract, such as the inverted carry of an adder cell, so
# only a driver with loads marks parasitics that are missing.
set annotation [open $out/annotation.txt]
set drivers [open $out/annotation.tsv w]
puts $drivers "driver\tcell\tloads"
foreach line [split [read $annotation] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts $drivers "$name\tunknown\tunknown"
        continue
    }
    set loads 0
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {![get_property $load is_hierarchical]} { incr loads }
        }
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    puts $drivers "$name\t[get_property [get_cells -of_objects $pin] ref_name]\t$loads"
}
close $annotation
close $drivers

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt

# Report the worst paths through the spare cells that an ECO uses
set spare_outputs [get_pins -quiet spare_*/Y]
set used_spares {}
foreach pin $spare_outputs {
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] > 0} {
    lappend used_spares $pin
  }
}
set spare_report [open $out/spares.rpt w]
puts $spare_report "[llength $used_spares] spare outputs drive a load"
close $spare_report
if {[llength $used_spares] > 0} {
  report_checks -path_delay max -through $used_spares -format full_clock_expanded -digits 1 >> $out/spares.rpt
  report_checks -path_delay min -through $used_spares -format full_clock_expanded -digits 1 >> $out/spares.rpt
}

# Write the worst slack of each path group
set slacks [open $out/slack.tsv w]
puts $slacks "check\tgroup\tslack_ps\tendpoint"
foreach {check delay} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $end endpoint_clock]
        set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        puts $slacks "$check\t$group\t$slack\t$endpoint"
        puts [format "%-6s %-14s %9.1f ps  %s" $check $group $slack $endpoint]
    }
}
close $slacks

# Time each port group of the partitions
# A hierarchical pin is no path point, so the outside time runs from the launching clock pin to the
# first pin inside the instance, or from the last pin inside to the capturing data pin.
set port_groups {
    req   {req_*}
    rxd   {rxd_*}
    rsp   {rsp_*}
    txd   {txd_*}
    out   {out_*}
    in    {in_*}
    reset {link_rst_n east_rst_n}
    scan  {scan_en scan_in[*] scan_out[*]}
}
if {$top} {
    set instances [lsort [lmap cell [get_cells u_partition_*] { get_full_name $cell }]]
} else {
    set instances [list $level]
}

proc port_pins {instance patterns} {
    global level
    if {$instance eq $level} { return [get_ports $patterns] }
    get_pins [lmap pattern $patterns { string cat $instance/ $pattern }]
}

proc outside_time {end instance} {
    global level
    if {$instance eq $level} { return "" }
    set names {}
    set arrivals {}
    foreach point [get_property $end points] {
        lappend names [get_full_name [get_property $point pin]]
        lappend arrivals [get_property $point arrival]
    }
    set inside [lsearch -all $names $instance/*]
    if {![llength $inside]} { return "" }
    set first [lindex $inside 0]
    set last [lindex $inside end]
    if {$first > 0} {
        set launch [lindex $arrivals 0]
        set start [get_pins -quiet [lindex $names 0]]
        if {$start ne ""} {
            foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
                if {[get_property $pin is_register_clock]} { set launch [get_property $pin arrival_max_rise] }
            }
        }
        return [expr {[lindex $arrivals $first] - $launch}]
    }
    if {$last < [llength $names] - 1} {
        return [expr {[lindex $arrivals end] - [lindex $arrivals $last]}]
    }
    return ""
}

set budgets [open $out/budgets.tsv w]
puts $budgets "instance\tgroup\tcheck\tslack_ps\toutside_ps\tstartpoint\tendpoint"
foreach instance $instances {
    foreach {group patterns} $port_groups {
        set pins [port_pins $instance $patterns]
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach end [find_timing_paths -path_delay $delay -through $pins -group_path_count 1] {
                if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
            }
            if {$worst eq ""} {
                puts $budgets "$instance\t$group\t$check\tnone\t\t\t"
                continue
            }
            # Read the path before the outside time, because an arrival query frees the path ends.
            set row [list $instance $group $check [format %.2f [get_property $worst slack]]]
            set ends [list [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
            set outside [expr {$check eq "setup" ? [outside_time $worst $instance] : ""}]
            lappend row [expr {$outside eq "" ? "" : [format %.2f $outside]}]
            puts $budgets [join [concat $row $ends] "\t"]
        }
    }
}
close $budgets
puts "Port budgets: [llength $instances] instances timed by group"

source $root/scripts/clock_report.tcl
