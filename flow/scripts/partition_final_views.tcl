# Routed partition views

# Name the levels of this design size
set partition_name [expr {[info exists ::env(PARTITION_NAME)] ? $::env(PARTITION_NAME) : "endpoint_partition"}]

# Read one corner and the routed partition
set corner $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob "$platform/lib/NLDM/asap7sc7p5t_*VT_${corner_tag}_nldm_2\[12\]*.lib*"] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(RESULTS)/6_final.odb

# Strip the driving cells
# write_timing_model would count the driving cell of the clock ports into every arc.
set source [open $::env(SDC)]
set constraints [open $::env(VIEWS)/final_view_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# Time the built tree on extracted wires
set ::clock_tree_built 1
read_sdc $::env(VIEWS)/final_view_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef

# Leave out the source latency at the pins, which the top's tree supplies
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${partition_name}_$corner $::env(VIEWS)/${partition_name}_$corner.lib
puts "Views: ${partition_name}_$corner.lib"

# Write the abstract with the last corner
if {$corner eq "fast"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/${partition_name}.lef
  puts "Views: ${partition_name}.lef"
}
