SHELL := /bin/bash
.DEFAULT_GOAL := place

CONFIG := signoff/kvx_rx.toml
JOBS ?= 4
PLACED_DEF := build/flow/results/asap7/kvx_rx/base/3_place.def

include tools/tools.mk
-include tools/eqcheck.mk
-include tools/checks.mk
-include model/model.mk

.PHONY: bench mutants early docs ci signoff clean

# sign-off groups while working, each in its own folder
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(JOBS) --out build/signoff/early

docs:
	@mkdir -p build/docs
	for page in doc/*.rst; do \
		python3 -m docutils --halt=warning "$$page" build/docs/$$(basename $$page .rst).html || exit 1; \
	done

# every check of a landing, with a count at the end
CI_STEPS ?= docs mutants place equivalence equivalence-fault early check-floorplan own-checks

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step: pass"; \
		else failed=$$((failed + 1)); echo "== $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff:
	signoff run $(CONFIG) -j $(JOBS) --out build/signoff/full

clean:
	rm -rf build/*
