# Synthesis and layout through global placement. Paths count from the repository root, and a stage is redone
# when the content of its inputs changes, which a stamp of their hashes records.

KVX_SYNTH_DIR := build/synth
KVX_FLOW_DIR := build/flow
KVX_RESULTS := $(KVX_FLOW_DIR)/results/asap7/kvx_rx/base
KVX_FINAL := $(KVX_FLOW_DIR)/results/asap7/kvx_rx/eco
KVX_REPORTS := $(KVX_FLOW_DIR)/reports/asap7/kvx_rx/base
KVX_LAYPNR := laypnr -threads 8 -no_init -exit

# The synthesis list without ICG*, so that repair can size the clock gates, and with SLVT barred from every
# cell that is not plain logic (the Vt policy in flow/config.mk).
KVX_SLVT_BARRED := DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL BUF*_ASAP7_75t_SL \
	HB*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL
KVX_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(KVX_FLOW_DIR) \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=8 \
	DONT_USE_CELLS='HB*xp67_ASAP7* SDF* DFFHQx4* DFFLQx4* $(KVX_SLVT_BARRED)'

# The stamp is written under a name of its own shell's and moved into place, so that two makes that check one
# stage at the same time cannot mix their writes.
define kvx_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$.new && { if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi; }
endef

.PHONY: synth floorplan place cts grt route eco final check-floorplan kvx-content
kvx-content:

# synthesis
synth: $(KVX_SYNTH_DIR)/kvx_rx.v

