include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree, with the memories hung on the register leaves afterwards
export PRE_CTS_TCL = $(KVX_ROOT)/flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(KVX_ROOT)/flow/post_cts.tcl
export KVX_FLOW_SDC = $(KVX_ROOT)/constraints/kvx_rx_m400.sdc
export KVX_OTHER_MODES = M200 $(KVX_ROOT)/constraints/kvx_rx_m200.sdc SHIFT $(KVX_ROOT)/constraints/kvx_rx_shift.sdc

# timing repair from the tree on, hold at both corners
export HOLD_SLACK_MARGIN = 15

# global route, with the memory pin edges kept clear of vias
export PRE_GLOBAL_ROUTE_TCL = $(KVX_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(KVX_ROOT)/flow/post_global_route.tcl
