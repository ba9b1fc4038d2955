# Synthesis and layout through global placement. Paths count from the repository root, and a stage is redone
# when the content of its inputs changes, which a stamp of their hashes records.

KVX_SYNTH_DIR := build/synth
KVX_FLOW_DIR := build/flow
KVX_RESULTS := $(KVX_FLOW_DIR)/results/asap7/kvx_rx/base
KVX_REPORTS := $(KVX_FLOW_DIR)/reports/asap7/kvx_rx/base
KVX_LAYPNR := laypnr -threads 8 -no_init -exit

KVX_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(KVX_FLOW_DIR) \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=8 \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*'

define kvx_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place check-floorplan kvx-content
kvx-content:

# synthesis
synth: $(KVX_SYNTH_DIR)/kvx_rx.v

$(KVX_SYNTH_DIR)/inputs.sha256: kvx-content
	$(call kvx_stamp,$(sort $(wildcard rtl/*.sv)) $(wildcard constraints/*.sdc) tools/synth.tcl)

$(KVX_SYNTH_DIR)/kvx_rx.v: $(KVX_SYNTH_DIR)/inputs.sha256
	gatesyn --run-record $(KVX_SYNTH_DIR)/run.json tools/synth.tcl > $(KVX_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -40 $(KVX_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(KVX_SYNTH_DIR)/synth.log

# floorplan, memories, power grid and scan flops
floorplan: $(KVX_FLOW_DIR)/floorplan.done

$(KVX_FLOW_DIR)/floorplan.sha256: $(KVX_SYNTH_DIR)/kvx_rx.v kvx-content
	$(call kvx_stamp,$(KVX_SYNTH_DIR)/kvx_rx.v $(wildcard constraints/*.sdc) flow/config.mk flow/outline.tcl \
		flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/layer_rc.tcl)

$(KVX_FLOW_DIR)/floorplan.done: $(KVX_FLOW_DIR)/floorplan.sha256
	$(KVX_FLOW) do-yosys do-1_synth do-floorplan
	KVX_ODB=$(KVX_RESULTS)/2_floorplan.odb KVX_DEF=$(KVX_RESULTS)/2_floorplan.def $(KVX_LAYPNR) flow/write_def.tcl
	cp $< $@

# pins, global placement, scan chains and detailed placement
place: $(KVX_FLOW_DIR)/place.done

$(KVX_FLOW_DIR)/place.sha256: $(KVX_FLOW_DIR)/floorplan.done kvx-content
	$(call kvx_stamp,$(KVX_FLOW_DIR)/floorplan.done flow/config.mk flow/pins.tcl flow/scan_stitch.tcl \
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