$(KVX_SYNTH_DIR)/inputs.sha256: kvx-content
	$(call kvx_stamp,$(sort $(wildcard rtl/*.sv)) $(wildcard constraints/*.sdc) tools/synth.tcl)

$(KVX_SYNTH_DIR)/kvx_rx.v: $(KVX_SYNTH_DIR)/inputs.sha256
	gatesyn --run-record $(KVX_SYNTH_DIR)/run.json tools/synth.tcl > $(KVX_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -40 $(KVX_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(KVX_SYNTH_DIR)/synth.log

# floorplan, pins from the table, memories, power grid and scan flops
floorplan: $(KVX_FLOW_DIR)/floorplan.done

$(KVX_FLOW_DIR)/floorplan.sha256: $(KVX_SYNTH_DIR)/kvx_rx.v kvx-content
	$(call kvx_stamp,$(KVX_SYNTH_DIR)/kvx_rx.v $(wildcard constraints/*.sdc) flow/config.mk flow/outline.tcl \
		flow/pins.tcl flow/pins_release_1_2.csv flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/layer_rc.tcl)

$(KVX_FLOW_DIR)/floorplan.done: $(KVX_FLOW_DIR)/floorplan.sha256
	$(KVX_FLOW) do-yosys do-1_synth do-floorplan
	KVX_ODB=$(KVX_RESULTS)/2_floorplan.odb KVX_DEF=$(KVX_RESULTS)/2_floorplan.def $(KVX_LAYPNR) flow/write_def.tcl
	cp $< $@

# global placement, scan chains and detailed placement
place: $(KVX_FLOW_DIR)/place.done

$(KVX_FLOW_DIR)/place.sha256: $(KVX_FLOW_DIR)/floorplan.done kvx-content
	$(call kvx_stamp,$(KVX_FLOW_DIR)/floorplan.done flow/config.mk flow/post_global_place.tcl flow/scan_stitch.tcl flow/memory_gates.tcl \
		flow/report_timing.tcl flow/picture.tcl)

$(KVX_FLOW_DIR)/place.done: $(KVX_FLOW_DIR)/place.sha256
	$(KVX_FLOW) do-place
	KVX_ODB=$(KVX_RESULTS)/3_place.odb KVX_DEF=$(KVX_RESULTS)/3_place.def $(KVX_LAYPNR) flow/write_def.tcl
	for mode in m400 m200 shift; do \
		KVX_ODB=$(KVX_RESULTS)/3_place.odb KVX_SDC=constraints/kvx_rx_$$mode.sdc \
			KVX_REPORT=$(KVX_FLOW_DIR)/timing_$$mode.rpt $(KVX_LAYPNR) flow/report_timing.tcl || exit 1; \
	done
	QT_QPA_PLATFORM=offscreen KVX_DEF=$(KVX_RESULTS)/3_place.def KVX_IMAGE=$(KVX_FLOW_DIR)/kvx_rx_place.png \
		openroad -no_init -exit flow/picture.tcl
	cp $< $@

# floorplan and scan targets held against the placed design
check-floorplan: $(KVX_FLOW_DIR)/place.done
	KVX_DEF=$(KVX_RESULTS)/3_place.def KVX_NETLIST=$(KVX_SYNTH_DIR)/kvx_rx.v KVX_FLOW_CONFIG=flow/config.mk \
		openroad -no_init -exit scripts/check_floorplan.tcl

# Setup paths by class in every mode at the slow corner, for the placed design (ideal clocks), the first tree and
# global route (both with the built tree), each stage with its own wire estimate: PATH_STAGE=place, cts or grt.
PATH_STAGE ?= place
KVX_PATH_ODB = $(KVX_RESULTS)/$(if $(filter place,$(1)),3_place,$(if $(filter cts,$(1)),4_cts,5_1_grt)).odb
KVX_PATH_CLASSES := build/classes

.PHONY: path-classes
path-classes: $(KVX_FLOW_DIR)/$(PATH_STAGE).done scripts/path_classes.tcl
	@mkdir -p $(KVX_PATH_CLASSES)
	for mode in m400 m200 shift; do \
		KVX_ODB=$(call KVX_PATH_ODB,$(PATH_STAGE)) KVX_SDC=constraints/kvx_rx_$$mode.sdc \
			KVX_TREE=$(if $(filter place,$(PATH_STAGE)),0,1) \
			KVX_PARASITICS=$(if $(filter grt,$(PATH_STAGE)),global_routing,placement) \
			KVX_REPORT=$(KVX_PATH_CLASSES)/$(PATH_STAGE)_$$mode.txt $(KVX_LAYPNR) scripts/path_classes.tcl \
			> $(KVX_PATH_CLASSES)/$(PATH_STAGE)_$$mode.log 2>&1 || { tail -5 $(KVX_PATH_CLASSES)/$(PATH_STAGE)_$$mode.log; exit 1; }; \
		cat $(KVX_PATH_CLASSES)/$(PATH_STAGE)_$$mode.txt; \
	done

# from the clock tree on, the flow reads the later stages' settings on top of the common ones
KVX_LOGS := $(KVX_FLOW_DIR)/logs/asap7/kvx_rx/base
# The tree is built from BUFx12f at the root and BUFx6f to BUFx12f below it. laypnr's tree builder trades skew
# for slack unless -max_skew bounds it, and the 40 ps bound leaves half of the 80 ps target to routing and OCV.
KVX_CTS_ARGS := -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
	-max_skew 40 -max_slew 70
KVX_FLOW_ROUTE = $(subst flow/config.mk,flow/config_route.mk,$(KVX_FLOW)) CTS_ARGS='$(KVX_CTS_ARGS)'

# spare cells, clock trees, memories on the register leaves, timing repair at both corners
cts: $(KVX_FLOW_DIR)/cts.done

$(KVX_FLOW_DIR)/cts.sha256: $(KVX_FLOW_DIR)/place.done kvx-content
	$(call kvx_stamp,$(KVX_FLOW_DIR)/place.done flow/config.mk flow/config_route.mk flow/spares.tcl flow/cts.tcl \
		flow/post_cts.tcl flow/modes.tcl $(wildcard constraints/*.sdc))

$(KVX_FLOW_DIR)/cts.done: $(KVX_FLOW_DIR)/cts.sha256
	$(KVX_FLOW_ROUTE) do-cts
	grep -h "^cts:" $(KVX_LOGS)/4_1_cts.log | tail -3
	KVX_ODB=$(KVX_RESULTS)/4_cts.odb KVX_DEF=$(KVX_RESULTS)/4_cts.def $(KVX_LAYPNR) flow/write_def.tcl
	cp $< $@

# global route with timing repair, held before detailed routing until it has no overflow
grt: $(KVX_FLOW_DIR)/grt.done

$(KVX_FLOW_DIR)/grt.sha256: $(KVX_FLOW_DIR)/cts.done kvx-content
	$(call kvx_stamp,$(KVX_FLOW_DIR)/cts.done flow/config.mk flow/config_route.mk flow/global_route.tcl flow/post_global_route.tcl \
		flow/modes.tcl $(wildcard constraints/*.sdc))

$(KVX_FLOW_DIR)/grt.done: $(KVX_FLOW_DIR)/grt.sha256
	$(KVX_FLOW_ROUTE) do-5_1_grt
	grep -h "GRT-9010\|GRT-9038\|GRT-9011" $(KVX_LOGS)/5_1_grt.log | tail -2
	cp $< $@

# detailed routing, antenna repair and fill cells
route: $(KVX_FLOW_DIR)/route.done

$(KVX_FLOW_DIR)/route.sha256: $(KVX_FLOW_DIR)/grt.done kvx-content
	$(call kvx_stamp,$(KVX_FLOW_DIR)/grt.done flow/config.mk flow/config_route.mk)

$(KVX_FLOW_DIR)/route.done: $(KVX_FLOW_DIR)/route.sha256
	$(KVX_FLOW_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# ECO on the routed database: hold endpoints of the mode in KVX_ECO_SDC, timed alone at the fast corner on the
# extraction, get a buffer each and are routed again, into the variant "eco" from which the final stages go on
KVX_FLOW_ECO = $(subst flow/config_route.mk,flow/config_eco.mk,$(KVX_FLOW_ROUTE))

eco: $(KVX_FLOW_DIR)/eco.done

$(KVX_FLOW_DIR)/eco.sha256: $(KVX_FLOW_DIR)/route.done kvx-content
	$(call kvx_stamp,$(KVX_FLOW_DIR)/route.done flow/config.mk flow/config_route.mk flow/config_eco.mk flow/eco.tcl \
		$(wildcard constraints/*.sdc))

$(KVX_FLOW_DIR)/eco.done: $(KVX_FLOW_DIR)/eco.sha256
	rm -rf $(KVX_FINAL)
	mkdir -p $(KVX_FINAL)
	cp $(KVX_RESULTS)/5_route.sdc $(KVX_FINAL)/5_route.sdc
	$(KVX_FLOW_ECO) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		KVX_ECO_INPUT=$(CURDIR)/$(KVX_RESULTS)/5_route.odb
	grep -h "^eco: worst\|^eco: .* endpoints" $(KVX_FLOW_DIR)/logs/asap7/kvx_rx/eco/5_4_eco.log
	cp $< $@

# final database, DEF, GDS, timing in every mode and pictures, all from the ECO variant
final: $(KVX_FLOW_DIR)/final.done

$(KVX_FLOW_DIR)/final.sha256: $(KVX_FLOW_DIR)/eco.done kvx-content
	$(call kvx_stamp,$(KVX_FLOW_DIR)/eco.done flow/config.mk flow/config_route.mk flow/report_modes.tcl \
		flow/picture.tcl $(wildcard constraints/*.sdc))

$(KVX_FLOW_DIR)/final.done: $(KVX_FLOW_DIR)/final.sha256
	$(KVX_FLOW_ROUTE) FLOW_VARIANT=eco do-finish
	$(KVX_FLOW_ROUTE) FLOW_VARIANT=eco do-gds
	for mode in m400 m200 shift; do \
		KVX_ODB=$(KVX_FINAL)/6_final.odb KVX_SDC=constraints/kvx_rx_$$mode.sdc \
			KVX_REPORT=$(KVX_FLOW_DIR)/final_timing_$$mode.rpt $(KVX_LAYPNR) flow/report_modes.tcl || exit 1; \
	done
	QT_QPA_PLATFORM=offscreen KVX_DEF=$(KVX_FINAL)/6_final.def KVX_IMAGE=$(KVX_FLOW_DIR)/kvx_rx_final.png \
		openroad -no_init -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen KVX_DEF=$(KVX_FINAL)/6_final.def KVX_IMAGE=$(KVX_FLOW_DIR)/kvx_rx_final_small.png \
		KVX_RESOLUTION=0.3125 openroad -no_init -exit flow/picture.tcl
	cp $< $@

# the final layout without signal wires, obstructions kept, for the floorplan check
$(KVX_FINAL)/6_final_placed.def: $(KVX_FLOW_DIR)/final.done flow/final_placed.tcl
	KVX_ODB=$(KVX_FINAL)/6_final.odb KVX_DEF=$@ $(KVX_LAYPNR) flow/final_placed.tcl > $(KVX_FLOW_DIR)/final_placed.log 2>&1 \
		|| { tail -20 $(KVX_FLOW_DIR)/final_placed.log; exit 1; }

# hand-off views from the final database: GDS, LEF, netlist, SPEF, and constraints and a timing model of each
# mode, every corner and mode in a session of its own, from the constraints in constraints/views, which set no
# driving cell on any input
KVX_VIEWS := build/views
KVX_VIEW_MODES := m400 m200 shift
KVX_FINAL_DONE := $(KVX_FLOW_DIR)/final.done
KVX_FINAL_SPEF := $(KVX_FLOW_DIR)/final_timing_m400.spef
KVX_VIEW_SCRIPTS := flow/views.tcl tools/timing_inputs.tcl
KVX_VIEW_RUN = KVX_ODB=$(KVX_FINAL)/6_final.odb KVX_SPEF=$(KVX_FINAL_SPEF) KVX_SCRIPT=flow/views.tcl \
	laypnr -threads 2 -no_init -exit tools/timing_inputs.tcl

.PHONY: views
views: $(KVX_VIEWS)/kvx_rx.gds $(KVX_VIEWS)/kvx_rx.lef $(KVX_VIEWS)/kvx_rx.v $(KVX_VIEWS)/kvx_rx.spef \
	$(foreach mode,$(KVX_VIEW_MODES),$(KVX_VIEWS)/kvx_rx_$(mode).sdc $(KVX_VIEWS)/kvx_rx_$(mode)_ss.lib \
	$(KVX_VIEWS)/kvx_rx_$(mode)_ff.lib)

$(KVX_VIEWS)/kvx_rx.gds: $(KVX_FINAL_DONE)
	@mkdir -p $(@D)
	cp $(KVX_FINAL)/6_final.gds $@

$(KVX_VIEWS)/kvx_rx.spef: $(KVX_FINAL_DONE)
	@mkdir -p $(@D)
	cp $(KVX_FINAL_SPEF) $@

$(KVX_VIEWS)/kvx_rx.v: $(KVX_FINAL_DONE) tools/checks_netlist.tcl
	@mkdir -p $(@D)
	KVX_ODB=$(KVX_FINAL)/6_final.odb KVX_NETLIST=$@ laypnr -threads 2 -no_init -exit tools/checks_netlist.tcl > $@.log 2>&1

$(KVX_VIEWS)/kvx_rx.lef: $(KVX_FINAL_DONE) $(KVX_VIEW_SCRIPTS)
	@mkdir -p $(@D)
	KVX_VIEW=lef KVX_OUT=$@ $(KVX_VIEW_RUN) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(KVX_VIEWS)/kvx_rx_%.sdc: $(KVX_FINAL_DONE) $(KVX_VIEW_SCRIPTS) constraints/views/kvx_rx_%.sdc constraints/views/kvx_rx_clocks.sdc
	@mkdir -p $(@D)
	KVX_VIEW=sdc KVX_CORNER=SS KVX_SDC=constraints/views/kvx_rx_$*.sdc KVX_OUT=$@ $(KVX_VIEW_RUN) > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }

$(KVX_VIEWS)/kvx_rx_%_ss.lib: $(KVX_FINAL_DONE) $(KVX_VIEW_SCRIPTS) constraints/views/kvx_rx_%.sdc constraints/views/kvx_rx_clocks.sdc
	@mkdir -p $(@D)
	KVX_VIEW=liberty KVX_CORNER=SS KVX_SDC=constraints/views/kvx_rx_$*.sdc KVX_LIBRARY=kvx_rx_$*_ss KVX_OUT=$@ \
		$(KVX_VIEW_RUN) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(KVX_VIEWS)/kvx_rx_%_ff.lib: $(KVX_FINAL_DONE) $(KVX_VIEW_SCRIPTS) constraints/views/kvx_rx_%.sdc constraints/views/kvx_rx_clocks.sdc
	@mkdir -p $(@D)
	KVX_VIEW=liberty KVX_CORNER=FF KVX_SDC=constraints/views/kvx_rx_$*.sdc KVX_LIBRARY=kvx_rx_$*_ff KVX_OUT=$@ \
		$(KVX_VIEW_RUN) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# the signed-off constraints of each mode written out in the same way, which the views check holds the hand-off
# constraints to
$(KVX_VIEWS)/check/kvx_rx_%_signoff.sdc: $(KVX_FINAL_DONE) $(KVX_VIEW_SCRIPTS) constraints/kvx_rx_%.sdc
	@mkdir -p $(@D)
	KVX_VIEW=sdc KVX_CORNER=SS KVX_SDC=constraints/kvx_rx_$*.sdc KVX_OUT=$@ $(KVX_VIEW_RUN) > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }
