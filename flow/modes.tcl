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

# main mode again
set_mode M400
