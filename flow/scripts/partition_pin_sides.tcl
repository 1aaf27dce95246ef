# Partition pin sides

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Link side on the west edge
set_io_pin_constraint -region left:* -pin_names [port_names {link_clk east_clk link_rst_n east_rst_n scan_en scan_in* scan_out*}]
set_io_pin_constraint -region left:* -pin_names [port_names {req_* rxd_* rsp_* txd_*}]

# East streams on the east edge
set_io_pin_constraint -region right:* -group -order -pin_names [port_names {in_valid in_ready in_last in_data*}]
set_io_pin_constraint -region right:* -group -order -pin_names [port_names {out_valid out_ready out_last out_data*}]
