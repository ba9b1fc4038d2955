set ports $::env(KVX_PORTS)
set clock_ports {core_clk net400_clk net200_clk pclk scan_clk}

# block flat on its netlist and extraction, or the timing model alone in a wrapper
if {$::env(KVX_ROLE) eq "flat"} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set corner $::env(KVX_CORNER)
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {SIMPLE AO OA} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $::env(KVX_NETLIST)
  link_design kvx_rx
  read_spef $::env(KVX_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(KVX_SDC)

  # output loads as the constraints set them, for the model's run
  set out [open $::env(KVX_LOADS) w]
  foreach name $ports {
    set port [get_ports $name]
    if {[get_property $port direction] eq "output"} {
      puts $out "$name [sta::port_ext_pin_cap $port max]"
    }
  }
  close $out
} else {
  read_liberty $::env(KVX_MODEL)

  # The wrapper drives the model's pins straight from its own ports, so that both sides see the same port
  # transition (none) and the same load.
  set wrapper [file rootname $::env(KVX_ARCS)]_wrapper.v
  set out [open $wrapper w]
  # A bit of a bus (scan_in[0]) brings the whole bus into the wrapper.
  set names {}
  set declarations {}
  foreach name [concat $clock_ports $ports] {
    set pin [get_lib_pins -quiet */kvx_rx/$name]
    if {![llength $pin]} { error "the model has no pin $name" }
    set width ""
    if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
      set name $bus
      set width "\[[expr {[llength [get_lib_pins */kvx_rx/$bus\[*\]]] - 1}]:0\] "
    }
    if {$name in $names} continue
    lappend names $name
    lappend declarations "  [get_property $pin direction] $width$name;"
  }
  puts $out "module kvx_rx_check ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out "  kvx_rx block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design kvx_rx_check

  foreach name $clock_ports {
    create_clock -name $name -period 10000 [get_ports $name]
  }
  set_propagated_clock [all_clocks]

  # The model's delay arcs carry no derate, and the chip times them with its own 5% OCV, as here. Its check
  # arcs already hold the block's OCV, and a cell-delay derate leaves them as they are.
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  foreach name $ports {
    set port [get_ports $name]
    foreach clock $clock_ports {
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock -add_delay $port
      } else {
        set_output_delay 0 -clock $clock -add_delay $port
      }
    }
  }

  # loads as the flat run found them
  set in [open $::env(KVX_LOADS)]
  foreach {name load} [read $in] {
    set_load [expr {$load * 1e15}] [get_ports $name]
  }
  close $in
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Each input arc is the check at the register less the port's own arrival: data delay from the port, less
# the capture clock's latency from its port, plus the register's setup or hold time, the worst over every
# register that the port reaches. Each output arc is the arrival at the port from the launching clock edge.
set out [open $::env(KVX_ARCS) w]
puts $out "port,clock,check,edge,arc_ps,endpoint"
foreach name $ports {
  set port [get_ports $name]
  set input [expr {[get_property $port direction] eq "input"}]
  foreach delay {max min} {
    foreach edge {rise fall} {
      if {$input} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1]
      }
      set worst {}
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        if {$input} {
          if {![$end is_check]} continue
          set clock [get_name [$end target_clk]]
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set latency [$end target_clk_delay]
          set arc [expr {$delay eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
          set check [expr {$delay eq "max" ? "setup" : "hold"}]
        } else {
          if {![$end is_output_delay]} continue
          set clock [get_name [get_property $end startpoint_clock]]
          set arc [$end data_arrival_time]
          set check [expr {$delay eq "max" ? "output_late" : "output_early"}]
        }

        # the early output arc is the shortest arrival, every other the largest
        set key $clock,$check
        set sign [expr {$check eq "output_early" ? -1 : 1}]
        if {![dict exists $worst $key] || $sign * $arc > $sign * [lindex [dict get $worst $key] 0]} {
          set at [expr {$input ? [$end pin] : [get_property $end startpoint]}]
          dict set worst $key [list $arc [get_full_name $at]]
        }
      }
      dict for {key value} $worst {
        lassign [split $key ,] clock check
        puts $out [join [list $name $clock $check $edge [ps [lindex $value 0]] [lindex $value 1]] ,]
      }
    }
  }
}
close $out

# worst slack at the ports in the block, for the integration notes
if {$::env(KVX_ROLE) eq "flat"} {
  set out [open $::env(KVX_MARGINS) w]
  puts $out "side,check,slack_ps,startpoint,endpoint"
  foreach side {inputs outputs} {
    foreach delay {max min} {
      if {$side eq "inputs"} {
        set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay $delay -group_path_count 1]
      } else {
        set ends [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 1]
      }
      set ends [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]]
      if {![llength $ends]} { error "no $delay path at the $side" }
      set end [lindex $ends 0 1]
      puts $out [join [list $side [expr {$delay eq "max" ? "setup" : "hold"}] [ps [$end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] ,]
    }
  }
  close $out
}
