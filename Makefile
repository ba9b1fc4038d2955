SHELL := /bin/bash
.DEFAULT_GOAL := place

CONFIG := signoff/kvx_rx.toml
JOBS ?= 4
PLACED_DEF := build/flow/results/asap7/kvx_rx/base/3_place.def

include tools/tools.mk
-include tools/eqcheck.mk
-include tools/checks.mk
-include model/model.mk

.PHONY: bench mutants early docs ci signoff clean clock-figures clock-figures-fault size size-fault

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

# synthesized cells by unit against the planned size, and a planned size that the count misses
size: synth
	python3 scripts/cell_count.py build/synth/kvx_rx.v

size-fault: synth
	! python3 scripts/cell_count.py build/synth/kvx_rx.v --planned 40000 > build/synth/size_fault.txt
	grep -q "^problem: count is" build/synth/size_fault.txt

# every check of a landing, with a count at the end
CI_STEPS ?= docs mutants place size size-fault equivalence equivalence-fault early check-floorplan own-checks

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
KVX_CLOCK_RUN = $(KVX_CLOCK_DIR)/$(CLOCK_RUN)

$(KVX_CLOCK_RUN)/%.csv: $(KVX_FLOW_DIR)/final.done $(CLOCK_SPEF) scripts/clock_arrivals.tcl constraints/kvx_rx_%.sdc
	@mkdir -p $(@D)
	KVX_DEF=$(KVX_FINAL_DEF) KVX_SPEF=$(CLOCK_SPEF) KVX_SDC=constraints/kvx_rx_$*.sdc KVX_ARRIVALS=$@.new \
		openroad -no_init -exit scripts/clock_arrivals.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	mv $@.new $@

clock-figures: $(foreach mode,m400 m200 shift,$(KVX_CLOCK_RUN)/$(mode).csv)
	python3 scripts/clock_figures.py --mode M400 $(KVX_CLOCK_RUN)/m400.csv --mode M200 $(KVX_CLOCK_RUN)/m200.csv \
		--mode SHIFT $(KVX_CLOCK_RUN)/shift.csv | tee $(KVX_CLOCK_RUN)/figures.txt; test $${PIPESTATUS[0]} -eq 0

# one leaf of the core tree with a hundred times its extracted resistance
clock-figures-fault: $(KVX_FLOW_DIR)/final.done
	@mkdir -p $(KVX_CLOCK_DIR)
	python3 scripts/spef_fault.py $(KVX_FLOW_DIR)/final_timing_m400.spef $(KVX_CLOCK_DIR)/fault_leaf.spef \
		--register-clock 'u_egress.u_write_master.beat_data[4]$$_DFF_P_/CLK' --scale 100
	! $(MAKE) --no-print-directory clock-figures CLOCK_SPEF=$(KVX_CLOCK_DIR)/fault_leaf.spef CLOCK_RUN=fault_leaf
	grep -q "^problem: M400 core skew" $(KVX_CLOCK_DIR)/fault_leaf/figures.txt

# the whole run on the routed layout and the hand-off views, then the own checks on its netlist and extraction,
# each run even when an earlier one fails
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
signoff: final views
	@status=0; \
	signoff run $(CONFIG) -j $(JOBS) --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=build/checks/6_final.v || status=1; \
	$(MAKE) --no-print-directory clock-figures || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

clean:
	rm -rf build/*
