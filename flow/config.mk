KVX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = kvx_rx
export DESIGN_NICKNAME = kvx_rx
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(KVX_ROOT)/build/synth/kvx_rx.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(KVX_ROOT)/constraints/kvx_rx_m400.sdc
# Vt policy of the 1.25 GHz grade: SLVT is open to logic cells only. Flip-flops, latches, clock gates, buffers,
# delay cells and clock inverters stay RVT or LVT in synthesis and from placement on, so the tree, hold and repair
# buffers never take SLVT, and the Vt mix check holds SLVT at or below 32% of cells after synthesis and placement.
# The floorplan stage's timing repair, ahead of the scan swap, still turns a few flip-flops to SLVT.
export ASAP7_USE_VT = RVT LVT SLVT

# memories
KVX_MACROS = fakeregfile_128x64 fakeram7_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(KVX_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(KVX_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners, setup at the slow one and hold at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(KVX_ROOT)/flow/layer_rc.tcl

# floorplan, with the outline frozen at RTL freeze (52% of the synthesized area on a 1.6:1 die)
export DIE_AREA = 0 0 193.104 120.690
export CORE_AREA = 2.160 2.160 190.944 118.530
export PRE_FLOORPLAN_TCL = $(KVX_ROOT)/flow/outline.tcl
export KVX_UTILIZATION = 0.52
export KVX_ASPECT = 1.6
export KVX_CORE_MARGIN = 2.16
export POST_FLOORPLAN_TCL = $(KVX_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(KVX_ROOT)/flow/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(KVX_ROOT)/flow/pdn.tcl

# every signal pin fixed at release 1.2's place before placement, so the pin placer has none left to place
export FOOTPRINT_TCL = $(KVX_ROOT)/flow/pins.tcl

# routing layers, signals up to M7 and the supply mesh above it
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(KVX_ROOT)/flow/post_global_place.tcl
export KVX_SCAN_CHAINS = 16
