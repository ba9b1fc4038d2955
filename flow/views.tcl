if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
read_db $::env(KVX_ODB)

# abstract for the chip's floorplan
if {$::env(KVX_VIEW) eq "lef"} {
  set whole $::env(KVX_OUT).whole
  write_abstract_lef -bloat_occupied_layers $whole

  # The abstract blocks the whole outline on every layer, the keep-out too. The chip places the monitor there,
  # so its box is cut out of the obstructions on the layers that the database blocks over it (M1 to M4) and on
  # the cell layers, since no cell stands in it.
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set keepout {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend keepout [$blockage getBBox] }
  }
  if {[llength $keepout] != 1} { error "expected one hard placement blockage for the keep-out, found [llength $keepout]" }
  set box [lindex $keepout 0]
  set open_layers {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin] && [$shape xMax] == [$box xMax] \
        && [$shape yMax] == [$box yMax]} {
      lappend open_layers [[$shape getTechLayer] getName]
    }
  }
  if {[lsort $open_layers] ne {M1 M2 M3 M4}} { error "keep-out blocked on {$open_layers}, expected M1 to M4" }
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }] x0 y0 x1 y1

  set in [open $whole]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  set out [open $::env(KVX_OUT) w]
  set in_obs 0
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      puts $out $line
      continue
    }
    if {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> left bottom right top]} {
      set type [[$tech findLayer $layer] getType]
      if {$layer in $open_layers || $type ni {ROUTING CUT}} {
        if {$left != 0 || $bottom != 0 || $right < $x1 || $top < $y1} { error "obstruction on $layer is not the whole outline: $line" }
        foreach rect [list [list 0 0 $right $y0] [list 0 $y1 $right $top] [list 0 $y0 $x0 $y1] [list $x1 $y0 $right $y1]] {
          puts $out [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect { format %.3f $value }]]
        }
        incr cut
        continue
      }
    }
    if {[regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    puts $out $line
  }
  close $out
  file delete $whole
  if {$cut < 4} { error "keep-out cut out of $cut layers, expected M1 to M4 at least" }
  puts [format "keep-out %.3f %.3f %.3f %.3f um open on %d layers" $x0 $y0 $x1 $y1 $cut]
} else {
  # timing model or constraints of one mode at one corner, each in a session of its own so that no other
  # corner's delays leak in
  set corner $::env(KVX_CORNER)
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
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
  read_spef $::env(KVX_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(KVX_SDC)

  # constraints written out whole, with the port budgets that the built tree gives
  if {$::env(KVX_VIEW) eq "sdc"} {
    write_sdc $::env(KVX_OUT)
  } else {
    write_timing_model -library_name $::env(KVX_LIBRARY) -cell_name kvx_rx $::env(KVX_OUT)
  }
}
