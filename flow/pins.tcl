set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

proc span {edge from to length} {
  format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]
}

# west edge, the port stream with the MAC clocks in the middle, next to their rate mux
set_io_pin_constraint -pin_names [port_names {net400_clk net200_clk net_rst_n net_rate_sel}] -region [span left 0.45 0.55 $die_height]
set_io_pin_constraint -pin_names [port_names rx_*] -region left:*

# east edge, NoC write
set_io_pin_constraint -pin_names [port_names noc_*] -region right:*

# north edge, APB in the north-west and events and reports in the north-east corner
set_io_pin_constraint -pin_names [port_names {apb_* pclk preset_n}] -region [span top 0.02 0.24 $die_width]
set_io_pin_constraint -pin_names [port_names {evt_* rtx_*}] -region [span top 0.86 0.98 $die_width]

# south edge, scan west of the landing row and the core clock east of the translator
set_io_pin_constraint -pin_names [port_names {scan_*}] -region [span bottom 0.02 0.24 $die_width]
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] -region [span bottom 0.80 0.90 $die_width]
