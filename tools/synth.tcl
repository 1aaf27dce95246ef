# Synthesis of one level

set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out_dir
puts "synth: $level into $out_dir"

set_thread_count 4

# Read the slow corner in three thresholds
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Read the macros last, because the first library sets the units
read_liberty $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib

# Read the hardened partition's own view where one has been written
if {[string match cornice* $level] && [info exists ::env(PARTITION_LIB)] && [file exists $::env(PARTITION_LIB)]} {
  puts "synth: partition timing from $::env(PARTITION_LIB)"
  read_liberty $::env(PARTITION_LIB)
}

# Keep weak cells and flops without a scan twin out
# DFFHQx4 and DFFLQx4 have no scan flop to be swapped for, and scan flops come in after the floorplan.
# An ECO onto spare cells names the spares' masters in SYNTH_GATES, and every other gate is barred too.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
if {[info exists ::env(SYNTH_GATES)] && $::env(SYNTH_GATES) ne ""} {
  foreach cell [get_lib_cells */*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {![regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $name] && $name ni $::env(SYNTH_GATES)} {
      lappend barred $name
    }
  }
  puts "synth: logic only in [llength $::env(SYNTH_GATES)] spare masters"
}
set_dont_use $barred

# Keep registers as the RTL names them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
if {[string match cornice* $level]} {
  read_rtl -top $level -blackbox [string map {cornice endpoint_partition} $level] $sources
} else {
  read_rtl -top $level $sources
}
read_sdc -read_dir /opt/signoff $sdc_file

# Keep every clock gate, also those that are always open
set gates [get_cells -hierarchical *u_icg]
puts "synth: [llength $gates] clock gates kept"
set_dont_touch $gates

# Build
synthesize -stages $out_dir/stages
write_netlist $out_dir/$level.v

# Report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
foreach clock [all_clocks] {
  puts "synth: worst setup path to [get_name $clock]"
  report_checks -to $clock -format end
}

# Count cells by kind and threshold
set counts [dict create macro 0 register 0 clock_gate 0 logic 0 LVT 0 RVT 0 SLVT 0]
set cells [get_cells *]
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macro
    continue
  }
  if {[string match DFF* $master]} {
    dict incr counts register
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gate
  } else {
    dict incr counts logic
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $master]} {
    dict incr counts LVT
  } else {
    dict incr counts RVT
  }
}
set standard [expr {[llength $cells] - [dict get $counts macro]}]
dict set counts cells [llength $cells]
dict set counts slvt_share_pct [format %.1f [expr {100.0 * [dict get $counts SLVT] / max(1, $standard)}]]

# Write the counts
set report [open $out_dir/counts.txt w]
foreach key {cells logic register clock_gate macro LVT RVT SLVT slvt_share_pct} {
  puts $report "$key [dict get $counts $key]"
  puts "synth: $key [dict get $counts $key]"
}
close $report
