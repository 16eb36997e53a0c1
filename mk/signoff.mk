# Sign-off runs

.PHONY: signoff-bench signoff
SIGNOFF_GOALS := signoff-bench signoff ci

# Lock, design, testbench and mutants at both levels
signoff-bench:
	signoff run signoff/pcc_lane.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/pcc_lane.bench
	signoff run signoff/tridymite_pcc.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/tridymite_pcc.bench

ci: signoff-bench

# Every level from the committed files to GDS, then the whole sign-off and the project's own checks
signoff: flow
	status=0; \
	  signoff run signoff/pcc_lane.toml -j $(THREADS) || status=1; \
	  signoff run signoff/tridymite_pcc.toml -j $(THREADS) || status=1; \
	  $(MAKE) checks check-flat-timing check-cases || status=1; \
	  exit $$status

# Keep the main makefile's default goal
ifneq ($(filter $(.DEFAULT_GOAL),$(SIGNOFF_GOALS)),)
.DEFAULT_GOAL :=
endif
