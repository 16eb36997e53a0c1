# Drift case of the latency run

DRIFT := build/drift
DRIFT_GOALS := check-drift check-drift-cases
DRIFT_LOOP_RTL := rtl/pcc_fusion_loop.sv
DRIFT_RTL_FAULTS := drift_broadcast_seed drift_held_zero
DRIFT_EVENT_FAULTS := refills_zero_drift drift_wrong

.PHONY: $(DRIFT_GOALS)

# One latency run: bench, cases folder, clk_dsp period, log
drift_run = $(1) +verilator+quiet +verilator+seed+$(BENCH_SEED) +test=latency +cases=$(2) +period_ns=$(3) > $(4) 2>&1

# The latency run on the RTL at both grades, with its drift figures
check-drift: $(BENCH)/obj/Vpcc_tb
	@mkdir -p $(DRIFT)
	@failed=0; \
	for grade in base fast; do \
	  log=$(DRIFT)/latency_$$grade.log; \
	  status=0; \
	  case $$grade in base) cases=$(BENCH_CASES_base); period=$(BENCH_PERIOD_base);; \
	    *) cases=$(BENCH_CASES_fast); period=$(BENCH_PERIOD_fast);; esac; \
	  $(call drift_run,$(BENCH)/obj/Vpcc_tb,$$cases,$$period,$$log) || status=$$?; \
	  grep '^FIGURE' $$log | sed "s/^/  $$grade: /"; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS check_drift latency at the $$grade grade"; \
	  else \
	    echo "FAIL check_drift latency at the $$grade grade (exit $$status), log $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Each planted fault must fail the base grade's latency run on its own check,
# and the present checks of the run must still pass before the drift case
check-drift-cases: check-drift
	@failed=0; \
	for fault in $(DRIFT_EVENT_FAULTS); do \
	  rm -rf $(DRIFT)/$$fault; mkdir -p $(DRIFT)/$$fault; \
	  cp -r $(BENCH_CASES_base)/latency $(DRIFT)/$$fault/latency; \
	  sed -f tests/cases/latency_$$fault.sed $(BENCH_CASES_base)/latency/events.txt > $(DRIFT)/$$fault/latency/events.txt; \
	  if cmp -s $(BENCH_CASES_base)/latency/events.txt $(DRIFT)/$$fault/latency/events.txt; then \
	    echo "FAIL check_drift_case $$fault changed nothing"; failed=1; continue; \
	  fi; \
	  log=$(DRIFT)/$$fault/latency.log; \
	  $(call drift_run,$(BENCH)/obj/Vpcc_tb,$(DRIFT)/$$fault,$(BENCH_PERIOD_base),$$log) || true; \
	  case $$fault in \
	    refills_zero_drift) expected='drift_refills is 0';; \
	    *) expected='drift_end -[0-9]* differs from the model.s 1$$';; \
	  esac; \
	  if grep -q '^BENCH FAIL' $$log && grep -q "^ERROR .*$$expected" $$log \
	    && grep -q '^SUMMARY 0 mismatches (lanes 0 0 0 0), 1 other errors' $$log; then \
	    echo "  $$fault: failed as expected, $$(grep -m 1 "^ERROR .*$$expected" $$log | sed 's/^ERROR [0-9.]* ns: //')"; \
	  else \
	    echo "FAIL check_drift_case $$fault did not fail on its own check alone, log $$log"; failed=1; \
	  fi; \
	done; \
	for fault in $(DRIFT_RTL_FAULTS); do \
	  mkdir -p $(DRIFT)/$$fault; \
	  sed -f tests/cases/latency_$$fault.sed $(DRIFT_LOOP_RTL) > $(DRIFT)/$$fault/pcc_fusion_loop.sv; \
	  if cmp -s $(DRIFT_LOOP_RTL) $(DRIFT)/$$fault/pcc_fusion_loop.sv; then \
	    echo "FAIL check_drift_case $$fault changed nothing"; failed=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory BENCH=$(DRIFT)/$$fault \
	    BENCH_RTL="$(patsubst $(DRIFT_LOOP_RTL),$(DRIFT)/$$fault/pcc_fusion_loop.sv,$(BENCH_RTL))" \
	    $(DRIFT)/$$fault/obj/Vpcc_tb || { failed=1; continue; }; \
	  log=$(DRIFT)/$$fault/latency.log; \
	  $(call drift_run,$(DRIFT)/$$fault/obj/Vpcc_tb,$(BENCH_CASES_base),$(BENCH_PERIOD_base),$$log) || true; \
	  case $$fault in \
	    drift_broadcast_seed) expected='^REFILL lane [0-3] frame [0-9]* drift -[0-9]*: mismatches';; \
	    *) expected='^ERROR .*drift_end is 0';; \
	  esac; \
	  first=$$(sed -n 's/^MISMATCH lane [0-3] frame \([0-9]*\) .*/\1/p' $$log | head -1); \
	  if grep -q '^BENCH FAIL' $$log && grep -q "$$expected" $$log && grep -q '^FIGURE loop_latency_cycles 20$$' $$log \
	    && [ -n "$$first" ] && [ "$$first" -ge $$(sed -n 's/^[0-9.]* grid \([0-9]*\) [0-9]*$$/\1/p' $(BENCH_CASES_base)/latency/events.txt | tail -1) ]; then \
	    echo "  $$fault: failed as expected, first mismatch in frame $$first, $$(grep -c '^REFILL.*mismatches' $$log) refills with mismatches"; \
	  else \
	    echo "FAIL check_drift_case $$fault did not fail the drift case alone, log $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0; \
	echo "PASS check_drift_case the latency run failed all $(words $(DRIFT_EVENT_FAULTS) $(DRIFT_RTL_FAULTS)) planted faults"

check-cases: check-drift-cases

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(DRIFT_GOALS) check-cases),)
.DEFAULT_GOAL :=
endif
