set_mode M400
source $::env(KVX_FLOW_SDC)

# M200 and shift beside the main mode, each at both corners, so that repair sees their hold paths too
foreach {mode sdc} $::env(KVX_OTHER_MODES) {
  set_mode $mode
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  source $sdc
}

# Shift holds scan_en at 1, and OpenSTA passes no edge through a clock gate whose test enable is held, which
# would leave every register behind a gate untimed in shift. The flow therefore leaves scan_en free there, so
# that repair sees the shift paths into gated registers.
set_mode SHIFT
unset_case_analysis [get_ports scan_en]
set_mode M400
