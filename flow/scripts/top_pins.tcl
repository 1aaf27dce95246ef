# Top-level pin sides

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Link layer on the west edge
set_io_pin_constraint -region left:* -pin_names [port_names {link_clk link_rst_n east_rst_n}]
set_io_pin_constraint -region left:* -group -order -pin_names [port_names {link_rx_valid link_rx_last link_rx_ready link_rx_data*}]
set_io_pin_constraint -region left:* -group -order -pin_names [port_names {link_tx_valid link_tx_last link_tx_ready link_tx_data*}]

# Bridge on the east edge
set_io_pin_constraint -region right:* -pin_names [port_names {east_clk_out east_rx_valid east_rx_last east_rx_ready east_tx_valid east_tx_last east_tx_ready}]
set_io_pin_constraint -region right:* -group -order -pin_names [port_names {east_rx_data*}]
set_io_pin_constraint -region right:* -group -order -pin_names [port_names {east_tx_data*}]

# Test ports over the west strip
set test_end [expr {2 * $::env(WEST_STRIP_UM)}]
set_io_pin_constraint -region top:0-$test_end -pin_names [port_names {scan_mode scan_en scan_in* scan_out*}]
