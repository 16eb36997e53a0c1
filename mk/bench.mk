# Top-level testbench

BENCH := build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD ?= 8.6805
BENCH_CASES ?= tests/cases
BENCH_SOURCES ?= tb/pcc_tb.sv

# Sources and runs as the design description lists them
BENCH_DESIGN ?= designs/tridymite_pcc.json
ifndef BENCH_RTL
BENCH_RTL := $(shell python3 -c 'import json; print(*json.load(open("$(BENCH_DESIGN)"))["files"])')
endif
ifndef BENCH_TESTS
BENCH_TESTS := $(shell python3 -c 'import json; print(*[p.split()[0].split("=")[1] for p in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]])')
endif
BENCH_SEED ?= 1

# Kit models of the SRAMs and of the clock gate cell
BENCH_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

BENCH_GOALS := bench bench-all bench-build bench-run bench-sim bench-clean

.PHONY: $(BENCH_GOALS)

# Run every test in Verilator, one log each
bench: $(BENCH)/obj/Vpcc_tb
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(MAKE) --no-print-directory bench-run TEST=$$test || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench: $$failed of $(words $(BENCH_TESTS)) runs failed"; exit 1; fi; \
	echo "bench: all $(words $(BENCH_TESTS)) runs passed"

bench-build: $(BENCH)/obj/Vpcc_tb

# All thirteen runs. Sign-off takes twelve, so each level's description leaves
# one out (the lane ref_lost, the top snapshot_sat).
BENCH_ALL_TESTS := workload reset_dsp reset_ref reset_apb reset_lane ref_gap window apb stamps latency \
  ref_lost main_taps snapshot_sat
BENCH_FAST_PERIOD := 7.7160

bench-all:
	$(MAKE) --no-print-directory bench BENCH_TESTS="$(BENCH_ALL_TESTS)"
	$(MAKE) --no-print-directory bench BENCH_TESTS="$(BENCH_ALL_TESTS)" BENCH_CASES=tests/cases/fast \
	  BENCH_PERIOD=$(BENCH_FAST_PERIOD)

# File list of the bench, rewritten only when the list changes. The bench
# depends on it and not on the design description, so that an edit of the
# description's runs or clocks rebuilds nothing.
$(BENCH)/Vpcc_tb.inputs: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "bench file list changed, $@"; fi

$(BENCH)/obj/Vpcc_tb: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH)/Vpcc_tb.inputs
	@mkdir -p $(BENCH)
	@echo "verilator: building $@, log $(BENCH)/build.log"
	@verilator --binary --timing -j $(BENCH_THREADS) --quiet-stats \
	  --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-SPECIFYIGN \
	  --top-module pcc_tb -Mdir $(BENCH)/obj -o Vpcc_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH)/build.log 2>&1 \
	  || { tail -30 $(BENCH)/build.log; exit 1; }

# Run one test: make bench-run TEST=workload
bench-run: $(BENCH)/obj/Vpcc_tb
	@test -n "$(TEST)" || { echo "bench-run needs TEST=name"; exit 1; }
	@mkdir -p $(BENCH)/logs
	@start=$$(date +%s.%N); \
	status=0; \
	$(BENCH)/obj/Vpcc_tb +verilator+quiet +verilator+seed+$(BENCH_SEED) +test=$(TEST) +cases=$(BENCH_CASES) \
	  +period_ns=$(BENCH_PERIOD) > $(BENCH)/logs/$(TEST).log 2>&1 || status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	last=$$(grep -v '^- ' $(BENCH)/logs/$(TEST).log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BENCH)/logs/$(TEST).log; then \
	  printf 'PASS %-10s %6.1f s\n' $(TEST) $$seconds; \
	else \
	  printf 'FAIL %-10s %6.1f s (exit %d), log %s\n' $(TEST) $$seconds $$status $(BENCH)/logs/$(TEST).log; \
	  grep -m 12 'MISMATCH\|ERROR\|%Error' $(BENCH)/logs/$(TEST).log || true; \
	  exit 1; \
	fi

# Four-state runs in the simulator, whose command line is bound in tools/tools.mk
bench-sim: $(BENCH)/sim.f
	$(if $(value simulate_bench),,$(error tools/tools.mk binds no simulate_bench))
	@mkdir -p $(BENCH)/sim
	@failed=0; \
	for test in $(or $(TEST),$(BENCH_TESTS)); do \
	  status=0; \
	  $(call simulate_bench,$(BENCH)/sim.f,pcc_tb,+test=$$test +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD),$(BENCH)/sim/$$test.log) \
	    || status=$$?; \
	  last=$$(tail -1 $(BENCH)/sim/$$test.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $$test"; \
	  else echo "FAIL $$test (exit $$status), log $(BENCH)/sim/$$test.log"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

$(BENCH)/sim.f: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH)/Vpcc_tb.inputs
	@mkdir -p $(@D)
	@{ echo '-DFUNCTIONAL'; for file in $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES); do echo $$file; done; } > $@

bench-clean:
	rm -rf $(BENCH)/obj $(BENCH)/logs $(BENCH)/sim $(BENCH)/sim.f $(BENCH)/build.log $(BENCH)/Vpcc_tb.inputs

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(BENCH_GOALS)),)
.DEFAULT_GOAL :=
endif
