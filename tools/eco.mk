# Release 1.4.1: synthesis of the patched copy by the same script, run inside the copy so that its relative paths
# find the copy's sources
KVX_ECO_SYNTH := $(KVX_ECO_DESIGN)/build/synth

.PHONY: eco-synth
eco-synth: $(KVX_ECO_SYNTH)/kvx_rx.v

$(KVX_ECO_SYNTH)/kvx_rx.v: $(KVX_ECO_DESIGN)/design.json tools/synth.tcl
	@mkdir -p $(@D)
	cd $(KVX_ECO_DESIGN) && gatesyn --run-record build/synth/run.json $(CURDIR)/tools/synth.tcl > build/synth/synth.log 2>&1 \
		|| { tail -40 build/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(KVX_ECO_SYNTH)/synth.log

# The metal-only ECO on release 1.4's final DEF, in a flow folder of its own, stage by stage with a DEF after
# each. laypnr runs every step.
KVX_ECO_FLOW := $(KVX_ECO)/flow
KVX_ECO_RESULTS := $(KVX_ECO_FLOW)/results/asap7/kvx_rx/drop
KVX_ECO_START := $(KVX_FLOW_DIR)/results/asap7/kvx_rx/eco/6_final.def
KVX_FLOW_DROP = $(subst $(CURDIR)/$(KVX_FLOW_DIR),$(CURDIR)/$(KVX_ECO_FLOW),$(KVX_FLOW_ROUTE)) FLOW_VARIANT=drop
KVX_ECO_RUN = $(KVX_FLOW_DROP) run RUN_SCRIPT=$(CURDIR)/flow/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: eco-connect
eco-connect: $(KVX_ECO_FLOW)/connect.done

# spare gates taken off their ties and wired to the changed registers, with no cell added, moved or resized
$(KVX_ECO_FLOW)/connect.sha256: kvx-content
	$(call kvx_stamp,$(KVX_ECO_START) flow/eco_connect.tcl flow/config.mk flow/config_route.mk)

$(KVX_ECO_FLOW)/connect.done: $(KVX_ECO_FLOW)/connect.sha256
	test -f $(KVX_ECO_START)
	$(call KVX_ECO_RUN,eco_connect.tcl,1_connect) KVX_ECO_START=$(CURDIR)/$(KVX_ECO_START) \
		KVX_ECO_CHANGED=$(CURDIR)/$(KVX_ECO_FLOW)/changed_nets.txt KVX_ECO_CONNECTED=$(CURDIR)/$(KVX_ECO_FLOW)/1_connect.def \
		KVX_ECO_NETLIST=$(CURDIR)/$(KVX_ECO_FLOW)/1_connect.v > $(KVX_ECO_FLOW)/1_connect.log 2>&1 \
		|| { tail -20 $(KVX_ECO_FLOW)/1_connect.log; exit 1; }
	grep -h "^eco:" $(KVX_ECO_FLOW)/1_connect.log
	cp $< $@

# The changed nets routed alone on M5 and below, every other net held, after the check that none of them is
# wired above M5 in the start layout
.PHONY: eco-route
eco-route: $(KVX_ECO_FLOW)/route.done

$(KVX_ECO_FLOW)/route.sha256: $(KVX_ECO_FLOW)/connect.done $(KVX_ECO_FLOW)/proof.done kvx-content
	$(call kvx_stamp,$(KVX_ECO_FLOW)/connect.done flow/eco_route.tcl flow/eco_obstructions.tcl scripts/eco_layers.py \
		scripts/eco_splice.py)

$(KVX_ECO_FLOW)/route.done: $(KVX_ECO_FLOW)/route.sha256
	python3 scripts/eco_layers.py $(KVX_ECO_START) $(KVX_ECO_FLOW)/changed_nets.txt | tee $(KVX_ECO_FLOW)/layers.txt; \
		test $${PIPESTATUS[0]} -eq 0
	$(call KVX_ECO_RUN,eco_route.tcl,2_route) KVX_ECO_INPUT=$(CURDIR)/$(KVX_ECO_FLOW)/1_connect.def \
		KVX_ECO_CHANGED=$(CURDIR)/$(KVX_ECO_FLOW)/changed_nets.txt KVX_ECO_DRC=$(CURDIR)/$(KVX_ECO_FLOW)/2_route_drc.rpt \
		KVX_ECO_OUTPUT=$(CURDIR)/$(KVX_ECO_FLOW)/2_route_scratch.def > $(KVX_ECO_FLOW)/2_route.log 2>&1 \
		|| { tail -20 $(KVX_ECO_FLOW)/2_route.log; exit 1; }
	grep -h "^eco:\|Number of violations" $(KVX_ECO_FLOW)/2_route.log | tail -4
	python3 scripts/eco_splice.py $(KVX_ECO_FLOW)/1_connect.def $(KVX_ECO_FLOW)/2_route_scratch.def \
		$(KVX_ECO_FLOW)/changed_nets.txt $(KVX_ECO_FLOW)/2_route.def
	cp $< $@

# Pre-route proof of the connected netlist, in two steps: eqcheck proves the patched RTL against its synthesis,
# and sign-off's equiv proves the connected DEF against that synthesis register by register. The route stage
# waits for both. eqcheck alone on the connected netlist was inconclusive (the spare flops and the kept c3_duplicate
# register have no partner, and its budget ran out).
KVX_EQ_ECO_DIR := $(shell readlink -f build)/eq_eco

.PHONY: eco-proof kvx-eq-eco-rtl
eco-proof: $(KVX_ECO_FLOW)/proof.done

$(KVX_ECO_FLOW)/proof.done: $(KVX_ECO_FLOW)/connect.done $(KVX_ECO_SYNTH)/kvx_rx.v tools/eq_rtl.yaml $(KVX_ECO_CONFIG)
	rm -rf $(KVX_EQ_ECO_DIR)
	mkdir -p $(KVX_EQ_ECO_DIR)/in
	cp $(KVX_ECO_SYNTH)/kvx_rx.v $(KVX_EQ_ECO_DIR)/in/synth.v
	cp -r $(KVX_ECO_SYNTH)/stages $(KVX_EQ_ECO_DIR)/in/stages
	cd $(KVX_ECO_DESIGN) && gatesyn ref --top kvx_rx $(addprefix --lib ,$(KVX_EQ_LIBS)) --findings $(KVX_EQ_ECO_DIR)/findings.txt \
		-o $(KVX_EQ_ECO_DIR)/in/ref.v rtl/kvx_pkg.sv $$(ls rtl/*.sv | grep -v kvx_pkg.sv | sort) > $(KVX_EQ_ECO_DIR)/ref.log 2>&1
	$(MAKE) --no-print-directory KVX_EQ_DIR=$(KVX_EQ_ECO_DIR) kvx-eq-eco-rtl
	signoff run $(KVX_ECO_CONFIG) --only equiv -D layout=$(KVX_ECO_FLOW)/1_connect.def -j $(JOBS) \
		--out build/signoff/eco_connected
	touch $@

kvx-eq-eco-rtl:
	$(call kvx_eq_job,tools/eq_rtl.yaml,,rtl)
	$(call kvx_eq_run,rtl,0)

# final database, DEF and GDS, timing of every mode on the extraction, and pictures
.PHONY: eco-final eco-views
eco-final: $(KVX_ECO_FLOW)/final.done

$(KVX_ECO_FLOW)/final.sha256: $(KVX_ECO_FLOW)/route.done kvx-content
	$(call kvx_stamp,$(KVX_ECO_FLOW)/route.done flow/eco_final.tcl flow/eco_placed.tcl flow/eco_obstructions.tcl \
		flow/report_modes.tcl flow/picture.tcl $(wildcard constraints/*.sdc))

$(KVX_ECO_FLOW)/final.done: $(KVX_ECO_FLOW)/final.sha256
	$(call KVX_ECO_RUN,eco_final.tcl,3_final) KVX_ECO_INPUT=$(CURDIR)/$(KVX_ECO_FLOW)/2_route.def \
		> $(KVX_ECO_FLOW)/3_final.log 2>&1 || { tail -20 $(KVX_ECO_FLOW)/3_final.log; exit 1; }
	$(call KVX_ECO_RUN,eco_placed.tcl,3_placed) > $(KVX_ECO_FLOW)/3_placed.log 2>&1 \
		|| { tail -20 $(KVX_ECO_FLOW)/3_placed.log; exit 1; }
	$(KVX_FLOW_DROP) do-gds > $(KVX_ECO_FLOW)/3_gds.log 2>&1 || { tail -20 $(KVX_ECO_FLOW)/3_gds.log; exit 1; }
	for mode in m400 m200 shift; do \
		KVX_ODB=$(KVX_ECO_RESULTS)/6_final.odb KVX_SDC=constraints/kvx_rx_$$mode.sdc \
			KVX_REPORT=$(KVX_ECO_FLOW)/final_timing_$$mode.rpt $(KVX_LAYPNR) flow/report_modes.tcl \
			> $(KVX_ECO_FLOW)/final_timing_$$mode.log 2>&1 || { tail -20 $(KVX_ECO_FLOW)/final_timing_$$mode.log; exit 1; }; \
		sed -n 2,5p $(KVX_ECO_FLOW)/final_timing_$$mode.rpt; \
	done
	QT_QPA_PLATFORM=offscreen KVX_DEF=$(KVX_ECO_RESULTS)/6_final.def KVX_IMAGE=$(KVX_ECO_FLOW)/kvx_rx_final.png \
		openroad -no_init -exit flow/picture.tcl > $(KVX_ECO_FLOW)/picture.log 2>&1
	rm -rf $(KVX_ECO)/views
	cp $< $@

# hand-off views of the ECO's layout, by the rules of release 1.4 pointed at it
KVX_ECO_LAYOUT := KVX_FINAL=$(KVX_ECO_RESULTS) KVX_FINAL_DONE=$(KVX_ECO_FLOW)/final.done \
	KVX_FINAL_SPEF=$(KVX_ECO_FLOW)/final_timing_m400.spef KVX_VIEWS=$(KVX_ECO)/views

eco-views: $(KVX_ECO_FLOW)/final.done
	$(MAKE) --no-print-directory views $(KVX_ECO_LAYOUT)
