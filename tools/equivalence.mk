# Equivalence of the placed netlist with the RTL, proved in two steps that meet at the synthesized netlist.
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder
# behind build, with every input copied to in/ below it.

KVX_EQ_DIR := $(shell readlink -f build)/eq2
KVX_EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KVX_EQ_LIBS := $(foreach vt,RVT LVT,$(KVX_EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,SIMPLE AO OA,$(KVX_EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(KVX_EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
	$(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x64,$(KVX_EQ_LIB_DIR)/$(macro).lib)
KVX_EQ_RTL := rtl/kvx_pkg.sv $(filter-out rtl/kvx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# job file from a template: template, candidate, job name
define kvx_eq_job
	libraries=$$(printf "'%s', " $(KVX_EQ_LIBS)); \
	sed -e "s|LIBRARIES|$${libraries%, }|" -e "s|CANDIDATE|$(2)|" -e "s|REPORT|$(3)|" $(1) > $(KVX_EQ_DIR)/$(3).yaml
endef

# run a job and pass only on the given exit code: job name, exit code
define kvx_eq_run
	cd $(KVX_EQ_DIR) && { start=$$(date +%s); eqcheck --config $(1).yaml > $(1).out 2>&1; status=$$?; \
		grep -h "Verdict" $(1).out; echo "$(1): exit $$status after $$(($$(date +%s) - start)) s"; test $$status -eq $(2); }
endef

.PHONY: equivalence equivalence-fault

equivalence: place
	rm -rf $(KVX_EQ_DIR)
	mkdir -p $(KVX_EQ_DIR)/in

# the synthesized netlist with the stages of the same run, and the placed netlist
	cp $(KVX_SYNTH_DIR)/kvx_rx.v $(KVX_EQ_DIR)/in/synth.v
	cp -r $(KVX_SYNTH_DIR)/stages $(KVX_EQ_DIR)/in/stages
	KVX_ODB=$(KVX_RESULTS)/3_place.odb KVX_NETLIST=$(KVX_EQ_DIR)/in/placed.v \
		laypnr -threads 4 -no_init -exit tools/eq_netlist.tcl > $(KVX_EQ_DIR)/netlist.log 2>&1

# reference of the RTL, read as synthesis reads it
	gatesyn ref --top kvx_rx $(addprefix --lib ,$(KVX_EQ_LIBS)) --findings $(KVX_EQ_DIR)/findings.txt \
		-o $(KVX_EQ_DIR)/in/ref.v $(KVX_EQ_RTL) > $(KVX_EQ_DIR)/ref.log 2>&1

# scan_out is tied low before layout and carries the chains after it, so it is taken off both netlists.
# The lockup latches reach only SI pins, which scan_en low leaves unread, and become buffers in the copy.
	python3 tools/eq_strip_ports.py $(KVX_EQ_DIR)/in/synth.v scan_out > $(KVX_EQ_DIR)/in/synth_noscan.v
	python3 tools/eq_strip_ports.py --bypass scan_lockup_ $(KVX_EQ_DIR)/in/placed.v scan_out \
		> $(KVX_EQ_DIR)/in/placed_noscan.v

# RTL against the synthesized netlist
# mode replace: the reference names its registers by number, so they are free, and each power-up of the
#   netlist must act as one of the RTL
# golden_x dont_care: the beat buffer reads past its five entries (kvx_beat_buffer.sv, lines 64 and 72),
#   where the RTL gives x; under golden_x free the search ran out of 15 minutes
# coarse_cells: the reference is written in Yosys word cells
# control_rule off: five clocks, so glitches on clocks and resets and the crossings go unchecked
	$(call kvx_eq_job,tools/eq_rtl.yaml,,rtl)
	$(call kvx_eq_run,rtl,0)

# synthesized against placed netlist, register by register
# constants scan_en 0: the check covers functional mode, and the shift path through the chains is not compared
# control_rule off: five clocks, as above
	$(call kvx_eq_job,tools/eq_place.yaml,placed_noscan.v,place)
	$(call kvx_eq_run,place,0)

# one gate of the placed copy changed from XOR to XNOR, which the second step must find
equivalence-fault: equivalence
	sed '0,/^ XOR2x2_ASAP7_75t_L /s// XNOR2x2_ASAP7_75t_L /' $(KVX_EQ_DIR)/in/placed_noscan.v \
		> $(KVX_EQ_DIR)/in/placed_fault.v
	! cmp -s $(KVX_EQ_DIR)/in/placed_noscan.v $(KVX_EQ_DIR)/in/placed_fault.v
	$(call kvx_eq_job,tools/eq_place.yaml,placed_fault.v,fault)
	$(call kvx_eq_run,fault,1)

# Release proof: a copy of the RTL with the counters' clear strobe tied to zero, synthesized by the same script,
# against the RTL of release 1.2 taken from its commit. Nothing but the clear may differ, so the proof must pass,
# and the netlist of this RTL, with the strobe live, must fail it at the APB error output.
KVX_RELEASE_1.2 := b77a24c
KVX_EQ_RELEASE_ROOT := $(shell readlink -f build)/eq_release
KVX_EQ_WRAPPERS := rtl/kvx_clk_gate.sv rtl/kvx_regfile_128x64.sv rtl/kvx_ram_128x64.sv rtl/kvx_ram_256x64.sv
KVX_TIED := build/tied

# reference of one release's RTL: release, folder
define kvx_eq_release_ref
	rm -rf $(2)
	mkdir -p $(2)/in $(2)/rtl
	git archive $(KVX_RELEASE_$(1)) rtl | tar -x -C $(2)
	cp $(KVX_EQ_WRAPPERS) $(2)/rtl/
	cd $(2) && gatesyn ref --top kvx_rx $(addprefix --lib ,$(KVX_EQ_LIBS)) --findings findings.txt \
		-o in/ref_release.v rtl/kvx_pkg.sv $$(ls rtl/*.sv | grep -v kvx_pkg.sv | sort) > ref.log 2>&1
	libraries=$$(printf "'%s', " $(KVX_EQ_LIBS)); \
		sed -e "s|LIBRARIES|$${libraries%, }|" tools/eq_release.yaml > $(2)/release.yaml
endef

# proof of a netlist in in/synth.v against the reference, passing only on the given exit code: folder, exit code
define kvx_eq_release_run
	cd $(1) && { start=$$(date +%s); eqcheck --config release.yaml > release.out 2>&1; status=$$?; \
		grep -h "Verdict" release.out; echo "$(notdir $(1)): exit $$status after $$(($$(date +%s) - start)) s"; \
		test $$status -eq $(2); }
endef

.PHONY: equivalence-tieoff equivalence-tieoff-fault
equivalence-tieoff:
	rm -rf $(KVX_TIED)
	mkdir -p $(KVX_TIED)/build/synth
	cp -r rtl constraints $(KVX_TIED)/
	sed -E 's/^(  assign stat_clear\[[0-4]\] = ).*;$$/\11'"'"'b0;/' rtl/kvx_regs.sv > $(KVX_TIED)/rtl/kvx_regs.sv
	diff rtl/kvx_regs.sv $(KVX_TIED)/rtl/kvx_regs.sv | grep "^>"
	test $$(diff rtl/kvx_regs.sv $(KVX_TIED)/rtl/kvx_regs.sv | grep -c "^>") -eq 5
	cd $(KVX_TIED) && gatesyn $(CURDIR)/tools/synth.tcl > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	$(call kvx_eq_release_ref,1.2,$(KVX_EQ_RELEASE_ROOT)/1.2)
	cp $(KVX_TIED)/build/synth/kvx_rx.v $(KVX_EQ_RELEASE_ROOT)/1.2/in/synth.v
	$(call kvx_eq_release_run,$(KVX_EQ_RELEASE_ROOT)/1.2,0)

equivalence-tieoff-fault: equivalence-tieoff synth
	rm -rf $(KVX_EQ_RELEASE_ROOT)/live
	cp -r $(KVX_EQ_RELEASE_ROOT)/1.2 $(KVX_EQ_RELEASE_ROOT)/live
	cp $(KVX_SYNTH_DIR)/kvx_rx.v $(KVX_EQ_RELEASE_ROOT)/live/in/synth.v
	$(call kvx_eq_release_run,$(KVX_EQ_RELEASE_ROOT)/live,1)
	grep -q "Found difference for PO: apb_pslverr" $(KVX_EQ_RELEASE_ROOT)/live/release.out

# Release proof of the metal-only ECO: its final netlist against release 1.4's, register by register in functional
# mode. The ECO changes the D logic of the duplicate statistic and of bit 4 of the read data (the revision field),
# so in both copies each of those registers takes its D from a new input of the same name, and the logic in front
# of them drops out. ECO_NETLIST names the ECO's netlist, and ECO_GOLDEN release 1.4's.
ECO_GOLDEN ?= $(KVX_VIEWS)/kvx_rx.v
ECO_NETLIST ?=
KVX_EQ_ECO_ROOT := $(shell readlink -f build)/eq_eco_release
KVX_ECO_CHANGED := u_admission.stat_duplicate u_apb.apb_prdata[4]

define kvx_eco_netlist_given
	@test -n "$(ECO_NETLIST)" || { echo "problem: ECO_NETLIST names no netlist"; exit 1; }
	@test -f "$(ECO_NETLIST)" || { echo "problem: $(ECO_NETLIST) not found"; exit 1; }
endef

# both netlists without the scan outputs, cut at the changed registers or whole: folder, candidate, cut or whole,
# and the registers to cut when not all of the changed ones
define kvx_eq_eco_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	python3 tools/eq_strip_ports.py --bypass scan_lockup_ $(ECO_GOLDEN) scan_out > $(1)/in/golden_noscan.v
	python3 tools/eq_strip_ports.py --bypass scan_lockup_ $(2) scan_out > $(1)/in/candidate_noscan.v
	for design in golden candidate; do \
		if [ $(3) = cut ]; then \
			python3 scripts/netlist_cut.py $(foreach register,$(or $(4),$(KVX_ECO_CHANGED)),--register '$(register)') \
				$(1)/in/$${design}_noscan.v > $(1)/in/$$design.v 2> $(1)/$${design}_cuts.txt \
				|| { cat $(1)/$${design}_cuts.txt; exit 1; }; \
		else \
			mv $(1)/in/$${design}_noscan.v $(1)/in/$$design.v; \
		fi; \
	done
	$(if $(filter cut,$(3)),cat $(1)/golden_cuts.txt $(1)/candidate_cuts.txt; \
		diff <(sed 's/, was .*//' $(1)/golden_cuts.txt) <(sed 's/, was .*//' $(1)/candidate_cuts.txt))
	libraries=$$(printf "'%s', " $(KVX_EQ_LIBS)); \
		sed -e "s|LIBRARIES|$${libraries%, }|" -e "s|REPORT|eco|" tools/eq_eco_release.yaml > $(1)/eco.yaml
endef

# run the proof in a folder and pass only on the given exit code: folder, exit code
define kvx_eq_eco_run
	cd $(1) && { start=$$(date +%s); eqcheck --config eco.yaml > eco.out 2>&1; status=$$?; \
		grep -h "Found difference\|points that differ\|Verdict" eco.out; \
		echo "$(notdir $(1)): exit $$status after $$(($$(date +%s) - start)) s"; test $$status -eq $(2); }
endef

.PHONY: equivalence-eco-release equivalence-eco-release-fault equivalence-eco-release-uncut
equivalence-eco-release: $(ECO_GOLDEN)
	$(kvx_eco_netlist_given)
	$(call kvx_eq_eco_inputs,$(KVX_EQ_ECO_ROOT)/cut,$(ECO_NETLIST),cut)
	$(call kvx_eq_eco_run,$(KVX_EQ_ECO_ROOT)/cut,0)

# the ECO's netlist with its first NAND2 made an AND2, which the cut proof must find
equivalence-eco-release-fault: $(ECO_GOLDEN)
	$(kvx_eco_netlist_given)
	@mkdir -p $(KVX_EQ_ECO_ROOT)
	sed '0,/^ NAND2xp33_ASAP7_75t_R /s// AND2x2_ASAP7_75t_R /' $(ECO_NETLIST) > $(KVX_EQ_ECO_ROOT)/gate_fault.v
	diff $(ECO_NETLIST) $(KVX_EQ_ECO_ROOT)/gate_fault.v | grep "^>"
	$(call kvx_eq_eco_inputs,$(KVX_EQ_ECO_ROOT)/fault,$(KVX_EQ_ECO_ROOT)/gate_fault.v,cut)
	$(call kvx_eq_eco_run,$(KVX_EQ_ECO_ROOT)/fault,1)
	grep -q "Found difference" $(KVX_EQ_ECO_ROOT)/fault/eco.out
	! grep "points that differ.*\(stat_duplicate\|apb_prdata\[4\]\)" $(KVX_EQ_ECO_ROOT)/fault/eco.out

# The same proof without the cuts must fail at the changed registers alone. eqcheck names the cone where it stops,
# so a second run with only the duplicate statistic cut must then fail at the revision field's read data alone.
kvx_eco_points = grep -h "points that differ" $(1)/eco.out | sed 's/^[^)]*): //' | tr -d ' ' | tr ',' '\n' | sed 's/\$$.*//; s/:.*//'

equivalence-eco-release-uncut: $(ECO_GOLDEN)
	$(kvx_eco_netlist_given)
	$(call kvx_eq_eco_inputs,$(KVX_EQ_ECO_ROOT)/whole,$(ECO_NETLIST),whole)
	$(call kvx_eq_eco_run,$(KVX_EQ_ECO_ROOT)/whole,1)
	$(call kvx_eco_points,$(KVX_EQ_ECO_ROOT)/whole) > $(KVX_EQ_ECO_ROOT)/whole/points.txt
	test -s $(KVX_EQ_ECO_ROOT)/whole/points.txt
	! grep -v -x -F -e u_admission.stat_duplicate -e 'u_apb.apb_prdata[4]' $(KVX_EQ_ECO_ROOT)/whole/points.txt
	$(call kvx_eq_eco_inputs,$(KVX_EQ_ECO_ROOT)/revision,$(ECO_NETLIST),cut,u_admission.stat_duplicate)
	$(call kvx_eq_eco_run,$(KVX_EQ_ECO_ROOT)/revision,1)
	$(call kvx_eco_points,$(KVX_EQ_ECO_ROOT)/revision) > $(KVX_EQ_ECO_ROOT)/revision/points.txt
	test "$$(cat $(KVX_EQ_ECO_ROOT)/revision/points.txt)" = 'u_apb.apb_prdata[4]'
	@echo "differences at the changed registers alone: $$(cat $(KVX_EQ_ECO_ROOT)/whole/points.txt $(KVX_EQ_ECO_ROOT)/revision/points.txt | tr '\n' ' ')"
