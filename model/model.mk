# make model: both Murphi models, checked outside CI (rumur from the distribution)

MODEL_SRC := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

MODEL_RUNS := link pipeline_tracker pipeline_tracker_short pipeline_readiness

.PHONY: model
.SECONDARY:
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_RUNS)))

$(MODEL_BUILD)/link.m: $(MODEL_SRC)link.m
	mkdir -p $(@D)
	cp $< $@

# the pipeline model holds both units, and each run checks one of them
$(MODEL_BUILD)/pipeline_tracker.m: $(MODEL_SRC)pipeline.m
	mkdir -p $(@D)
	sed 's/^  UNIT: [A-Z]*;/  UNIT: TRACKER;/' $< > $@

# the short pipeline with forwarding from the last three writes, a chunk every cycle
$(MODEL_BUILD)/pipeline_tracker_short.m: $(MODEL_SRC)pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  UNIT: [A-Z]*;/  UNIT: TRACKER;/' -e 's/^  PIPELINE: [A-Z_]*;/  PIPELINE: PIPELINE_SHORT;/' \
	  -e 's/^  BYPASS: [A-Z_]*;/  BYPASS: BYPASS_ALL;/' -e 's/^  ISSUE_SPACING: [0-9]*;/  ISSUE_SPACING: 1;/' $< > $@
	grep -q '^  ISSUE_SPACING: 1;' $@

$(MODEL_BUILD)/pipeline_readiness.m: $(MODEL_SRC)pipeline.m
	mkdir -p $(@D)
	sed 's/^  UNIT: [A-Z]*;/  UNIT: READINESS;/' $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a time-out, a crash or any error fails the run
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	cd $(MODEL_BUILD) && /usr/bin/time -f '%e s' -o $*.time timeout $(MODEL_LIMIT) ./$*.verifier > $*.log 2>&1
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1 > $@
	cat $(MODEL_BUILD)/$*.time >> $@
	cat $@
