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

# The synthesized netlist against the RTL of release 1.1.1 and of release 1.0, each taken from its commit: no
# register may change in any cycle, with each register gate read as the enable that it is. Macros are compared at
# their pins, where a memory gate changes the clock by design, so each reference takes this release's memory
# wrappers and clock-gate wrapper, and the memory gates rest on the macros doing nothing with their enables low.
# scan_en is held low, as release 1.0 does not read it and the register gates open on it.
KVX_RELEASE_1.1.1 := 3ee5f52
KVX_RELEASE_1.0 := 1d539fc
KVX_EQ_RELEASE_ROOT := $(shell readlink -f build)/eq_release
KVX_EQ_WRAPPERS := rtl/kvx_clk_gate.sv rtl/kvx_regfile_128x64.sv rtl/kvx_ram_128x64.sv rtl/kvx_ram_256x64.sv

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

.PHONY: equivalence-release equivalence-release-1.1.1 equivalence-release-1.0
equivalence-release: equivalence-release-1.1.1 equivalence-release-1.0

equivalence-release-1.0: synth
	$(call kvx_eq_release_ref,1.0,$(KVX_EQ_RELEASE_ROOT)/1.0)
	cp $(KVX_SYNTH_DIR)/kvx_rx.v $(KVX_EQ_RELEASE_ROOT)/1.0/in/synth.v
	$(call kvx_eq_release_run,$(KVX_EQ_RELEASE_ROOT)/1.0,0)

# Release 1.1.1 in two steps that meet at its own netlist: that netlist, rebuilt from its commit, against its RTL
# with its synthesis stages as hints, as at release, and this netlist against it register by register
# (equivalence-paired). The one-way proof from the RTL of release 1.1.1 straight to this netlist found no relation
# between the registers within its budget.
equivalence-release-1.1.1: equivalence-paired
	$(call kvx_eq_release_ref,1.1.1,$(KVX_EQ_RELEASE_ROOT)/1.1.1)
	cp $(KVX_EQ_PAIRED_ROOT)/release/build/synth/kvx_rx.v $(KVX_EQ_RELEASE_ROOT)/1.1.1/in/synth.v
	cp -r $(KVX_EQ_PAIRED_ROOT)/release/build/synth/stages $(KVX_EQ_RELEASE_ROOT)/1.1.1/in/stages
	echo "hints: ['in/stages']" >> $(KVX_EQ_RELEASE_ROOT)/1.1.1/release.yaml
	$(call kvx_eq_release_run,$(KVX_EQ_RELEASE_ROOT)/1.1.1,0)

# the read gate of one landing macro held open in a copy, which the proof against release 1.0 must find at the
# macro's clock pin
.PHONY: equivalence-release-fault
equivalence-release-fault: equivalence-release-1.0
	rm -rf $(KVX_EQ_RELEASE_ROOT)/fault_gate
	cp -r $(KVX_EQ_RELEASE_ROOT)/1.0 $(KVX_EQ_RELEASE_ROOT)/fault_gate
	awk '/u_landing\.g_lane\[0\]\.u_ram\.u_read_gate\.u_cell / { gate = 1 } gate && /\.ENA\(/ { sub(/\.ENA\([^)]*\)/, ".ENA(1'"'"'b1)"); gate = 0 } { print }' \
		$(KVX_EQ_RELEASE_ROOT)/1.0/in/synth.v > $(KVX_EQ_RELEASE_ROOT)/fault_gate/in/synth.v
	test $$(diff $(KVX_EQ_RELEASE_ROOT)/1.0/in/synth.v $(KVX_EQ_RELEASE_ROOT)/fault_gate/in/synth.v | grep -c "^>") -eq 1
	$(call kvx_eq_release_run,$(KVX_EQ_RELEASE_ROOT)/fault_gate,1)

# The same netlist against release 1.1.1's netlist, rebuilt from its commit by its own script, register by
# register with each register gate read as the enable of its flip-flops. Synthesis names a register after its kind
# ($_DFFE_PP_ becomes $_DFF_P_ where a hold select goes), so the kind is cut from both copies.
KVX_EQ_PAIRED_ROOT := $(shell readlink -f build)/eq_paired
kvx_eq_strip_kind = sed -E 's/\$$_[A-Z0-9]+_[A-Z0-9]+_? / /' $(1) > $(2)

