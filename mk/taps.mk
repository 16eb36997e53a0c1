# Testbench at other tap counts

# The lane is built and signed off at the package's 16 taps. This goal builds
# the bench at each tap count of BENCH_TAPS from a copy of the package, and
# runs it at the base grade against the model's runs at the same count. A run
# is one more word in BENCH_TAPS_RUNS.
BENCH_TAPS ?= 24 32
BENCH_TAPS_RUNS ?= workload stamps reset_lane main_taps latency
BENCH_TAPS_ROOT ?= build/taps_bench
BENCH_TAPS_PLANT ?=

BENCH_TAPS_GOALS := bench-taps bench-taps-case

.PHONY: $(BENCH_TAPS_GOALS)

bench-taps:
	@python3 scripts/bench_taps.py --taps $(BENCH_TAPS) --runs $(BENCH_TAPS_RUNS) --out $(BENCH_TAPS_ROOT) \
	  --rtl $(BENCH_RTL) --package $(PACKAGE) --period $(BENCH_PERIOD_base) --make "$(MAKE)" \
	  $(if $(BENCH_TAPS_PLANT),--plant $(BENCH_TAPS_PLANT))

# The goal must fail at 24 taps with the replica's coefficients written one
# slot off in the full ring, which 16 taps do not elaborate
BENCH_TAPS_CASE := $(BENCH_TAPS_ROOT)/case
BENCH_TAPS_CASE_LOG := $(BENCH_TAPS_CASE)/taps24/bench/logs/workload.log

bench-taps-case:
	@mkdir -p $(BENCH_TAPS_CASE)
	@echo "bench-taps-case: workload at 24 taps with tests/cases/bench_taps_ring_slot.sed, log $(BENCH_TAPS_CASE)/bench_taps.log"
	@if $(MAKE) --no-print-directory bench-taps BENCH_TAPS=24 BENCH_TAPS_RUNS=workload BENCH_TAPS_ROOT=$(BENCH_TAPS_CASE) \
	  BENCH_TAPS_PLANT=tests/cases/bench_taps_ring_slot.sed > $(BENCH_TAPS_CASE)/bench_taps.log 2>&1; then \
	  cat $(BENCH_TAPS_CASE)/bench_taps.log; echo "FAIL bench_taps_case the goal passed the misplaced ring slot"; exit 1; \
	fi
	@grep -qx 'bench-taps: TAPS=24, changed pcc_lms.sv' $(BENCH_TAPS_CASE)/bench_taps.log \
	  && grep -q '^FAIL 24 workload .* frames .* log ' $(BENCH_TAPS_CASE)/bench_taps.log \
	  && grep -q '^MISMATCH lane ' $(BENCH_TAPS_CASE_LOG) \
	  || { cat $(BENCH_TAPS_CASE)/bench_taps.log; echo "FAIL bench_taps_case the goal failed for another reason"; exit 1; }
	@grep -m 1 '^MISMATCH lane ' $(BENCH_TAPS_CASE_LOG)
	@grep '^SUMMARY' $(BENCH_TAPS_CASE_LOG)
	@echo "PASS bench_taps_case the workload at 24 taps failed on the misplaced ring slot"

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(BENCH_TAPS_GOALS)),)
.DEFAULT_GOAL :=
endif
