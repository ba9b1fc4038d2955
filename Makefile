SHELL := /bin/bash
.DEFAULT_GOAL := place

CONFIG := signoff/kvx_rx_fast.toml
JOBS ?= 4
PLACED_DEF := build/flow/results/asap7/kvx_rx/base/3_place.def

include tools/tools.mk
-include tools/equivalence.mk
-include tools/checks.mk
-include model/model.mk

.PHONY: bench mutants early docs ci signoff clean vt-mix-synth area-split area-split-fault clock-figures clock-figures-cts clock-figures-fault clock-latency size size-fault
.PHONY: idle-power idle-trace idle-trace-fault check-spares check-spares-fault mask-xor mask-xor-fault
.PHONY: views-report-keepout-fault spare-cost check-floorplan-final check-constrained-final own-checks-final check-floorplan-fault check-constrained check-constrained-fault views-check views-check-fault views-report views-report-fault pictures

PYTHON_EXE ?= python3
kvx_upper = $(shell echo $(1) | tr a-z_ 'A-Z ')

# sign-off groups while working, each in its own folder
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/mutants

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(JOBS) --out build/signoff/early

docs:
	@mkdir -p build/docs
	for page in doc/*.rst; do \
		python3 -m docutils --halt=warning "$$page" build/docs/$$(basename $$page .rst).html || exit 1; \
	done

# synthesized cells against the planned size, and the planned size of release 1.1.1, which the count misses
size: synth
	python3 scripts/cell_count.py build/synth/kvx_rx.v

size-fault: synth
	! python3 scripts/cell_count.py build/synth/kvx_rx.v --planned 48000 > build/synth/size_fault.txt
	grep -q "^problem: count is" build/synth/size_fault.txt

# Vt mix of the synthesized netlist, SLVT at most 32% of cells
vt-mix-synth: synth
	python3 scripts/vt_mix.py build/synth/kvx_rx.v

# synthesized standard-cell area by unit and kind, and a netlist with one master that no library holds
area-split: synth
	python3 scripts/area_split.py build/synth/kvx_rx.v > build/synth/area_split.txt; status=$$?; \
		cat build/synth/area_split.txt; test $$status -eq 0

area-split-fault: synth
	sed '0,/^\(\s*\)AO22x1_ASAP7_75t_R /s//\1AO22x7_ASAP7_75t_R /' build/synth/kvx_rx.v > build/synth/area_split_fault.v
	! cmp -s build/synth/kvx_rx.v build/synth/area_split_fault.v
	! python3 scripts/area_split.py build/synth/area_split_fault.v --reports build/synth > build/synth/area_split_fault.txt
	grep -q "^problem: master AO22x7_ASAP7_75t_R has no area in Liberty" build/synth/area_split_fault.txt
	grep -q "^AREA SPLIT FAIL" build/synth/area_split_fault.txt

# the readiness memory's clock gate moved 20 um off its pin face, which the floorplan check must find
check-floorplan-fault: $(KVX_FLOW_DIR)/place.done
	@mkdir -p build/checks
	awk '$$2 == "u_egress.u_readiness.u_ram.u_clock_gate.u_cell" && $$5 == "FIXED" { $$7 += 20000 } { print }' \
		$(PLACED_DEF) > build/checks/fault_memory_gate.def
	test $$(diff $(PLACED_DEF) build/checks/fault_memory_gate.def | grep -c "^>") -eq 1
	! KVX_DEF=build/checks/fault_memory_gate.def KVX_NETLIST=$(KVX_SYNTH_DIR)/kvx_rx.v KVX_FLOW_CONFIG=flow/config.mk \
		openroad -no_init -exit scripts/check_floorplan.tcl > build/checks/fault_memory_gate.txt 2>&1
	grep "^FAIL memory-gates" build/checks/fault_memory_gate.txt
	test $$(grep -c "^FAIL" build/checks/fault_memory_gate.txt) -eq 1

# spare islands on the final layout: each complete with its masters, its inputs on its tie and its outputs open,
# and every flip-flop and latch within 25 um of one
KVX_SPARES_DEF := $(KVX_FINAL)/6_final.def

check-spares: $(KVX_FLOW_DIR)/final.done
	KVX_DEF=$(KVX_SPARES_DEF) openroad -no_init -exit scripts/check_spares.tcl

# The island nearest the north-east corner of the die taken out of the final layout, its components, its tie net
# and its pins on other nets, which leaves the corner's registers out of reach. Its neighbours cover an interior
# island's area, but not the corner's.
check-spares-fault: $(KVX_FLOW_DIR)/final.done
	@mkdir -p build/checks
	awk 'NR == FNR && /^DIEAREA/ { east = $$7; north = $$8 } \
		NR == FNR && $$1 == "-" && $$2 ~ /^spare_[0-9]+_/ && $$5 == "PLACED" { \
			split($$2, part, "_"); x[part[2]] += $$7; y[part[2]] += $$8; cells[part[2]]++ } \
		NR == FNR { next } \
		FNR == 1 { \
			for (island in cells) { \
				distance = (east - x[island] / cells[island]) ^ 2 + (north - y[island] / cells[island]) ^ 2; \
				if (corner == "" || distance < nearest) { corner = island; nearest = distance } \
			} \
			prefix = "spare_" corner "_"; print "taken out: island " corner > "/dev/stderr" } \
		/^COMPONENTS [0-9]+ ;/ { $$2 -= cells[corner] } \
		/^NETS [0-9]+ ;/ { $$2 -= 1 } \
		skipping { skipping = ($$0 !~ /;$$/); next } \
		$$1 == "-" && index($$2, prefix) == 1 { skipping = ($$0 !~ /;$$/); next } \
		{ gsub("\\( " prefix "[a-z0-9_]+ [A-Z0-9]+ \\) ?", ""); print }' \
		$(KVX_SPARES_DEF) $(KVX_SPARES_DEF) > build/checks/fault_spare_corner.def
	test $$(grep -c "^    - spare_[0-9]*_[a-z0-9_]* [A-Z]" $(KVX_SPARES_DEF)) -eq \
		$$(( $$(grep -c "^    - spare_[0-9]*_[a-z0-9_]* [A-Z]" build/checks/fault_spare_corner.def) + 15 ))
	! KVX_DEF=build/checks/fault_spare_corner.def openroad -no_init -exit scripts/check_spares.tcl \
		> build/checks/fault_spare_corner.txt 2>&1
	grep -E "^(islands|registers|problem|SPARES)" build/checks/fault_spare_corner.txt
	grep "^problem: [0-9]* registers are farther than 25 um from every island" build/checks/fault_spare_corner.txt
	grep -q "^SPARES FAIL" build/checks/fault_spare_corner.txt

# Power of the spare flops at TT in M400, from their clock pins with their outputs quiet, and the load that they
# add to the clock tree's leaves
spare-cost: $(KVX_FLOW_DIR)/final.done
	@mkdir -p build/checks
	KVX_DEF=$(KVX_SPARES_DEF) KVX_SDC=constraints/kvx_rx_m400.sdc KVX_SPEF=$(KVX_FLOW_DIR)/final_timing_m400.spef \
		openroad -no_init -exit scripts/spare_cost.tcl > build/checks/spare_cost.log 2>&1 \
		|| { tail -20 build/checks/spare_cost.log; exit 1; }
	grep "^spare flops" build/checks/spare_cost.log
	awk 'NF == 5 && $$5 ~ /^spare_[0-9]+_flop_[01]$$/ { total += $$4; count++ } \
		END { printf "spare flops %d, %.1f uW at TT\n", count, total * 1e6; if (count == 0) exit 1 }' build/checks/spare_cost.log

# Each mode's committed constraints as OpenSTA reads them with the kit's Liberty: every register and macro
# clock pin gets both edges of one clock and every checked endpoint is timed, with the counts of each mode.
# The placed design by default, the final one with CONSTRAINED_STAGE=final.
CONSTRAINED_STAGE ?= place
KVX_CONSTRAINED_DIR = build/checks/constrained/$(CONSTRAINED_STAGE)
constrained_def = $(if $(filter final,$(1)),$(KVX_FINAL)/6_final.def,$(PLACED_DEF))
constrained_run = KVX_DEF=$(call constrained_def,$(1)) KVX_TREE=$(if $(filter final,$(1)),1,0) \
	openroad -no_init -exit scripts/check_constrained.tcl

check-constrained: $(KVX_FLOW_DIR)/$(CONSTRAINED_STAGE).done
	@mkdir -p $(KVX_CONSTRAINED_DIR)
	@pids=""; for mode in m400 m200 shift; do \
		KVX_MODE=$$(echo $$mode | tr a-z A-Z) KVX_SDC=constraints/kvx_rx_$$mode.sdc \
			KVX_GATED=$(KVX_CONSTRAINED_DIR)/$${mode}_gated.txt $(call constrained_run,$(CONSTRAINED_STAGE)) \
			> $(KVX_CONSTRAINED_DIR)/$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in m400 m200 shift; do \
		grep -E "^(constraints|design|[A-Z0-9]+ [a-z]|problem|unclocked|unconstrained|unread|CONSTRAINED|Error)" \
			$(KVX_CONSTRAINED_DIR)/$$mode.log; \
		grep -q "^CONSTRAINED PASS" $(KVX_CONSTRAINED_DIR)/$$mode.log || status=1; \
	done; \
	exit $$status

# release 1.1's shift constraints, which hold scan_en at 1 and so leave the registers behind register gates
# without a clock
check-constrained-fault: $(KVX_FLOW_DIR)/place.done
	@mkdir -p build/checks/constrained
	! KVX_MODE=SHIFT KVX_SDC=tests/cases/kvx_rx_shift_release_1_1.sdc $(call constrained_run,place) \
		> build/checks/constrained/fault_shift.log 2>&1
	grep -E "^(SHIFT|problem|CONSTRAINED)" build/checks/constrained/fault_shift.log
	grep -q "^problem: SHIFT [0-9]* register clock pins without both edges of one clock" build/checks/constrained/fault_shift.log
	grep -q "^problem: SHIFT [0-9]* unconstrained endpoints" build/checks/constrained/fault_shift.log
	grep -q "^CONSTRAINED FAIL SHIFT" build/checks/constrained/fault_shift.log

# every check of a landing, with a count at the end
CI_STEPS ?= docs mutants rtl-base rtl-base-fault idle-trace idle-trace-fault place size size-fault vt-mix-synth equivalence equivalence-fault early check-floorplan check-floorplan-fault \
	check-constrained check-constrained-fault own-checks rate-switch-rtl rate-switch-rtl-fault

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step: pass"; \
		else failed=$$((failed + 1)); echo "== $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# clock arrivals at SS on the routed and extracted layout, one session for each mode
KVX_CLOCK_DIR := build/checks/clocks
KVX_FINAL_DEF := $(KVX_FINAL)/6_final.def
CLOCK_SPEF ?= $(KVX_FLOW_DIR)/final_timing_m400.spef
CLOCK_RUN ?= final
CLOCK_STAGE ?= final
CLOCK_DEF ?= $(KVX_FINAL_DEF)
CLOCK_SDC_DIR ?= constraints
CLOCK_CORNER ?= SS
KVX_CLOCK_RUN = $(KVX_CLOCK_DIR)/$(CLOCK_RUN)

$(KVX_CLOCK_RUN)/%.csv: $(KVX_FLOW_DIR)/$(CLOCK_STAGE).done $(CLOCK_SPEF) scripts/clock_arrivals.tcl $(CLOCK_SDC_DIR)/kvx_rx_%.sdc
	@mkdir -p $(@D)
	KVX_DEF=$(CLOCK_DEF) KVX_SPEF=$(CLOCK_SPEF) KVX_SDC=$(CLOCK_SDC_DIR)/kvx_rx_$*.sdc KVX_CORNER=$(CLOCK_CORNER) \
		KVX_ARRIVALS=$@.new openroad -no_init -exit scripts/clock_arrivals.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; exit 1; }
	mv $@.new $@

clock-figures: $(foreach mode,m400 m200 shift,$(KVX_CLOCK_RUN)/$(mode).csv)
	python3 scripts/clock_figures.py --mode M400 $(KVX_CLOCK_RUN)/m400.csv --mode M200 $(KVX_CLOCK_RUN)/m200.csv \
		--mode SHIFT $(KVX_CLOCK_RUN)/shift.csv | tee $(KVX_CLOCK_RUN)/figures.txt; test $${PIPESTATUS[0]} -eq 0

# Insertion delay of every clock at SS and FF, from its pin with the signed-off driving cell and from its pin
# undriven as in the hand-off constraints, which is the latency that the timing models assume.
# the same figures at the first clock tree, before routing, on the flow's estimate of the wires
clock-figures-cts: $(KVX_FLOW_DIR)/cts.done
	$(MAKE) --no-print-directory clock-figures CLOCK_RUN=cts CLOCK_STAGE=cts CLOCK_DEF=$(KVX_RESULTS)/4_cts.def CLOCK_SPEF=

clock-latency: $(KVX_FLOW_DIR)/final.done
	for corner in SS FF; do \
		$(MAKE) --no-print-directory clock-figures CLOCK_RUN=driven_$$corner CLOCK_CORNER=$$corner || exit 1; \
		$(MAKE) --no-print-directory clock-figures CLOCK_RUN=undriven_$$corner CLOCK_CORNER=$$corner \
			CLOCK_SDC_DIR=constraints/views || exit 1; \
	done

# one leaf of the core tree with a hundred times its extracted resistance
clock-figures-fault: $(KVX_FLOW_DIR)/final.done
	@mkdir -p $(KVX_CLOCK_DIR)
	python3 scripts/spef_fault.py $(KVX_FLOW_DIR)/final_timing_m400.spef $(KVX_CLOCK_DIR)/fault_leaf.spef \
		--register-clock 'u_egress.u_write_master.beat_data[4]$$_DFF_P_/CLK' --scale 100
	! $(MAKE) --no-print-directory clock-figures CLOCK_SPEF=$(KVX_CLOCK_DIR)/fault_leaf.spef CLOCK_RUN=fault_leaf
	grep -q "^problem: M400 core skew" $(KVX_CLOCK_DIR)/fault_leaf/figures.txt

# Timing models of every mode at SS and FF against the same port paths timed flat on the hand-off netlist
# and extraction, from the constraints the models were written from, and the hand-off constraints of every mode
# against the signed-off ones. Each flat session writes the loads that its model session then sets. SHIFT is
# held at the first chain's scan input and output and at one functional input and output, all on scan_clk.
VIEWS_CHECK_DIR := $(KVX_VIEWS)/check
VIEWS_CHECK_PORTS := rx_tvalid rx_tready noc_awready noc_awvalid evt_valid apb_psel
VIEWS_CHECK_SHIFT_PORTS := scan_in[0] scan_out[0] rx_tvalid noc_awvalid
VIEWS_CHECK_CASES := m400_ss m400_ff m200_ss m200_ff shift_ss shift_ff
VIEWS_TOLERANCE_PS ?= 3
VIEWS_PESSIMISM_PS ?= 8
views_ports = $(if $(filter shift_%,$(1)),$(VIEWS_CHECK_SHIFT_PORTS),$(VIEWS_CHECK_PORTS))
VIEWS_ARCS = KVX_PORTS='$(call views_ports,$*)' sta -no_init -exit scripts/views_arcs.tcl
VIEWS_COMPARE = python3 scripts/views_check.py --ports M400 '$(VIEWS_CHECK_PORTS)' --ports M200 '$(VIEWS_CHECK_PORTS)' \
	--ports SHIFT '$(VIEWS_CHECK_SHIFT_PORTS)' --pessimism $(VIEWS_PESSIMISM_PS)

$(VIEWS_CHECK_DIR)/%_flat.csv: $(KVX_VIEWS)/kvx_rx.v $(KVX_VIEWS)/kvx_rx.spef constraints/views/kvx_rx_clocks.sdc \
		scripts/views_arcs.tcl
	@mkdir -p $(@D)
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2 | tr a-z A-Z); \
	KVX_ROLE=flat KVX_CORNER=$$corner KVX_NETLIST=$(KVX_VIEWS)/kvx_rx.v KVX_SPEF=$(KVX_VIEWS)/kvx_rx.spef \
		KVX_SDC=constraints/views/kvx_rx_$$mode.sdc KVX_LOADS=$(@D)/$*_loads.txt KVX_MARGINS=$(@D)/$*_margins.csv \
		KVX_ARCS=$@.new $(VIEWS_ARCS) > $(@D)/$*_flat.log 2>&1 || { tail -20 $(@D)/$*_flat.log; exit 1; }
	mv $@.new $@

$(VIEWS_CHECK_DIR)/%_model.csv: $(KVX_VIEWS)/kvx_rx_%.lib $(VIEWS_CHECK_DIR)/%_flat.csv scripts/views_arcs.tcl
	KVX_ROLE=model KVX_MODEL=$< KVX_LOADS=$(@D)/$*_loads.txt KVX_ARCS=$@.new $(VIEWS_ARCS) > $(@D)/$*_model.log 2>&1 \
		|| { tail -20 $(@D)/$*_model.log; exit 1; }
	mv $@.new $@

views-check: $(foreach case,$(VIEWS_CHECK_CASES),$(VIEWS_CHECK_DIR)/$(case)_model.csv) \
		$(foreach mode,m400 m200 shift,$(KVX_VIEWS)/kvx_rx_$(mode).sdc $(VIEWS_CHECK_DIR)/kvx_rx_$(mode)_signoff.sdc)
	$(VIEWS_COMPARE) --tolerance $(VIEWS_TOLERANCE_PS) \
		$(foreach case,$(VIEWS_CHECK_CASES),--case $(call kvx_upper,$(case)) $(VIEWS_CHECK_DIR)/$(case)_flat.csv \
		$(VIEWS_CHECK_DIR)/$(case)_model.csv) \
		$(foreach mode,m400 m200 shift,--sdc $(KVX_VIEWS)/kvx_rx_$(mode).sdc $(VIEWS_CHECK_DIR)/kvx_rx_$(mode)_signoff.sdc) \
		> $(VIEWS_CHECK_DIR)/report.txt; status=$$?; cat $(VIEWS_CHECK_DIR)/report.txt; \
		echo "worst slack at the ports in the block (ps)"; \
		for case in $(VIEWS_CHECK_CASES); do sed -n "2,\$$s/^/$$case,/p" $(VIEWS_CHECK_DIR)/$${case}_margins.csv; done; \
		test $$status -eq 0

# Bad inputs: the fast model of M400 held to the slow block, which must miss by far, the M200 model held to the
# M400 block, whose net-side arcs it lacks, the M400 model held to the SHIFT block, whose scan arcs it lacks, and
# the views at a tolerance of 0 ps, which the delay calculators' small differences must fail.
views-check-fault: $(VIEWS_CHECK_DIR)/m400_ss_flat.csv $(VIEWS_CHECK_DIR)/m400_ss_model.csv $(VIEWS_CHECK_DIR)/m200_ss_model.csv \
		$(VIEWS_CHECK_DIR)/shift_ss_flat.csv $(KVX_VIEWS)/kvx_rx_m400_ff.lib $(KVX_VIEWS)/kvx_rx_m400_ss.lib
	! $(VIEWS_COMPARE) --tolerance $(VIEWS_TOLERANCE_PS) --case M400 SS $(VIEWS_CHECK_DIR)/m400_ss_flat.csv \
		$(VIEWS_CHECK_DIR)/m200_ss_model.csv > $(VIEWS_CHECK_DIR)/fault_mode.txt
	grep -q "^problem: M400 SS: the model has no setup rise arc from net400_clk at rx_tvalid" $(VIEWS_CHECK_DIR)/fault_mode.txt
	KVX_ROLE=model KVX_MODEL=$(KVX_VIEWS)/kvx_rx_m400_ff.lib KVX_LOADS=$(VIEWS_CHECK_DIR)/m400_ss_loads.txt \
		KVX_ARCS=$(VIEWS_CHECK_DIR)/fault_corner_model.csv $(VIEWS_ARCS) > $(VIEWS_CHECK_DIR)/fault_corner_model.log 2>&1
	! $(VIEWS_COMPARE) --tolerance $(VIEWS_TOLERANCE_PS) --case M400 SS $(VIEWS_CHECK_DIR)/m400_ss_flat.csv \
		$(VIEWS_CHECK_DIR)/fault_corner_model.csv > $(VIEWS_CHECK_DIR)/fault_corner.txt
	grep -q "^problem: M400 SS: rx_tvalid setup .* optimistic" $(VIEWS_CHECK_DIR)/fault_corner.txt
	grep -q "^VIEWS CHECK FAIL" $(VIEWS_CHECK_DIR)/fault_corner.txt
	KVX_ROLE=model KVX_MODEL=$(KVX_VIEWS)/kvx_rx_m400_ss.lib KVX_LOADS=$(VIEWS_CHECK_DIR)/shift_ss_loads.txt \
		KVX_ARCS=$(VIEWS_CHECK_DIR)/fault_shift_model.csv KVX_PORTS='$(VIEWS_CHECK_SHIFT_PORTS)' \
		sta -no_init -exit scripts/views_arcs.tcl > $(VIEWS_CHECK_DIR)/fault_shift_model.log 2>&1
	! $(VIEWS_COMPARE) --tolerance $(VIEWS_TOLERANCE_PS) --case SHIFT SS $(VIEWS_CHECK_DIR)/shift_ss_flat.csv \
		$(VIEWS_CHECK_DIR)/fault_shift_model.csv > $(VIEWS_CHECK_DIR)/fault_shift.txt
	grep -q "^problem: SHIFT SS: the model has no setup rise arc from scan_clk at scan_in\[0\]" $(VIEWS_CHECK_DIR)/fault_shift.txt
	! $(VIEWS_COMPARE) --tolerance 0 --pessimism 0 --case M400 SS $(VIEWS_CHECK_DIR)/m400_ss_flat.csv \
		$(VIEWS_CHECK_DIR)/m400_ss_model.csv > $(VIEWS_CHECK_DIR)/fault_tolerance.txt
	grep -q "^VIEWS CHECK FAIL" $(VIEWS_CHECK_DIR)/fault_tolerance.txt
	grep -c "^problem:" $(VIEWS_CHECK_DIR)/fault_mode.txt $(VIEWS_CHECK_DIR)/fault_corner.txt \
		$(VIEWS_CHECK_DIR)/fault_shift.txt $(VIEWS_CHECK_DIR)/fault_tolerance.txt

# LEF size, pins, supply pins and obstructions, and the same ports in the LEF, the GDS labels and the netlist
# and no shape on M1 to M4 inside the keep-out, by default on this layout's views
VIEWS_GDS ?= $(KVX_VIEWS)/kvx_rx.gds
VIEWS_LEF ?= $(KVX_VIEWS)/kvx_rx.lef
VIEWS_NETLIST ?= $(KVX_VIEWS)/kvx_rx.v
VIEWS_REPORT_FILE ?= $(KVX_VIEWS)/report.txt
VIEWS_REPORT_RUN = $(PYTHON_EXE) scripts/views_report.py --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	--netlist $(VIEWS_NETLIST)
VIEWS_REPORT = $(VIEWS_REPORT_RUN) --gds $(VIEWS_GDS)

views-report: $(VIEWS_LEF) $(VIEWS_GDS) $(VIEWS_NETLIST) scripts/views_report.py
	@mkdir -p $(dir $(VIEWS_REPORT_FILE))
	$(VIEWS_REPORT) --lef $(VIEWS_LEF) > $(VIEWS_REPORT_FILE); status=$$?; \
		cat $(VIEWS_REPORT_FILE); test $$status -eq 0

# a LEF in which one port of the rate handshake has another name
views-report-fault: $(KVX_VIEWS)/kvx_rx.lef $(KVX_VIEWS)/kvx_rx.gds $(KVX_VIEWS)/kvx_rx.v
	@mkdir -p $(VIEWS_CHECK_DIR)
	sed 's/\brx_rate_ack\b/rx_rate_acknowledge/' $(KVX_VIEWS)/kvx_rx.lef > $(VIEWS_CHECK_DIR)/fault_port.lef
	! cmp -s $(KVX_VIEWS)/kvx_rx.lef $(VIEWS_CHECK_DIR)/fault_port.lef
	! $(VIEWS_REPORT) --lef $(VIEWS_CHECK_DIR)/fault_port.lef > $(VIEWS_CHECK_DIR)/fault_port.txt
	grep "^problem:" $(VIEWS_CHECK_DIR)/fault_port.txt
	grep -q "^problem: 1 ports in the LEF and not in the GDS: \['rx_rate_acknowledge'\]" $(VIEWS_CHECK_DIR)/fault_port.txt
	grep -q "^VIEWS REPORT FAIL" $(VIEWS_CHECK_DIR)/fault_port.txt

# a GDS with a 1 um square on M3 in the middle of the keep-out
views-report-keepout-fault: $(VIEWS_LEF) $(VIEWS_GDS) $(VIEWS_NETLIST)
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(PYTHON_EXE) scripts/gds_add_shape.py $(VIEWS_GDS) $(VIEWS_CHECK_DIR)/fault_keepout.gds --lyp $(MASK_LYP) --layer M3 \
		--at $$(awk '$$1 == "SIZE" { print 0.40 * $$2 - 0.5, 0.50 * $$4 - 0.5; exit }' $(VIEWS_LEF))
	! $(VIEWS_REPORT_RUN) --lef $(VIEWS_LEF) --gds $(VIEWS_CHECK_DIR)/fault_keepout.gds > $(VIEWS_CHECK_DIR)/fault_keepout.txt
	grep -E "^(GDS shapes|problem|VIEWS)" $(VIEWS_CHECK_DIR)/fault_keepout.txt
	test "$$(grep "^problem" $(VIEWS_CHECK_DIR)/fault_keepout.txt)" = "problem: GDS has 1 shapes on M3 inside the keep-out"

# Mask XOR of two GDS files streamed by the flow, a released layout and a metal-only change of it, flattened with
# their cells. A difference on a layer outside MASK_ALLOWED fails.
MASK_XOR_FIRST ?= $(KVX_FINAL)/6_final.gds
MASK_XOR_SECOND ?=
MASK_ALLOWED ?= M1 M2 M3 M4 M5 V1 V2 V3 V4
MASK_LYP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
KVX_MASK_DIR := build/mask
MASK_XOR = $(PYTHON_EXE) scripts/gds_xor.py --lyp $(MASK_LYP) --allow '$(MASK_ALLOWED)' --threads 8

mask-xor: $(MASK_XOR_FIRST) $(MASK_XOR_SECOND)
	@test -n "$(MASK_XOR_SECOND)" || { echo "problem: MASK_XOR_SECOND names no GDS"; exit 1; }
	@mkdir -p $(KVX_MASK_DIR)
	$(MASK_XOR) $(MASK_XOR_FIRST) $(MASK_XOR_SECOND) > $(KVX_MASK_DIR)/xor.txt; status=$$?; \
		cat $(KVX_MASK_DIR)/xor.txt; test $$status -eq 0

# The first GDS against itself must pass with no changed layer. Copies with a square added on M6 and on the
# active layer must fail on that layer alone.
mask-xor-fault: $(MASK_XOR_FIRST)
	@mkdir -p $(KVX_MASK_DIR)
	$(MASK_XOR) $(MASK_XOR_FIRST) $(MASK_XOR_FIRST) > $(KVX_MASK_DIR)/same.txt; status=$$?; \
		grep -E "^(changed|time|problem|MASK)" $(KVX_MASK_DIR)/same.txt; test $$status -eq 0
	grep -q "^changed layers: none$$" $(KVX_MASK_DIR)/same.txt
	for layer in M6 Active; do \
		$(PYTHON_EXE) scripts/gds_add_shape.py $(MASK_XOR_FIRST) $(KVX_MASK_DIR)/fault_$$layer.gds --lyp $(MASK_LYP) \
			--layer $$layer || exit 1; \
		! $(MASK_XOR) $(MASK_XOR_FIRST) $(KVX_MASK_DIR)/fault_$$layer.gds > $(KVX_MASK_DIR)/fault_$$layer.txt || exit 1; \
		grep -E "^(changed|time|problem|MASK)" $(KVX_MASK_DIR)/fault_$$layer.txt; \
		grep -q "^changed layers: $$layer ([0-9]*/0)$$" $(KVX_MASK_DIR)/fault_$$layer.txt || exit 1; \
		grep -q "^problem: layer $$layer ([0-9]*/0) differs and is not allowed to$$" $(KVX_MASK_DIR)/fault_$$layer.txt || exit 1; \
		grep -q "^MASK XOR FAIL$$" $(KVX_MASK_DIR)/fault_$$layer.txt || exit 1; \
		rm $(KVX_MASK_DIR)/fault_$$layer.gds; \
	done

