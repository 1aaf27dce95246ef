# Top clock tree preparation

set block [ord::get_db_block]

# Take the memories off the clock
# The tree builder would put the descriptor memories on the partitions' macro tree and clock them well ahead of
# the registers. Their clock pins are hung on the register tree once it is built.
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::memory_clock_pins [$inst getName]
  puts "Clock: [$inst getName]/clk taken off [[$iterm getNet] getName]"
  $iterm disconnect
}

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
