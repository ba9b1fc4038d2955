# Equivalence of the placed netlist with the RTL, proved in two steps that meet at the synthesized netlist.
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder
# behind build, with every input copied to in/ below it.

KVX_EQ_DIR := $(shell readlink -f build)/eq2
KVX_EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KVX_EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(KVX_EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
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
	sed '0,/^ XOR2x2_ASAP7_75t_\([A-Z]*\) /s// XNOR2x2_ASAP7_75t_\1 /' $(KVX_EQ_DIR)/in/placed_noscan.v \
		> $(KVX_EQ_DIR)/in/placed_fault.v
	! cmp -s $(KVX_EQ_DIR)/in/placed_noscan.v $(KVX_EQ_DIR)/in/placed_fault.v
	$(call kvx_eq_job,tools/eq_place.yaml,placed_fault.v,fault)
	$(call kvx_eq_run,fault,1)
