set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL SRAM} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
  read_lef $platform/$macro.lef
}
read_def $::env(KVX_IR_INPUT)
set block [ord::get_db_block]

# Banks without a hold select load on every edge once their gate opens, so KVX_IR_CLOSED can list them
# (instance patterns) to keep the workload's function.
set closed {}
if {[info exists ::env(KVX_IR_CLOSED)] && $::env(KVX_IR_CLOSED) ne ""} {
  set list_file [open $::env(KVX_IR_CLOSED)]
  foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend closed $line
    }
  }
  close $list_file
}

# tie-high drivers that feed no port
set ties {}
foreach inst [$block getInsts] {
  if {![string match TIEHI* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm H] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  lassign [$inst getLocation] x y
  lappend ties [list $x $y $net]
}
puts "ir: [llength $ties] tie-high nets available"

# The clock gate wrappers hold their cell as u_cell. The glitch-free muxes use bare ICG cells under other
# names and are left alone.
set opened 0
set kept 0
set matched [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![string match *.u_cell $name]} continue

  set keep 0
  foreach pattern $closed {
    if {[string match $pattern $name]} {
      set keep 1
      dict incr matched $pattern
      break
    }
  }
  if {$keep} {
    incr kept
    continue
  }

  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach tie $ties {
    lassign $tie tx ty net
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  set enable [$inst findITerm ENA]
  set old [$enable getNet]
  $enable disconnect
  $enable connect $best
  incr opened
  puts "ir: open $name [$old getName] -> [$best getName] [format %.1f [expr {$best_distance / 1000.0}]] um"
}

foreach pattern $closed {
  if {![dict exists $matched $pattern]} {
    error "ir: pattern $pattern matches no clock gate"
  }
}
puts "ir: $opened gates opened, $kept kept"

write_def $::env(KVX_IR_OUTPUT)