$(KVX_EQ_PAIRED_ROOT)/golden.v: kvx-content
	rm -rf $(KVX_EQ_PAIRED_ROOT)/release
	mkdir -p $(KVX_EQ_PAIRED_ROOT)/release/build/synth
	git archive $(KVX_RELEASE_1.1.1) rtl constraints tools/synth.tcl | tar -x -C $(KVX_EQ_PAIRED_ROOT)/release
	cd $(KVX_EQ_PAIRED_ROOT)/release && gatesyn tools/synth.tcl > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	$(call kvx_eq_strip_kind,$(KVX_EQ_PAIRED_ROOT)/release/build/synth/kvx_rx.v,$@)

# proof of a candidate netlist against the golden: candidate, job name, exit code
define kvx_eq_paired_run
	mkdir -p $(KVX_EQ_PAIRED_ROOT)/$(2)/in
	cp $(KVX_EQ_PAIRED_ROOT)/golden.v $(KVX_EQ_PAIRED_ROOT)/$(2)/in/golden.v
	$(call kvx_eq_strip_kind,$(1),$(KVX_EQ_PAIRED_ROOT)/$(2)/in/candidate.v)
	libraries=$$(printf "'%s', " $(KVX_EQ_LIBS)); \
		sed -e "s|LIBRARIES|$${libraries%, }|" tools/eq_paired.yaml > $(KVX_EQ_PAIRED_ROOT)/$(2)/paired.yaml
	cd $(KVX_EQ_PAIRED_ROOT)/$(2) && { start=$$(date +%s); eqcheck --config paired.yaml > paired.out 2>&1; status=$$?; \
		grep -h "Verdict" paired.out; echo "$(2): exit $$status after $$(($$(date +%s) - start)) s"; test $$status -eq $(3); }
endef

.PHONY: equivalence-paired
equivalence-paired: synth $(KVX_EQ_PAIRED_ROOT)/golden.v
	rm -rf $(KVX_EQ_PAIRED_ROOT)/synth
	$(call kvx_eq_paired_run,$(KVX_SYNTH_DIR)/kvx_rx.v,synth,0)

# The landing descriptor's gate opens on every waiting descriptor and its hold select picks the load, so a copy of
# the RTL without that select, synthesized by the same script, must fail the register-by-register proof against
# release 1.1.1. The proof finds the descriptor's next state changed but no run from reset to a difference within
# its budget, so it answers with no proof (exit 2) that names the descriptor, and only that verdict passes here.
KVX_EQ_SELECT_DIR := $(KVX_EQ_RELEASE_ROOT)/fault_select

.PHONY: equivalence-select-fault
equivalence-select-fault: $(KVX_EQ_PAIRED_ROOT)/golden.v
	rm -rf $(KVX_EQ_SELECT_DIR)
	mkdir -p $(KVX_EQ_SELECT_DIR)/design/build/synth
	cp -r rtl constraints tools $(KVX_EQ_SELECT_DIR)/design/
	awk '/always_ff @\(posedge desc_clk\)/ { block = 1 } block && /if \(load\) begin/ { block = 2; next } \
		block == 2 && /^    end$$/ { block = 0; next } { print }' rtl/kvx_landing.sv > $(KVX_EQ_SELECT_DIR)/design/rtl/kvx_landing.sv
	diff rtl/kvx_landing.sv $(KVX_EQ_SELECT_DIR)/design/rtl/kvx_landing.sv | grep "^<"
	test $$(diff rtl/kvx_landing.sv $(KVX_EQ_SELECT_DIR)/design/rtl/kvx_landing.sv | grep -c "^<") -eq 2
	cd $(KVX_EQ_SELECT_DIR)/design && gatesyn tools/synth.tcl > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	rm -rf $(KVX_EQ_PAIRED_ROOT)/fault_select
	$(call kvx_eq_paired_run,$(KVX_EQ_SELECT_DIR)/design/build/synth/kvx_rx.v,fault_select,2)
	grep -q "Verdict: INCONCLUSIVE (exit 2): unmatched-registers u_ingress.u_landing.desc\[[0-9]*\]:data differs" \
		$(KVX_EQ_PAIRED_ROOT)/fault_select/paired.out
