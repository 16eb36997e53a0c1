# Planted faults of the review cases in apb and main_taps

# Each fault is a sed script on a copy of the RTL. Its run must fail with an
# output mismatch between the mark that starts its case and the next mark,
# and with nothing before that case, so that the run's earlier checks are not
# what catches it. The output is taken because main_taps also fails its
# LOOP_PHASE reads in phases 5 and 6 on the RTL as it stands.
REVIEW_CASES := build/review_cases
REVIEW_CASE_FAULTS := command_any_phase command_phase7_held drain_cut main_tap_14 \
  replica_product_30

review_run_command_any_phase := apb
review_mark_command_any_phase := command_phases
review_run_command_phase7_held := apb
review_mark_command_phase7_held := command_phases
review_run_drain_cut := main_taps
review_mark_drain_cut := late_taps
review_run_main_tap_14 := main_taps
review_mark_main_tap_14 := late_taps
review_run_replica_product_30 := main_taps
review_mark_replica_product_30 := full_scale

REVIEW_CASE_GOALS := check-review-cases $(addprefix review-case-,$(REVIEW_CASE_FAULTS))

# The cases are pattern targets and so not phony, which would skip the rule
.PHONY: check-review-cases

check-review-cases: $(addprefix review-case-,$(REVIEW_CASE_FAULTS))
	@echo "PASS check_review_cases all $(words $(REVIEW_CASE_FAULTS)) planted faults failed their cases"

review-case-%: FORCE
	@test -n "$(review_run_$*)" || { echo "FAIL review_case_$* no such planted fault"; exit 1; }
	@rm -rf $(REVIEW_CASES)/$*/rtl $(REVIEW_CASES)/$*/bench/logs
	@mkdir -p $(REVIEW_CASES)/$*/rtl
	@changed=0; for file in $(BENCH_RTL); do \
	  sed -f tests/cases/review_$*.sed $$file > $(REVIEW_CASES)/$*/rtl/$$(basename $$file) || exit 1; \
	  cmp -s $$file $(REVIEW_CASES)/$*/rtl/$$(basename $$file) || changed=$$((changed + 1)); \
	done; \
	test $$changed -ne 0 || { echo "FAIL review_case_$* the fault was never planted"; exit 1; }
	@echo "review-case-$*: $(review_run_$*) on the RTL with tests/cases/review_$*.sed"
	@if $(MAKE) --no-print-directory bench-run BENCH=$(REVIEW_CASES)/$*/bench TEST=$(review_run_$*) \
	  BENCH_RTL="$(addprefix $(REVIEW_CASES)/$*/rtl/,$(notdir $(BENCH_RTL)))" > $(REVIEW_CASES)/$*/bench.out 2>&1; then \
	  cat $(REVIEW_CASES)/$*/bench.out; echo "FAIL review_case_$* the run passed the planted fault"; exit 1; \
	fi
	@log=$(REVIEW_CASES)/$*/bench/logs/$(review_run_$*).log; \
	grep -q '^FAIL $(review_run_$*) ' $(REVIEW_CASES)/$*/bench.out \
	  || { cat $(REVIEW_CASES)/$*/bench.out; echo "FAIL review_case_$* the run failed for another reason"; exit 1; }; \
	awk '/^MARK / { if (marked) ended = 1; if ($$2 == "$(review_mark_$*)") marked = 1; next } \
	  marked && !ended && /^MISMATCH/ { print "  " $$0; found = 1; exit } \
	  !marked && /^(MISMATCH|ERROR)/ { early = 1 } \
	  END { exit !(found && !early) }' $$log \
	  || { echo "FAIL review_case_$* no output mismatch in the case $(review_mark_$*), or a failure before it, log $$log"; exit 1; }; \
	grep '^SUMMARY [0-9]' $$log; \
	echo "PASS review_case_$* $(review_run_$*) failed in its case $(review_mark_$*)"

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(REVIEW_CASE_GOALS)),)
.DEFAULT_GOAL :=
endif
