# Routed top views

# Name the levels of this design size
set partition_name [expr {[info exists ::env(PARTITION_NAME)] ? $::env(PARTITION_NAME) : "endpoint_partition"}]
set top_name [expr {[info exists ::env(TOP_NAME)] ? $::env(TOP_NAME) : "cornice"}]

# Read one corner and the routed top
set corner $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob "$platform/lib/NLDM/asap7sc7p5t_*VT_${corner_tag}_nldm_2\[12\]*.lib*"] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(PARTITION_VIEWS)/${partition_name}_$corner.lib
read_db $::env(RESULTS)/6_final.odb

# Strip the driving cells
# write_timing_model would count the driving cell of the link_clk port into every arc.
set source [open $::env(SDC)]
set constraints [open $::env(VIEW_SDC) w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# Time the built tree on extracted wires
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef

# Write the timing view
# The top has no source latency of its own, so the model carries the whole tree from the link_clk port.
write_timing_model -library_name ${top_name}_$corner $::env(VIEWS)/${top_name}_$corner.lib
puts "Views: ${top_name}_$corner.lib"

# Write the abstract with the last corner
if {$corner eq "fast"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/${top_name}.lef
  puts "Views: ${top_name}.lef"
}
