# Release 1.3: synthesis of the patched copy by the same script, run inside the copy so that its relative paths
# find the copy's sources

KVX_ECO_SYNTH := $(KVX_ECO_DESIGN)/build/synth

.PHONY: eco-synth
eco-synth: $(KVX_ECO_SYNTH)/kvx_rx.v

$(KVX_ECO_SYNTH)/kvx_rx.v: $(KVX_ECO_DESIGN)/design.json tools/synth.tcl
	@mkdir -p $(@D)
	cd $(KVX_ECO_DESIGN) && gatesyn --run-record build/synth/run.json $(CURDIR)/tools/synth.tcl > build/synth/synth.log 2>&1 \
		|| { tail -40 build/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(KVX_ECO_SYNTH)/synth.log

# The ECO on release 1.2's final DEF, in a flow folder of its own, stage by stage with a DEF after each. laypnr
# runs every step.
KVX_ECO_FLOW := $(KVX_ECO)/flow
KVX_ECO_RESULTS := $(KVX_ECO_FLOW)/results/asap7/kvx_rx/clear
KVX_ECO_START := $(KVX_FLOW_DIR)/results/asap7/kvx_rx/eco/6_final.def
KVX_FLOW_CLEAR = $(subst $(CURDIR)/$(KVX_FLOW_DIR),$(CURDIR)/$(KVX_ECO_FLOW),$(KVX_FLOW_ROUTE)) FLOW_VARIANT=clear
KVX_ECO_RUN = $(KVX_FLOW_CLEAR) run RUN_SCRIPT=$(CURDIR)/flow/$(1) RUN_LOG_NAME_STEM=$(2)

# hold margin of the repair at FF, as the hold ECO of release 1.2 keeps
KVX_ECO_HOLD_MARGIN := 12

.PHONY: eco-place eco-route eco-repair eco-final eco-views
eco-place: $(KVX_ECO_FLOW)/place.done
eco-route: $(KVX_ECO_FLOW)/route.done
eco-repair: $(KVX_ECO_FLOW)/repair.done
eco-final: $(KVX_ECO_FLOW)/final.done

# the changed logic into the start layout, placed with every start cell locked
$(KVX_ECO_FLOW)/place.sha256: kvx-content
	$(call kvx_stamp,$(KVX_ECO_START) flow/eco_clear_place.tcl flow/eco_clear_legalize.tcl flow/config.mk flow/config_route.mk)

$(KVX_ECO_FLOW)/place.done: $(KVX_ECO_FLOW)/place.sha256
	test -f $(KVX_ECO_START)
	$(call KVX_ECO_RUN,eco_clear_place.tcl,1_place) KVX_ECO_START=$(CURDIR)/$(KVX_ECO_START) \
		KVX_ECO_CHANGED=$(CURDIR)/$(KVX_ECO_FLOW)/place_nets.txt KVX_ECO_PLACED=$(CURDIR)/$(KVX_ECO_FLOW)/1_place.def \
		> $(KVX_ECO_FLOW)/1_place.log 2>&1 || { tail -20 $(KVX_ECO_FLOW)/1_place.log; exit 1; }
	grep -h "^eco: [0-9]" $(KVX_ECO_FLOW)/1_place.log
	cp $< $@

# the changed nets routed again, all other wires kept
$(KVX_ECO_FLOW)/route.sha256: $(KVX_ECO_FLOW)/place.done kvx-content
	$(call kvx_stamp,$(KVX_ECO_FLOW)/place.done flow/eco_clear_route.tcl)

$(KVX_ECO_FLOW)/route.done: $(KVX_ECO_FLOW)/route.sha256
	$(call KVX_ECO_RUN,eco_clear_route.tcl,2_route) KVX_ECO_INPUT=$(CURDIR)/$(KVX_ECO_FLOW)/1_place.def \
		KVX_ECO_CHANGED=$(CURDIR)/$(KVX_ECO_FLOW)/place_nets.txt KVX_ECO_OUTPUT=$(CURDIR)/$(KVX_ECO_FLOW)/2_route.def \
		> $(KVX_ECO_FLOW)/2_route.log 2>&1 || { tail -20 $(KVX_ECO_FLOW)/2_route.log; exit 1; }
	grep -h "^eco:\|Number of violations\|ANT-0002" $(KVX_ECO_FLOW)/2_route.log | tail -3
	cp $< $@

# Setup at SS and hold at FF, each mode in a session of its own on the extracted layout. A step that changes
# cells routes their nets again before the next one.
KVX_ECO_REPAIR_STEPS := m400_slow m400_fast m200_slow m200_fast shift_slow shift_fast

$(KVX_ECO_FLOW)/repair.sha256: $(KVX_ECO_FLOW)/route.done kvx-content
	$(call kvx_stamp,$(KVX_ECO_FLOW)/route.done flow/eco_clear_repair.tcl flow/eco_clear_legalize.tcl \
		flow/eco_clear_route.tcl $(wildcard constraints/*.sdc))

$(KVX_ECO_FLOW)/repair.done: $(KVX_ECO_FLOW)/repair.sha256
	cp $(KVX_ECO_FLOW)/2_route.def $(KVX_ECO_FLOW)/3_repair.def
	for step in $(KVX_ECO_REPAIR_STEPS); do \
		mode=$${step%_*}; \
		$(call KVX_ECO_RUN,eco_clear_repair.tcl,3_repair_$$step) KVX_ECO_STEP=$$step KVX_ECO_CORNER=$${step#*_} \
			KVX_ECO_SDC=$(CURDIR)/constraints/kvx_rx_$$mode.sdc KVX_ECO_HOLD_MARGIN=$(KVX_ECO_HOLD_MARGIN) \
			KVX_ECO_INPUT=$(CURDIR)/$(KVX_ECO_FLOW)/3_repair.def KVX_ECO_OUTPUT=$(CURDIR)/$(KVX_ECO_FLOW)/3_repair_$$step.def \
			KVX_ECO_CHANGED=$(CURDIR)/$(KVX_ECO_FLOW)/repair_$${step}_nets.txt \
			> $(KVX_ECO_FLOW)/3_repair_$$step.log 2>&1 || { tail -20 $(KVX_ECO_FLOW)/3_repair_$$step.log; exit 1; }; \
		grep -h "^eco:" $(KVX_ECO_FLOW)/3_repair_$$step.log; \
		if [ -s $(KVX_ECO_FLOW)/repair_$${step}_nets.txt ]; then \
			$(call KVX_ECO_RUN,eco_clear_route.tcl,3_route_$$step) KVX_ECO_INPUT=$(CURDIR)/$(KVX_ECO_FLOW)/3_repair_$$step.def \
				KVX_ECO_CHANGED=$(CURDIR)/$(KVX_ECO_FLOW)/repair_$${step}_nets.txt \
				KVX_ECO_OUTPUT=$(CURDIR)/$(KVX_ECO_FLOW)/3_repair.def \
				> $(KVX_ECO_FLOW)/3_route_$$step.log 2>&1 || { tail -20 $(KVX_ECO_FLOW)/3_route_$$step.log; exit 1; }; \
			grep -h "^eco:\|Number of violations\|ANT-0002" $(KVX_ECO_FLOW)/3_route_$$step.log | tail -3; \
		fi; \
	done
	cp $< $@

# final database, DEF and GDS, timing of every mode on the extraction, and pictures
$(KVX_ECO_FLOW)/final.sha256: $(KVX_ECO_FLOW)/repair.done kvx-content
	$(call kvx_stamp,$(KVX_ECO_FLOW)/repair.done flow/eco_clear_final.tcl flow/eco_clear_placed.tcl flow/report_modes.tcl flow/picture.tcl \
		$(wildcard constraints/*.sdc))

$(KVX_ECO_FLOW)/final.done: $(KVX_ECO_FLOW)/final.sha256
	$(call KVX_ECO_RUN,eco_clear_final.tcl,4_final) KVX_ECO_INPUT=$(CURDIR)/$(KVX_ECO_FLOW)/3_repair.def \
		> $(KVX_ECO_FLOW)/4_final.log 2>&1 || { tail -20 $(KVX_ECO_FLOW)/4_final.log; exit 1; }
	$(call KVX_ECO_RUN,eco_clear_placed.tcl,4_placed) > $(KVX_ECO_FLOW)/4_placed.log 2>&1 \
		|| { tail -20 $(KVX_ECO_FLOW)/4_placed.log; exit 1; }
	$(KVX_FLOW_CLEAR) do-gds > $(KVX_ECO_FLOW)/4_gds.log 2>&1 || { tail -20 $(KVX_ECO_FLOW)/4_gds.log; exit 1; }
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

# hand-off views of the ECO's layout, by the rules of release 1.2 pointed at it
KVX_ECO_LAYOUT := KVX_FINAL=$(KVX_ECO_RESULTS) KVX_FINAL_DONE=$(KVX_ECO_FLOW)/final.done \
	KVX_FINAL_SPEF=$(KVX_ECO_FLOW)/final_timing_m400.spef KVX_VIEWS=$(KVX_ECO)/views

eco-views: $(KVX_ECO_FLOW)/final.done
	$(MAKE) --no-print-directory views $(KVX_ECO_LAYOUT)

# The patched RTL with the clear strobe tied to zero, synthesized by the same script, proved against the RTL of
# release 1.2 as release 1.0 is proved at release 1.2, which shows that nothing but the clear changed. The
# patched netlist with the strobe live is the bad input, and the same proof must find the counters changed.
KVX_RELEASE_1.2 := b77a24c
KVX_EQ_ECO_ROOT := $(shell readlink -f build)/eq_eco
KVX_ECO_TIED := $(KVX_EQ_ECO_ROOT)/tied

.PHONY: equivalence-eco equivalence-eco-fault
equivalence-eco: $(KVX_ECO_DESIGN)/design.json
	rm -rf $(KVX_ECO_TIED)
	mkdir -p $(KVX_ECO_TIED)/build/synth
	cp -r $(KVX_ECO_DESIGN)/rtl $(KVX_ECO_DESIGN)/constraints $(KVX_ECO_TIED)/
	sed -E 's/^(  assign stat_clear\[[0-4]\] = ).*;$$/\11'"'"'b0;/' $(KVX_ECO_DESIGN)/rtl/kvx_regs.sv > $(KVX_ECO_TIED)/rtl/kvx_regs.sv
	diff $(KVX_ECO_DESIGN)/rtl/kvx_regs.sv $(KVX_ECO_TIED)/rtl/kvx_regs.sv | grep "^>"
	test $$(diff $(KVX_ECO_DESIGN)/rtl/kvx_regs.sv $(KVX_ECO_TIED)/rtl/kvx_regs.sv | grep -c "^>") -eq 5
	cd $(KVX_ECO_TIED) && gatesyn $(CURDIR)/tools/synth.tcl > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	$(call kvx_eq_release_ref,1.2,$(KVX_EQ_ECO_ROOT)/1.2)
	cp $(KVX_ECO_TIED)/build/synth/kvx_rx.v $(KVX_EQ_ECO_ROOT)/1.2/in/synth.v
	cmp -s $(KVX_ECO_TIED)/build/synth/kvx_rx.v $(KVX_SYNTH_DIR)/kvx_rx.v \
		&& echo "equivalence-eco: the tied copy's netlist is byte for byte release 1.2's" || true
	$(call kvx_eq_release_run,$(KVX_EQ_ECO_ROOT)/1.2,0)

equivalence-eco-fault: equivalence-eco $(KVX_ECO_SYNTH)/kvx_rx.v
	rm -rf $(KVX_EQ_ECO_ROOT)/live
	cp -r $(KVX_EQ_ECO_ROOT)/1.2 $(KVX_EQ_ECO_ROOT)/live
	cp $(KVX_ECO_SYNTH)/kvx_rx.v $(KVX_EQ_ECO_ROOT)/live/in/synth.v
	$(call kvx_eq_release_run,$(KVX_EQ_ECO_ROOT)/live,1)
	grep -q "Found difference for PO: apb_pslverr" $(KVX_EQ_ECO_ROOT)/live/release.out
