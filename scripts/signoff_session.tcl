# Sign-off timing session of one level

# Read the level as a sign-off run has it
# The libraries, database, parasitics and constraints come from HB_LIBS, HB_ODB, HB_SPEF and HB_SDC, one mode
# and corner a session (HB_MODE, HB_CORNER). Without parasitics the wires are estimated from placement.
suppress_message STA 1212
foreach lib $::env(HB_LIBS) {
  read_liberty $lib
}
read_db $::env(HB_ODB)
if {$::env(HB_SPEF) ne ""} {
  set divider [lindex [exec grep -m1 DIVIDER $::env(HB_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(HB_SPEF)
  sta::set_path_divider /
}

# The constraints count their port budgets from the built tree
set ::SIGNOFF_CORNER $::env(HB_CORNER)
set ::env(SIGNOFF_CORNER) $::env(HB_CORNER)
set ::SIGNOFF_MODE $::env(HB_MODE)
set ::env(SIGNOFF_MODE) $::env(HB_MODE)
set ::clock_tree_built 1
foreach sdc $::env(HB_SDC) {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
if {$::env(HB_SPEF) eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
