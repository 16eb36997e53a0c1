# Runs and cases of the long-window derivative

# The derivative's thirteen runs are written at 1024 window words into
# tests/cases/long. Its own cases sit in two of them, after their earlier
# checks: the long lag and the window check's bound in window, the start-up
# fill in reset_ref. The long-lag case also runs on the base product, from
# tests/cases/long_lag_base, where it must end in window_error. Each goal
# builds its own bench, whatever PRODUCT is.
LONG_CASES := build/long_cases
LONG_CASES_DATA := tests/cases/long
LONG_LAG_BASE_DATA := tests/cases/long_lag_base
LONG_CASES_RUNS := workload reset_dsp reset_ref reset_apb reset_lane ref_gap window apb stamps latency \
  ref_lost main_taps snapshot_sat
# A run of its own, outside sign-off's twelve, since it lasts 33,000 frames
LONG_FULL_RUN := full_wrap

# Sources, defines and SRAM models of each product's bench
long_design = $(shell python3 -c 'import json; print(*(json.load(open("designs/$(1).json"))$(2)))')
LONG_CASES_RTL := $(call long_design,tridymite_pcc_long,["files"])
LONG_CASES_DEFINES := $(call long_design,tridymite_pcc_long,["bench"].get("defines") or [])
LONG_CASES_MODELS := $(subst $(WINDOW_SRAM).v,RM_IHPSG13_2P_1024x32_c2_bm_bist.v,$(BENCH_MODELS))
LONG_LAG_BASE_RTL := $(call long_design,tridymite_pcc,["files"])
LONG_LAG_BASE_MODELS := $(subst $(WINDOW_SRAM).v,RM_IHPSG13_2P_512x32_c2_bm_bist.v,$(BENCH_MODELS))
LONG_BENCH := $(LONG_CASES)/bench/obj/Vpcc_tb
LONG_LAG_BASE_BENCH := $(LONG_CASES)/base_bench/obj/Vpcc_tb

LONG_CASES_GOALS := long-bench check-long-cases check-long-data check-long-lag-base long-bench-build

.PHONY: $(LONG_CASES_GOALS)

# Build a bench: folder, RTL files, defines, models
long_bench_build = mkdir -p $(1) && echo "verilator: building $(1)/obj/Vpcc_tb, log $(1)/build.log" && \
  verilator --binary --timing -j $(BENCH_THREADS) --quiet-stats --timescale 1ns/1ps -DFUNCTIONAL \
  $(addprefix -D,$(3)) -Wno-fatal -Wno-SPECIFYIGN --top-module pcc_tb -Mdir $(1)/obj -o Vpcc_tb \
  $(4) $(2) $(BENCH_SOURCES) > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }

# One run at the base grade: bench, cases folder, run, log. It prints PASS or
# FAIL with its time, and fails with the run.
long_run = started=$$(date +%s.%N); status=0; \
  $(1) +verilator+quiet +verilator+seed+$(BENCH_SEED) +test=$(3) +cases=$(2) +period_ns=$(BENCH_PERIOD_base) \
    > $(4) 2>&1 || status=$$?; \
  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$started }"); \
  last=$$(grep -v '^- ' $(4) | tail -1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(4); then \
    printf 'PASS %-12s %5s s  %s\n' $(3) $$seconds "$$(grep -m 1 '^SUMMARY [0-9]' $(4))"; \
  else \
    printf 'FAIL %-12s %5s s (exit %d), log %s\n' $(3) $$seconds $$status $(4); \
    grep -m 6 '^MISMATCH\|^ERROR\|%Error' $(4) | sed 's/^/  /'; false; \
  fi

long-bench-build: $(LONG_BENCH)

$(LONG_BENCH): $(LONG_CASES_RTL) $(BENCH_SOURCES)
	@$(call long_bench_build,$(LONG_CASES)/bench,$(LONG_CASES_RTL),$(LONG_CASES_DEFINES),$(LONG_CASES_MODELS))

$(LONG_LAG_BASE_BENCH): $(LONG_LAG_BASE_RTL) $(BENCH_SOURCES)
	@$(call long_bench_build,$(LONG_CASES)/base_bench,$(LONG_LAG_BASE_RTL),,$(LONG_LAG_BASE_MODELS))

# All thirteen runs on the derivative's RTL. A failing run is reported and the
# goal fails, but every run is tried.
long-bench: $(LONG_BENCH)
	@mkdir -p $(LONG_CASES)/logs
	@echo "long-bench: $(words $(LONG_CASES_RUNS)) runs of $(LONG_CASES_DATA) on the derivative's RTL"
	@failed=""; \
	for run in $(LONG_CASES_RUNS); do \
	  ( $(call long_run,$(LONG_BENCH),$(LONG_CASES_DATA),$$run,$(LONG_CASES)/logs/$$run.log) ) || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "long-bench: $$(echo $$failed | wc -w) of $(words $(LONG_CASES_RUNS)) runs failed:$$failed"; exit 1; fi; \
	echo "long-bench: all $(words $(LONG_CASES_RUNS)) runs passed"