# floorplan picture of the final layout for the README: memories by unit, keep-out, logic cells and pins, with
# no wires
KVX_PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

pictures: $(KVX_FLOW_DIR)/final.done flow/floorplan_picture.py
	@mkdir -p $(KVX_VIEWS)
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(KVX_FINAL)/6_final.def --out $(KVX_VIEWS)/kvx_rx_floorplan.png \
		--lef $(foreach vt,R L SL,$(KVX_PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x64,$(KVX_PLATFORM_LEF)/$(macro).lef)
	cp $(KVX_VIEWS)/kvx_rx_floorplan.png doc/kvx_rx_floorplan.png

# The whole run on the routed layout and the hand-off views, then its release run beside the own checks, each run
# even when an earlier one fails (SIGNOFF_FLAGS=--record renews runs/signoff.csv). The release run reads only built
# files, so it is started directly, and its verdict is printed at the end.
KVX_SIGNOFF_CHECKS := idle-power idle-trace idle-trace-fault own-checks-final clock-figures clock-figures-cts \
	check-floorplan-final check-spares check-spares-fault check-constrained-final rtl-base rtl-base-fault \
	cover-clear pin-table lef-release-1.2 views-check views-check-router views-report rate-switch-handoff rate-switch-rtl rate-switch-rtl-fault

signoff: final views
	@status=0; \
	signoff run $(CONFIG) -j $(JOBS) --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(CONFIG) --release -j $(JOBS) --out build/signoff/release > build/signoff/release.log 2>&1 & \
	release=$$!; \
	failed=""; \
	for target in $(KVX_SIGNOFF_CHECKS); do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	wait $$release || { status=1; failed="$$failed release"; }; \
	grep -v "^ *pass\|^ *note" build/signoff/release.log; \
	echo "own checks failed:$${failed:- none}"; \
	exit $$status

# the floorplan rules on the final layout, whose spare flops the scan group lists
check-floorplan-final: $(KVX_FINAL)/6_final_placed.def
	KVX_DEF=$< KVX_NETLIST=$(KVX_SYNTH_DIR)/kvx_rx.v KVX_FLOW_CONFIG=flow/config.mk \
		openroad -no_init -exit scripts/check_floorplan.tcl

check-constrained-final:
	$(MAKE) --no-print-directory check-constrained CONSTRAINED_STAGE=final

# scan flush, reset state, Vt mix and rate switch on the final netlist
own-checks-final:
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=build/checks/6_final.v

# power in the workload run's idle window on the final layout, with the goals, whose bench and area figures come
# from the bench and placement groups
IDLE_CONFIG := signoff/kvx_rx_fast_idle.toml

idle-power: final
	signoff run $(IDLE_CONFIG) --only bench,placement,power,goals -j $(JOBS) --out build/signoff/idle

# The idle window held against the handshake ports of the workload run at the design's core period, or against
# IDLE_TRACE_WINDOW='FROM TO' in ns. The bad input is release 1.4.1's window, which at 800 ps holds the closing
# register reads.
IDLE_TRACE := $(KVX_IDLE_DIR)/workload_$(KVX_CORE_PERIOD_NS).vcd

idle-trace: $(IDLE_TRACE)
	python3 scripts/idle_trace.py $< --period-ns $(KVX_CORE_PERIOD_NS) \
		$(if $(IDLE_TRACE_WINDOW),--window $(IDLE_TRACE_WINDOW),--config $(IDLE_CONFIG))

idle-trace-fault: $(IDLE_TRACE)
	! python3 scripts/idle_trace.py $< --period-ns $(KVX_CORE_PERIOD_NS) --window 2380 2455 \
		> $(KVX_IDLE_DIR)/fault_window.txt
	cat $(KVX_IDLE_DIR)/fault_window.txt
	grep -q "^problem: [0-9]* APB access" $(KVX_IDLE_DIR)/fault_window.txt
	test $$(grep -c "^problem:" $(KVX_IDLE_DIR)/fault_window.txt) -eq 1
	grep -q "^IDLE TRACE FAIL$$" $(KVX_IDLE_DIR)/fault_window.txt

# Release 1.5 starts from release 1.4.1, whose change was a patch on release 1.4's sources. The RTL, the reference
# model, the memory models and the protocol models must equal that release's files with its patch applied in a
# scratch copy, and nothing else may differ there. The bench files are left out, because the faster grade changed
# their clocks and added steps. The copy of this tree holds its tracked files as they stand in the work tree.
# The rate-switch repair of the parser and the clock mux repair are the stated differences: their patches, written
# by rtl-base-patch, are applied to the copy as well.
KVX_RELEASE_1.4.1 := a661d56
KVX_BASE := build/rtl_base
KVX_BASE_TREES := rtl macros model tb/kvx_model_pkg.sv
KVX_BASE_REPAIR := tests/cases/rate_switch_repair.patch tests/cases/clock_mux_repair.patch

# a folder against the patched base, with its verdict: folder
define kvx_base_compare
	{ diff -r $(KVX_BASE)/base $(1) > $(1).diff; status=$$?; head -20 $(1).diff; \
		if [ $$status -eq 0 ]; then echo "RTL BASE PASS: $$(find $(1) -type f | wc -l) files equal to $(KVX_RELEASE_1.4.1)'s with its patch and the stated repairs"; \
		else echo "RTL BASE FAIL: $$(grep -c '^diff \|^Only in ' $(1).diff) files differ"; fi; test $$status -eq 0; }
endef

.PHONY: rtl-base rtl-base-fault rtl-base-patch kvx-base-release
# the patched release without the repair, in $(KVX_BASE)/release
kvx-base-release:
	rm -rf $(KVX_BASE)
	mkdir -p $(KVX_BASE)/release $(KVX_BASE)/base $(KVX_BASE)/current
	git archive $(KVX_RELEASE_1.4.1) rtl tb macros model | tar -x -C $(KVX_BASE)/release
	git show $(KVX_RELEASE_1.4.1):eco/duplicate_drops.patch > $(KVX_BASE)/duplicate_drops.patch
	patch -p1 --no-backup-if-mismatch -d $(KVX_BASE)/release < $(KVX_BASE)/duplicate_drops.patch

rtl-base: kvx-base-release
	for repair in $(KVX_BASE_REPAIR); do patch -p1 --no-backup-if-mismatch -d $(KVX_BASE)/release < $$repair || exit 1; done
	@echo "stated differences: $$(cat $(KVX_BASE_REPAIR) | grep -c '^+++ ') files, $$(cat $(KVX_BASE_REPAIR) | grep '^+++ ' | cut -c7- | tr '\n' ' ')(rate-switch and clock mux repairs)"
	cd $(KVX_BASE)/release && cp -r --parents $(KVX_BASE_TREES) ../base
	git ls-files -z $(KVX_BASE_TREES) | xargs -0 cp --parents -t $(KVX_BASE)/current
	$(call kvx_base_compare,$(KVX_BASE)/current)

# writes the repairs' patches from the parser and the clock mux as they stand
rtl-base-patch: kvx-base-release
	{ echo "rate-switch repair of the parser against release 1.4.1, written by make rtl-base-patch"; \
		cd $(KVX_BASE)/release && diff -u --label a/rtl/kvx_parser.sv --label b/rtl/kvx_parser.sv \
		rtl/kvx_parser.sv $(CURDIR)/rtl/kvx_parser.sv; test $$? -eq 1; } > $(word 1,$(KVX_BASE_REPAIR))
	{ echo "clock mux repair against release 1.4.1, written by make rtl-base-patch"; \
		cd $(KVX_BASE)/release && for file in rtl/kvx_clk_gmux.sv rtl/kvx_clock_reset.sv; do \
		diff -u --label a/$$file --label b/$$file $$file $(CURDIR)/$$file; test $$? -eq 1 || exit 1; done; } \
		> $(word 2,$(KVX_BASE_REPAIR))

# the copy with the clear taken out of one counter bank's gate enable
rtl-base-fault: rtl-base
	rm -rf $(KVX_BASE)/edited
	cp -r $(KVX_BASE)/current $(KVX_BASE)/edited
	sed -i 's/^\( *assign count_enable = rst || stat_pulse\[i\]\) || stat_clear\[i\];/\1;/' $(KVX_BASE)/edited/rtl/kvx_regs.sv
	test $$(diff -r $(KVX_BASE)/current $(KVX_BASE)/edited | grep -c "^>") -eq 1
	! $(call kvx_base_compare,$(KVX_BASE)/edited)
	grep -q "^diff -r $(KVX_BASE)/base/rtl/kvx_regs.sv $(KVX_BASE)/edited/rtl/kvx_regs.sv" $(KVX_BASE)/edited.diff

# The cover of a clear meeting a count pulse, which the sign-off bench compiles without: the design built with user
# coverage counted per instance (Verilator's own main sums the five counters' covers into one), the apb run, and
# every counter's cover hit at least once. The workload run, which writes no counter, is the bad input.
KVX_COVER := build/cover
kvx_bench_files = $(shell python3 -c "import json; d = json.load(open('design.json')); \
	print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: cover-clear cover-clear-fault
$(KVX_COVER)/bench: design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh macros/*.sv) tests/cover_cells.sv
	rm -rf $(KVX_COVER)/obj
	@mkdir -p $(KVX_COVER)
	verilator --cc --main --exe --timing --timescale 1ns/1ps --coverage-user -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique --top-module kvx_rx_tb --prefix Vbench --Mdir $(KVX_COVER)/obj \
		-o bench -Itb $(sort $(wildcard macros/*.sv)) tests/cover_cells.sv $(call kvx_bench_files) \
		> $(KVX_COVER)/build.log 2>&1 || { tail -20 $(KVX_COVER)/build.log; exit 1; }
	sed -i -e 's|#include "verilated.h"|#include "verilated.h"\n#include "verilated_cov.h"|' \
		-e 's|contextp->commandArgs(argc, argv);|&\n    contextp->coveragep()->forcePerInstance(true);|' \
		$(KVX_COVER)/obj/Vbench__main.cpp
	grep -q forcePerInstance $(KVX_COVER)/obj/Vbench__main.cpp
	$(MAKE) -s -C $(KVX_COVER)/obj -f Vbench.mk -j $(JOBS) >> $(KVX_COVER)/build.log 2>&1 \
		|| { tail -20 $(KVX_COVER)/build.log; exit 1; }
	cp $(KVX_COVER)/obj/bench $@

$(KVX_COVER)/%.dat: $(KVX_COVER)/bench
	$(KVX_COVER)/bench +verilator+seed+1 +test=$* +period_ns=$(KVX_CORE_PERIOD_NS) +verilator+coverage+file+$@.new \
		> $(KVX_COVER)/$*.log 2>&1; grep "BENCH" $(KVX_COVER)/$*.log | tail -1
	grep -q "^BENCH PASS" $(KVX_COVER)/$*.log
	mv $@.new $@

cover-clear: $(KVX_COVER)/apb.dat
	python3 scripts/cover_hits.py $< --cover clear_meets_pulse --count 5

cover-clear-fault: $(KVX_COVER)/workload.dat
	! python3 scripts/cover_hits.py $< --cover clear_meets_pulse --count 5 > $(KVX_COVER)/fault.txt
	grep -q "^COVER FAIL" $(KVX_COVER)/fault.txt

# Release 1.2 rebuilt from its commit in a work tree of its own, for its final DEF, from which the pin table is
# generated, and for its LEF, which this layout's must equal pin by pin and obstruction by obstruction.
KVX_RELEASE_1.2 := b77a24c
KVX_RELEASE_1_2 := build/release_1_2
KVX_RELEASE_1_2_BUILD := $(KVX_RELEASE_1_2)/tree/build

$(KVX_RELEASE_1_2)/views.done:
	rm -rf $(KVX_RELEASE_1_2)
	git worktree prune
	git worktree add --detach $(KVX_RELEASE_1_2)/tree $(KVX_RELEASE_1.2)
	mkdir -p $(KVX_RELEASE_1_2_BUILD)
	$(MAKE) --no-print-directory -C $(KVX_RELEASE_1_2)/tree views > $(KVX_RELEASE_1_2)/views.log 2>&1 \
		|| { tail -20 $(KVX_RELEASE_1_2)/views.log; exit 1; }
	md5sum $(KVX_RELEASE_1_2_BUILD)/flow/results/asap7/kvx_rx/eco/6_final.def $(KVX_RELEASE_1_2_BUILD)/views/kvx_rx.lef
	touch $@

.PHONY: pin-table lef-release-1.2 lef-release-1.2-fault
pin-table: $(KVX_RELEASE_1_2)/views.done
	python3 scripts/pin_table.py $(KVX_RELEASE_1_2_BUILD)/flow/results/asap7/kvx_rx/eco/6_final.def \
		--source "the final DEF of release 1.2 ($(KVX_RELEASE_1.2))" > $(KVX_RELEASE_1_2)/pins_release_1_2.csv
	diff $(KVX_RELEASE_1_2)/pins_release_1_2.csv flow/pins_release_1_2.csv
	@echo "pin table: the committed table equals the one generated from release 1.2"

lef-release-1.2: $(KVX_RELEASE_1_2)/views.done $(KVX_VIEWS)/kvx_rx.lef
	python3 scripts/lef_compare.py $(KVX_RELEASE_1_2_BUILD)/views/kvx_rx.lef $(KVX_VIEWS)/kvx_rx.lef

# a copy of this LEF with one pin moved by one track
lef-release-1.2-fault: $(KVX_RELEASE_1_2)/views.done $(KVX_VIEWS)/kvx_rx.lef
	awk '/^ *PIN rx_tdata\[190\]$$/ { pin = 1 } pin && /RECT/ { $$3 += 0.144; $$5 += 0.144; pin = 0 } { print }' \
		$(KVX_VIEWS)/kvx_rx.lef > $(KVX_RELEASE_1_2)/lef_fault.lef
	test $$(diff $(KVX_VIEWS)/kvx_rx.lef $(KVX_RELEASE_1_2)/lef_fault.lef | grep -c "^>") -eq 1
	! python3 scripts/lef_compare.py $(KVX_RELEASE_1_2_BUILD)/views/kvx_rx.lef $(KVX_RELEASE_1_2)/lef_fault.lef \
		> $(KVX_RELEASE_1_2)/lef_fault.txt
	grep "^problem" $(KVX_RELEASE_1_2)/lef_fault.txt
	grep -q "^LEF COMPARE FAIL" $(KVX_RELEASE_1_2)/lef_fault.txt

# Static drop on release 1.2's layout with every clock gate open whose bank keeps its hold select: a measurement
# copy of the final DEF takes each such gate's enable from a tie-high net, and sign-off's power and drop checks
# run on it under a configuration of its own. The banks that have no select stay gated, because with their gate
# open they load on every edge and the workload fails.
KVX_IR_OPEN := build/ir_open

.PHONY: ir-open-gates
ir-open-gates: final
	@mkdir -p $(KVX_IR_OPEN)
	KVX_IR_INPUT=$(KVX_FINAL)/6_final.def KVX_IR_OUTPUT=$(KVX_IR_OPEN)/6_final.def \
		KVX_IR_CLOSED=tests/cases/select_less_banks.txt openroad -exit -no_init scripts/ir_open_gates.tcl \
		> $(KVX_IR_OPEN)/open_gates.log 2>&1 || { tail -20 $(KVX_IR_OPEN)/open_gates.log; exit 1; }
	grep "^ir: [0-9]* gates opened" $(KVX_IR_OPEN)/open_gates.log
	sed -e 's|^name = .*|name = "kvx_rx_fast-open-gates"|' -e 's|^def = .*|def = "$(KVX_IR_OPEN)/6_final.def"|' \
		$(CONFIG) > $(KVX_IR_OPEN)/kvx_rx_open_gates.toml
	signoff run $(KVX_IR_OPEN)/kvx_rx_open_gates.toml --only power,ir -j $(JOBS) --out build/signoff/ir_open


clean:
	rm -rf build/*
