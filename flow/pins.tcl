proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# PIN SIDES
set_io_pin_constraint -region top:* -pin_names [port_names {axi_* apb_* pclk presetn}]
set_io_pin_constraint -region left:* -pin_names [port_names {cmd_* clk rst_n}]
set_io_pin_constraint -region right:* -pin_names [port_names {pred_*}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_* test_mode}]