# The committed runs against the model: all thirteen at 1024 words, and the
# base product's window run with the long-lag case
check-long-data:
	@rm -rf $(LONG_CASES)/data && mkdir -p $(LONG_CASES)/data
	@echo "the model writes the derivative's thirteen runs and the base product's long-lag case"
	@$(MODEL_PYTHON) model/generate.py --window 1024 --out $(LONG_CASES)/data/long > $(LONG_CASES)/data/long.log 2>&1 & long=$$!; \
	$(MODEL_PYTHON) model/generate.py --long-lag --out $(LONG_CASES)/data/long_lag_base window \
	  > $(LONG_CASES)/data/long_lag_base.log 2>&1 & base=$$!; \
	wait $$long || { tail -5 $(LONG_CASES)/data/long.log; exit 1; }; \
	wait $$base || { tail -5 $(LONG_CASES)/data/long_lag_base.log; exit 1; }
	@grep 'generate: [a-z_]*: [a-z]' $(LONG_CASES)/data/long.log $(LONG_CASES)/data/long_lag_base.log \
	  | grep -v ' frames, \| access at ' | sed 's/^[^:]*:generate: /  /'
	@failed=0; \
	for run in $(LONG_CASES_RUNS) $(LONG_FULL_RUN); do \
	  if [ ! -d $(LONG_CASES)/data/long/$$run ]; then echo "FAIL long $$run not written"; failed=1; \
	  elif diff -r $(LONG_CASES)/data/long/$$run $(LONG_CASES_DATA)/$$run > /dev/null; then echo "same long $$run"; \
	  else echo "FAIL long $$run differs from $(LONG_CASES_DATA)/$$run"; failed=1; fi; \
	done; \
	if diff -r $(LONG_CASES)/data/long_lag_base/window $(LONG_LAG_BASE_DATA)/window > /dev/null; then \
	  echo "same long_lag_base window"; \
	else echo "FAIL long_lag_base window differs from $(LONG_LAG_BASE_DATA)/window"; failed=1; fi; \
	[ $$failed = 0 ] || { echo "FAIL check_long_data"; exit 1; }
	@echo "PASS check_long_data the committed runs are the model's"

# Planted faults of the derivative's cases. Each is a sed script on a copy of
# one RTL file, and its run must fail between the mark that starts its case
# and the next mark, with nothing before that case: with an output mismatch,
# or for full_wrap with a LOOP_STATUS read.
LONG_CASE_FAULTS := window_alias bound_1022 bound_1020 full_512 full_never

long_file_window_alias := pcc_sram_2p1024x32
long_run_window_alias := window
long_mark_window_alias := long_lag
long_file_bound_1022 := pcc_fusion_loop
long_run_bound_1022 := window
long_mark_bound_1022 := long_bounds
long_file_bound_1020 := pcc_fusion_loop
long_run_bound_1020 := window
long_mark_bound_1020 := long_bounds
long_file_full_512 := pcc_refin
long_run_full_512 := reset_ref
long_mark_full_512 := long_fill
long_file_full_never := pcc_refin
long_run_full_never := full_wrap
long_mark_full_never := full_wrap
long_found_full_never := ^ERROR .*APB rd 0x024

# A fault's run fails in its own case: log, run, mark, case name, line found
long_case_verdict = grep -q '^BENCH FAIL' $(1) \
    || { grep '^SUMMARY [0-9]' $(1); echo "FAIL $(4) the run did not fail, log $(1)"; exit 1; }; \
  awk '/^MARK / { if (marked) ended = 1; if ($$2 == "$(3)") marked = 1; next } \
    marked && !ended && /$(or $(5),^MISMATCH)/ { print "  in the case: " $$0; found = 1; exit } \
    !marked && /^(MISMATCH|ERROR)/ { early = 1 } \
    END { exit !(found && !early) }' $(1) \
    || { echo "FAIL $(4) no line '$(or $(5),^MISMATCH)' in the case $(3), or a failure before it, log $(1)"; exit 1; }; \
  grep '^SUMMARY [0-9]' $(1) | sed 's/^/  /'; \
  echo "PASS $(4) $(2) failed in its case $(3)"

# Copy the RTL with one file changed by a planted fault: folder, RTL files, sed script, file
long_plant = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(2) $(1)/rtl/ && \
  sed -f $(3) rtl/$(4).sv > $(1)/rtl/$(4).sv && \
  { ! cmp -s rtl/$(4).sv $(1)/rtl/$(4).sv || { echo "FAIL $(3) planted nothing in rtl/$(4).sv"; exit 1; }; }

