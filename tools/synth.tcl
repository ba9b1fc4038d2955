set out build/synth
file mkdir $out
set_thread_count 8

# slow corner, RVT, LVT and SLVT, memories last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and the layout swaps every other flop for its scan flop. The HB delay cells stay
# barred because hold repair hung HB1xp67 on landing memory pins past the slew limit.
set_dont_use {HB*xp67_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
# SLVT for logic cells only, as the layout's list has it
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL}

set sources [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/kvx_pkg.sv]
read_rtl -top kvx_rx rtl/kvx_pkg.sv {*}$sources

# registers as written, so that the layout's netlist can be proved against the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n net_rst_n preset_n}

read_sdc -read_dir /opt/signoff constraints/kvx_rx_m400.sdc

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/kvx_rx.v
