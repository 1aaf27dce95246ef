# Top clock tree preparation

set block [ord::get_db_block]

# Take the memories' clock gates off the clock
# The tree builder would put the descriptor memories on the partitions' macro tree and clock them well ahead of
# the registers. Each memory is clocked through a gate of its own, whose clock pin is hung on the register
# tree once it is built.
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set gate [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    utl::error FLW 914 "Clock: [$inst getName]/clk is not driven by a clock gate"
  }
  # Size the gate for the memory's clock pin, which no tree buffer will drive
  [$gate getInst] swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
  set iterm [[$gate getInst] findITerm CLK]
  lappend ::memory_clock_pins [list [$inst getName] [[$gate getInst] getName]]
  puts "Clock: [[$gate getInst] getName]/CLK, the gate of [$inst getName], taken off [[$iterm getNet] getName]"
  $iterm disconnect
}

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Take the forwarding flop off the clock
# It is fed from the link_clk port by a chain of its own once the tree is built. Left on the tree it would
# get a leaf buffer of its own, which would then drive nothing.
set forward_pins [get_pins -of_objects [get_cells u_clock_reset.forward_clk*] -filter "lib_pin_name==CLK"]
if {[llength $forward_pins] != 1} {
  utl::error FLW 913 "Clock: expected one forwarding flop, found [llength $forward_pins]"
}
set forward_iterm [sta::sta_to_db_pin $forward_pins]
puts "Clock: [[$forward_iterm getInst] getName]/CLK taken off [[$forward_iterm getNet] getName]"
$forward_iterm disconnect