long-case-%: FORCE
	@test -n "$(long_run_$*)" || { echo "FAIL long_case_$* no such planted fault"; exit 1; }
	@$(call long_plant,$(LONG_CASES)/$*,$(LONG_CASES_RTL),tests/cases/long_$*.sed,$(long_file_$*))
	@echo "long-case-$*: $(long_run_$*) on rtl/$(long_file_$*).sv with tests/cases/long_$*.sed"
	@$(call long_bench_build,$(LONG_CASES)/$*,$(addprefix $(LONG_CASES)/$*/rtl/,$(notdir $(LONG_CASES_RTL))),$(LONG_CASES_DEFINES),$(LONG_CASES_MODELS))
	@( $(call long_run,$(LONG_CASES)/$*/obj/Vpcc_tb,$(LONG_CASES_DATA),$(long_run_$*),$(LONG_CASES)/$*/$(long_run_$*).log) ) \
	  > $(LONG_CASES)/$*/run.out 2>&1 || true
	@$(call long_case_verdict,$(LONG_CASES)/$*/$(long_run_$*).log,$(long_run_$*),$(long_mark_$*),long_case_$*,$(long_found_$*))

# The derivative's two changed runs on its RTL, then every planted fault
check-long-cases: check-long-data $(LONG_BENCH)
	@mkdir -p $(LONG_CASES)/logs
	@for run in window reset_ref $(LONG_FULL_RUN); do \
	  $(call long_run,$(LONG_BENCH),$(LONG_CASES_DATA),$$run,$(LONG_CASES)/logs/$$run.log) \
	    || { echo "FAIL check_long_cases $$run fails on the RTL"; exit 1; }; \
	done
	@for fault in $(LONG_CASE_FAULTS); do \
	  $(MAKE) --no-print-directory long-case-$$fault || exit 1; \
	done
	@echo "PASS check_long_cases the cases pass on the RTL and failed all $(words $(LONG_CASE_FAULTS)) planted faults"

# The LOOP_STATUS read that ends the long-lag case, as EXPECT MASK from a run's events
long_lag_status = awk '/ mark long_lag_end$$/ { marked = 1; next } marked && $$2 == "rd" && $$3 == "024" { print $$4, $$5; exit }' $(1)

# The run's data must end the case in window_error: events, name
long_lag_error = set -- $$($(call long_lag_status,$(1))); \
  if [ -n "$$2" ] && [ $$(( 0x$$1 & 0x$$2 & 4 )) -ne 0 ]; then \
    echo "  $(2): the long-lag case ends with LOOP_STATUS 0x$$1 under mask 0x$$2, window_error set"; \
  else \
    echo "FAIL $(2) the long-lag case does not end in window_error (LOOP_STATUS $${1:-not read} under mask $${2:-none})"; false; \
  fi

# The long-lag case on the base product: the data ends in window_error and the
# base RTL agrees. It must fail with a base window check that passes d_lo up
# to 600, and refuse data whose last read has window_error cleared.
check-long-lag-base: $(LONG_LAG_BASE_BENCH)
	@mkdir -p $(LONG_CASES)/logs
	@$(call long_lag_error,$(LONG_LAG_BASE_DATA)/window/events.txt,long_lag_base)
	@$(call long_run,$(LONG_LAG_BASE_BENCH),$(LONG_LAG_BASE_DATA),window,$(LONG_CASES)/logs/long_lag_base.log) \
	  || { echo "FAIL check_long_lag_base the base RTL does not match the base model"; exit 1; }
	@$(call long_plant,$(LONG_CASES)/base_bound_600,$(LONG_LAG_BASE_RTL),tests/cases/long_lag_base_bound_600.sed,pcc_fusion_loop)
	@echo "long_lag_base_bound_600: window on the base RTL with tests/cases/long_lag_base_bound_600.sed"
	@$(call long_bench_build,$(LONG_CASES)/base_bound_600,$(addprefix $(LONG_CASES)/base_bound_600/rtl/,$(notdir $(LONG_LAG_BASE_RTL))),,$(LONG_LAG_BASE_MODELS))
	@( $(call long_run,$(LONG_CASES)/base_bound_600/obj/Vpcc_tb,$(LONG_LAG_BASE_DATA),window,$(LONG_CASES)/base_bound_600/window.log) ) \
	  > $(LONG_CASES)/base_bound_600/run.out 2>&1 || true
	@$(call long_case_verdict,$(LONG_CASES)/base_bound_600/window.log,window,long_lag,long_lag_base_bound_600)
	@rm -rf $(LONG_CASES)/base_no_error && mkdir -p $(LONG_CASES)/base_no_error
	@sed -f tests/cases/long_lag_base_no_error.sed $(LONG_LAG_BASE_DATA)/window/events.txt > $(LONG_CASES)/base_no_error/events.txt
	@! cmp -s $(LONG_LAG_BASE_DATA)/window/events.txt $(LONG_CASES)/base_no_error/events.txt \
	  || { echo "FAIL tests/cases/long_lag_base_no_error.sed changed nothing"; exit 1; }
	@if refused=$$($(call long_lag_error,$(LONG_CASES)/base_no_error/events.txt,long_lag_base_no_error)); then \
	  echo "$$refused"; echo "FAIL long_lag_base_no_error the check took data without window_error"; exit 1; \
	else \
	  echo "  refused: $${refused#FAIL long_lag_base_no_error }"; \
	  echo "PASS long_lag_base_no_error the check refused data without window_error"; \
	fi
	@echo "PASS check_long_lag_base the long-lag case ends in window_error on the base RTL and model"

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(LONG_CASES_GOALS)),)
.DEFAULT_GOAL :=
endif
