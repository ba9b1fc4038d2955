set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# one corner a session
set corner $::env(KVX_CORNER)
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_def $::env(KVX_DEF)
set ::clock_tree_built 1
read_sdc $::env(KVX_SDC)

# extracted parasitics on a routed layout, else the flow's estimate from placement with clock wires on M5
if {$::env(KVX_SPEF) ne ""} {
  read_spef $::env(KVX_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# Each domain is the fan-out of its scan mux through the tree's buffers and inverters. The select
# synchronizers inside the muxes are clocked ahead of them and belong to no domain.
set roots {core u_clock_reset.u_core_scan_mux.u_merge net u_clock_reset.u_net_scan_mux.u_merge
           apb u_clock_reset.u_apb_scan_mux.u_merge}
set out [open $::env(KVX_ARRIVALS) w]
puts $out "domain,pin,kind,arrival_ps"
foreach {domain root} $roots {
  set root_inst [$block findInst $root]
  if {$root_inst eq "NULL"} { error "no clock root $root" }
  set pending [list [[$root_inst findITerm Y] getNet]]
  set sinks 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
        continue
      }

      # a clock gate is part of the tree, and its sinks are the registers and memory pins behind it
      if {[string match ICG* [$master getName]] && $pin_name eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
        if {$next ne "NULL"} { lappend pending $next }
        continue
      }
      if {[$master isBlock]} {
        set kind memory
      } elseif {$pin_name eq "CLK"} {
        set kind register
      } else {
        error "clock net [$net getName] reaches [$inst getName]/$pin_name, which is neither a register nor a memory"
      }
      set pin [get_pins [$inst getName]/$pin_name]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "no arrival at [$inst getName]/$pin_name"
      }
      puts $out [format "%s,%s/%s,%s,%.2f" $domain [$inst getName] $pin_name $kind $arrival]
      incr sinks
    }
  }
  puts "clock arrivals: $domain $sinks sinks"
}
close $out
