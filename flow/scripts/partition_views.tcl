# Partition abstract and timing view

# Name the levels of this design size
set partition_name [expr {[info exists ::env(PARTITION_NAME)] ? $::env(PARTITION_NAME) : "endpoint_partition"}]

# Read one corner and the placed partition
set corner $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach lib [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_${corner_tag}_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(RESULTS)/3_place.odb
source /opt/orfs/flow/platforms/asap7/setRC.tcl

# Drop the driving cells, which would count into every arc of the model
set source [open $::env(SDC)]
set constraints [open $::env(RESULTS)/view_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(RESULTS)/view_$corner.sdc

# Leave out the latency that the partition assumes at its pins, as the top's tree supplies it
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name ${partition_name}_$corner $::env(VIEWS)/${partition_name}_$corner.lib
puts "Views: ${partition_name}_$corner.lib"

# Write the abstract once, after the last view
if {$corner eq "fast"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/${partition_name}.lef
  puts "Views: ${partition_name}.lef"
}
