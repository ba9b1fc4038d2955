# CHECK_NETLIST names the netlist under check, by default the one written from the placed database. Any
# database of the flow gives one in the same way (build/checks/6_final.v from the routed design), and the
# results of each netlist go to a folder of their own.

KVX_CHECKS_DIR := build/checks
KVX_RESULTS ?= build/flow/results/asap7/kvx_rx/base
CHECK_NETLIST ?= $(KVX_CHECKS_DIR)/3_place.v
KVX_CHECK_RUN = $(KVX_CHECKS_DIR)/$(basename $(notdir $(CHECK_NETLIST)))
KVX_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KVX_CELLS_F := $(KVX_CHECKS_DIR)/cells/cells.f
KVX_MACRO_MODELS := $(sort $(wildcard macros/*.sv))
KVX_RTL := rtl/kvx_pkg.sv $(filter-out rtl/kvx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
KVX_SIM := timeout 3600 poppy sim --threads 1 --build-threads 1 -nospecify --timescale 1ns/1ps --seed 1

# every own bench runs at the core period of the design description, which it prints
KVX_CORE_PERIOD_NS := $(shell python3 -c "import json; \
	print(next(c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'core_clk'))")

# simulate and pass on exit 0 with the pass line: log, pass line, then the simulator's arguments
define kvx_sim
	@mkdir -p $(dir $(1))
	$(KVX_SIM) $(3) > $(1) 2>&1; status=$$?; grep -E "FIGURE|PASS|FAIL|unknown in|chain .*:|core period|problem|rror|rate changes|headers raised" $(1) | head -40; \
		echo "simulator exit $$status, log $(1)"; test $$status -eq 0 && grep -q "^$(2)$$" $(1)
endef

.PHONY: own-checks own-checks-fault scan-flush reset-x vt-mix rate-switch-netlist rate-switch-handoff rate-switch-rtl rate-switch-rtl-fault
.PHONY: scan-flush-fault reset-x-fault vt-mix-fault rate-switch-netlist-fault

own-checks: scan-flush reset-x vt-mix rate-switch-netlist

own-checks-fault: scan-flush-fault reset-x-fault vt-mix-fault rate-switch-netlist-fault

# netlist written from a layout database, the final one from the ECO variant
KVX_FINAL ?= build/flow/results/asap7/kvx_rx/eco

$(KVX_CHECKS_DIR)/6_final.v: $(KVX_FINAL)/6_final.odb tools/checks_netlist.tcl
	@mkdir -p $(@D)
	KVX_ODB=$< KVX_NETLIST=$@.new laypnr -threads 2 -no_init -exit tools/checks_netlist.tcl > $(@D)/6_final.log 2>&1 \
		|| { tail -20 $(@D)/6_final.log; rm -f $@.new; exit 1; }
	mv $@.new $@

$(KVX_CHECKS_DIR)/%.v: $(KVX_RESULTS)/%.odb tools/checks_netlist.tcl
	@mkdir -p $(@D)
	KVX_ODB=$< KVX_NETLIST=$@.new laypnr -threads 2 -no_init -exit tools/checks_netlist.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# The kit has simulation models for RVT cells only, fill, decap and tap cells included. Run-time copies are
# renamed to the LVT and SLVT cells, which have the same function, and their repeated primitives are left out.
$(KVX_CELLS_F):
	rm -rf $(@D)
	mkdir -p $(@D)
	for model in $(KVX_CELL_MODELS)/asap7sc7p5t_*.v $(KVX_CELL_MODELS)/empty.v; do \
		echo $$model >> $@.new; \
		for flavour in L SL; do \
			sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
				> $(@D)/$${flavour}_$$(basename $$model); \
			echo $(CURDIR)/$(@D)/$${flavour}_$$(basename $$model) >> $@.new; \
		done; \
	done
	mv $@.new $@

# chains traced in the netlist, then a flush through all of them in shift
scan-flush: $(CHECK_NETLIST) $(KVX_CELLS_F)
	@mkdir -p $(KVX_CHECK_RUN)
	rm -f $(KVX_CHECK_RUN)/scan_chains.svh
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --header $(KVX_CHECK_RUN)/scan_chains.svh \
		> $(KVX_CHECK_RUN)/scan_chains.txt; echo $$? > $(KVX_CHECK_RUN)/scan_chains.status; \
		cat $(KVX_CHECK_RUN)/scan_chains.txt
	$(call kvx_sim,$(KVX_CHECK_RUN)/scan_flush.log,SCAN FLUSH PASS,\
		-f $(KVX_CELLS_F) $(CHECK_NETLIST) $(KVX_MACRO_MODELS) +incdir+$(KVX_CHECK_RUN) \
		tests/scan_flush_tb.sv --top scan_flush_tb +period_ns=$(KVX_CORE_PERIOD_NS))
	$(call kvx_sim,$(KVX_CHECK_RUN)/scan_flush_reset_low.log,SCAN FLUSH PASS,\
		-f $(KVX_CELLS_F) $(CHECK_NETLIST) $(KVX_MACRO_MODELS) +incdir+$(KVX_CHECK_RUN) \
		tests/scan_flush_tb.sv --top scan_flush_tb +reset_pins=0 +period_ns=$(KVX_CORE_PERIOD_NS))
	test $$(cat $(KVX_CHECK_RUN)/scan_chains.status) -eq 0

# four-state reset on the netlist and on the RTL
reset-x: $(CHECK_NETLIST) $(KVX_CELLS_F)
	$(call kvx_sim,$(KVX_CHECK_RUN)/reset_x.log,RESET X PASS,\
		-f $(KVX_CELLS_F) $(CHECK_NETLIST) $(KVX_MACRO_MODELS) tests/reset_x_tb.sv --top reset_x_tb +period_ns=$(KVX_CORE_PERIOD_NS))
	$(call kvx_sim,$(KVX_CHECKS_DIR)/rtl/reset_x.log,RESET X PASS,\
		-f $(KVX_CELLS_F) $(KVX_RTL) $(KVX_MACRO_MODELS) tests/reset_x_tb.sv --top reset_x_tb +period_ns=$(KVX_CORE_PERIOD_NS))

vt-mix: $(CHECK_NETLIST)
	python3 scripts/vt_mix.py $(CHECK_NETLIST)

# The rate-switch testbench probes the outputs of the rate mux and the net scan mux, which the netlist keeps
# only as the output pins of the muxes' OR gates, so those pins are passed as its defines.
rate-switch-netlist: $(CHECK_NETLIST) $(KVX_CELLS_F)
	@mkdir -p $(KVX_CHECK_RUN)
	grep -q '^ *OR2x[0-9]*_ASAP7_75t_[A-Z]* *\\u_clock_reset\.u_net_scan_mux\.u_merge ' $(CHECK_NETLIST)
	grep -q '^ *OR2x[0-9]*_ASAP7_75t_[A-Z]* *\\u_clock_reset\.u_rate_mux\.u_merge ' $(CHECK_NETLIST)
	{ echo '`define NET_CLOCK_ROOT dut.\u_clock_reset.u_net_scan_mux.u_merge .Y'; \
		echo '`define RATE_CLOCK_ROOT dut.\u_clock_reset.u_rate_mux.u_merge .Y'; } > $(KVX_CHECK_RUN)/clock_roots.sv
	$(call kvx_sim,$(KVX_CHECK_RUN)/rate_switch.log,BENCH PASS,\
		-f $(KVX_CELLS_F) $(CHECK_NETLIST) $(KVX_MACRO_MODELS) rtl/kvx_pkg.sv -Itb \
		tb/kvx_tb_pkg.sv tb/kvx_model_pkg.sv tb/kvx_mac_driver.sv tb/kvx_noc_slave.sv tb/kvx_report_sink.sv \
		tb/kvx_apb_master.sv $(KVX_CHECK_RUN)/clock_roots.sv tb/kvx_rate_switch_tb.sv \
		--top kvx_rate_switch_tb +period_ns=$(KVX_CORE_PERIOD_NS))

# The bench's rate_switch run on the RTL with the probes of both clock mux outputs, which the sign-off bench
# leaves out because it runs the same bench on netlists.
KVX_BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); \
	print(' '.join(d['files'] + d['bench']['files']))")

rate-switch-rtl: $(KVX_CELLS_F)
	$(call kvx_sim,$(KVX_CHECKS_DIR)/rtl/rate_switch.log,BENCH PASS,\
		-f $(KVX_CELLS_F) $(KVX_MACRO_MODELS) -Itb $(KVX_BENCH_FILES) --top kvx_rx_tb +define+KVX_CLOCK_PROBES \
		+test=rate_switch +period_ns=$(KVX_CORE_PERIOD_NS))
	grep -h "clock phases\|dropped after\|net resets\|inside a net reset" $(KVX_CHECKS_DIR)/rtl/rate_switch.log

# an RTL copy in which side 1 of every clock mux no longer looks at side 0's busy flop
rate-switch-rtl-fault: $(KVX_CELLS_F)
	@mkdir -p $(KVX_CHECKS_DIR)/fault_rtl_mux
	sed -e 's/^\( *assign claim1_next = select\) & ~busy0;/\1;/' -e 's/^\( *confirm1 <= claim1\) & ~busy0;/\1;/' \
		rtl/kvx_clk_gmux.sv > $(KVX_CHECKS_DIR)/fault_rtl_mux/kvx_clk_gmux.sv
	test $$(diff rtl/kvx_clk_gmux.sv $(KVX_CHECKS_DIR)/fault_rtl_mux/kvx_clk_gmux.sv | grep -c "^>") -eq 2
	! $(KVX_SIM) -f $(KVX_CELLS_F) $(KVX_MACRO_MODELS) -Itb \
		$(filter-out rtl/kvx_clk_gmux.sv,$(KVX_BENCH_FILES)) $(KVX_CHECKS_DIR)/fault_rtl_mux/kvx_clk_gmux.sv \
		--top kvx_rx_tb +define+KVX_CLOCK_PROBES +test=rate_switch +period_ns=$(KVX_CORE_PERIOD_NS) \
		> $(KVX_CHECKS_DIR)/fault_rtl_mux/rate_switch.log 2>&1
	grep -m2 "clock .* phase of" $(KVX_CHECKS_DIR)/fault_rtl_mux/rate_switch.log

# The rate-switch test as delivered with the views, run on the hand-off netlist. Its results go to
# build/checks/kvx_rx.
KVX_HANDOFF_NETLIST := build/views/kvx_rx.v

rate-switch-handoff: $(KVX_HANDOFF_NETLIST)
	$(KVX_CHECKS_MAKE) rate-switch-netlist CHECK_NETLIST=$(KVX_HANDOFF_NETLIST)
	grep -h "FIGURE\|clock phases\|rate changes\|headers raised\|chunks sent\|BENCH PASS" $(KVX_CHECKS_DIR)/kvx_rx/rate_switch.log

# The workload run with the block's handshake ports dumped, for the check of the power check's idle window. The
# core period is the design description's unless one is given on the command line.
KVX_IDLE_DIR := build/idle_trace
KVX_BENCH_SOURCES := $(shell python3 -c "import json; bench = json.load(open('design.json')); \
	print(' '.join(bench['files'] + bench['bench']['files'] + ['-I' + path for path in bench['bench']['inc']]))")

$(KVX_IDLE_DIR)/workload_%.vcd: design.json $(KVX_CELLS_F) $(wildcard rtl/*.sv tb/*.sv tb/*.svh macros/*.sv) \
		tests/idle_trace_dump.sv
	$(call kvx_sim,$(KVX_IDLE_DIR)/workload_$*.log,BENCH PASS,\
		-f $(KVX_CELLS_F) $(KVX_MACRO_MODELS) $(KVX_BENCH_SOURCES) tests/idle_trace_dump.sv \
		--top kvx_rx_tb --top idle_trace_dump +test=workload +period_ns=$* +idle_dump=$@.new)
	mv $@.new $@

# Bad inputs. Each copy must make its check fail with the check's own verdict, not with a run that broke.
# The checks run again in a make of this file alone, so that they do not depend on how it is included.
KVX_CHECKS_MAKE := $(MAKE) --no-print-directory -f tools/checks.mk

# chain 5 takes its 101st flop's input from chain 6
scan-flush-fault: $(CHECK_NETLIST)
	python3 scripts/netlist_fault.py $(CHECK_NETLIST) $(KVX_CHECKS_DIR)/fault_scan_si.v --scan-chain 5 --position 100
	! $(KVX_CHECKS_MAKE) scan-flush CHECK_NETLIST=$(KVX_CHECKS_DIR)/fault_scan_si.v
	grep -q "SCAN FLUSH FAIL" $(KVX_CHECKS_DIR)/fault_scan_si/scan_flush.log
	grep -q "SCAN CHAINS FAIL" $(KVX_CHECKS_DIR)/fault_scan_si/scan_chains.txt

# the flop behind noc_bready never leaves x, and an RTL copy loses the reset of the readiness queue count
reset-x-fault: $(CHECK_NETLIST) $(KVX_CELLS_F)
	python3 scripts/netlist_fault.py $(CHECK_NETLIST) $(KVX_CHECKS_DIR)/fault_reset_hold.v --hold-output noc_bready
	! $(KVX_CHECKS_MAKE) reset-x CHECK_NETLIST=$(KVX_CHECKS_DIR)/fault_reset_hold.v
	grep -q "RESET X FAIL" $(KVX_CHECKS_DIR)/fault_reset_hold/reset_x.log
	grep -q "^noc_bready unknown" $(KVX_CHECKS_DIR)/fault_reset_hold/reset_x.log
	@mkdir -p $(KVX_CHECKS_DIR)/fault_rtl
	sed "0,/^      queue_count <= '0;/{//d}" rtl/kvx_readiness.sv > $(KVX_CHECKS_DIR)/fault_rtl/kvx_readiness.sv
	! cmp -s rtl/kvx_readiness.sv $(KVX_CHECKS_DIR)/fault_rtl/kvx_readiness.sv
	! $(KVX_SIM) -f $(KVX_CELLS_F) $(filter-out rtl/kvx_readiness.sv,$(KVX_RTL)) \
		$(KVX_CHECKS_DIR)/fault_rtl/kvx_readiness.sv $(KVX_MACRO_MODELS) tests/reset_x_tb.sv --top reset_x_tb \
		> $(KVX_CHECKS_DIR)/fault_rtl/reset_x.log 2>&1
	grep -E "unknown in|FAIL" $(KVX_CHECKS_DIR)/fault_rtl/reset_x.log
	grep -q "RESET X FAIL" $(KVX_CHECKS_DIR)/fault_rtl/reset_x.log
	grep -q "^noc_bready unknown" $(KVX_CHECKS_DIR)/fault_rtl/reset_x.log

vt-mix-fault:
	$(KVX_CHECKS_MAKE) vt-mix CHECK_NETLIST=tests/cases/vt_mix_slvt.v > $(KVX_CHECKS_DIR)/fault_vt_mix.log 2>&1; \
		status=$$?; cat $(KVX_CHECKS_DIR)/fault_vt_mix.log; test $$status -ne 0
	grep -q "problem: SLVT is" $(KVX_CHECKS_DIR)/fault_vt_mix.log

# the 400G side of the rate mux no longer waits for the 200G side to stop
rate-switch-netlist-fault: $(CHECK_NETLIST)
	python3 scripts/netlist_fault.py $(CHECK_NETLIST) $(KVX_CHECKS_DIR)/fault_mux_feedback.v \
		--mux-feedback u_clock_reset.u_rate_mux
	! $(KVX_CHECKS_MAKE) rate-switch-netlist CHECK_NETLIST=$(KVX_CHECKS_DIR)/fault_mux_feedback.v
	grep -q "net clock .* phase of" $(KVX_CHECKS_DIR)/fault_mux_feedback/rate_switch.log

# The views check's flat reference timed again in laypnr, whose delay calculator writes the models. The models
# must equal it within the views check's tolerances, which shows that a miss of views-check lies between the two
# delay calculators and not in the models.
KVX_ROUTER_FLAT := $(KVX_VIEWS)/check/router
KVX_ROUTER_CASES := m400_ss m400_ff m200_ss m200_ff shift_ss shift_ff

$(KVX_ROUTER_FLAT)/%_flat.csv: $(KVX_VIEWS)/kvx_rx.v $(KVX_VIEWS)/kvx_rx.spef constraints/views/kvx_rx_clocks.sdc \
		scripts/views_arcs.tcl tools/timing_inputs.tcl
	@mkdir -p $(@D)
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2 | tr a-z A-Z); \
	KVX_PORTS='$(call views_ports,$*)' KVX_ROLE=flat KVX_CORNER=$$corner KVX_NETLIST=$(KVX_VIEWS)/kvx_rx.v \
		KVX_SPEF=$(KVX_VIEWS)/kvx_rx.spef KVX_SDC=constraints/views/kvx_rx_$$mode.sdc KVX_LOADS=$(@D)/$*_loads.txt \
		KVX_MARGINS=$(@D)/$*_margins.csv KVX_ARCS=$@.new KVX_SCRIPT=scripts/views_arcs.tcl \
		laypnr -threads 2 -no_init -exit tools/timing_inputs.tcl \
		> $(@D)/$*_flat.log 2>&1 || { tail -20 $(@D)/$*_flat.log; exit 1; }
	mv $@.new $@

.PHONY: views-check-router views-check-router-fault
views-check-router: $(foreach case,$(KVX_ROUTER_CASES),$(KVX_ROUTER_FLAT)/$(case)_flat.csv $(KVX_VIEWS)/check/$(case)_model.csv)
	$(VIEWS_COMPARE) --tolerance $(VIEWS_TOLERANCE_PS) \
		$(foreach case,$(KVX_ROUTER_CASES),--case $(call kvx_upper,$(case)) $(KVX_ROUTER_FLAT)/$(case)_flat.csv \
		$(KVX_VIEWS)/check/$(case)_model.csv) > $(KVX_ROUTER_FLAT)/report.txt; status=$$?; \
		grep -E "^problem|^VIEWS" $(KVX_ROUTER_FLAT)/report.txt; \
		awk 'NR > 2 && NF > 9 { d = $$9 < 0 ? -$$9 : $$9; if (d > worst) worst = d } END { printf "largest difference %.2f ps\n", worst }' \
		$(KVX_ROUTER_FLAT)/report.txt; test $$status -eq 0

# bad input: the fast M400 model held to the slow flat reference, which must miss by far
views-check-router-fault: $(KVX_ROUTER_FLAT)/m400_ss_flat.csv $(KVX_VIEWS)/check/m400_ff_model.csv
	! $(VIEWS_COMPARE) --tolerance $(VIEWS_TOLERANCE_PS) --case M400 SS $(KVX_ROUTER_FLAT)/m400_ss_flat.csv \
		$(KVX_VIEWS)/check/m400_ff_model.csv > $(KVX_ROUTER_FLAT)/fault_corner.txt
	grep -q "^problem: M400 SS: rx_tvalid setup .* optimistic" $(KVX_ROUTER_FLAT)/fault_corner.txt
	grep -q "^VIEWS CHECK FAIL" $(KVX_ROUTER_FLAT)/fault_corner.txt
