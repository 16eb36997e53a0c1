# Sign-off runs

.PHONY: signoff-bench
SIGNOFF_GOALS := signoff-bench ci

# Lock, design and testbench at both levels
signoff-bench:
	signoff run signoff/pcc_lane.toml --only lock,design,bench -j $(THREADS) --out build/signoff/pcc_lane.bench
	signoff run signoff/tridymite_pcc.toml --only lock,design,bench -j $(THREADS) --out build/signoff/tridymite_pcc.bench

ci: signoff-bench

# Keep the main makefile's default goal
ifneq ($(filter $(.DEFAULT_GOAL),$(SIGNOFF_GOALS)),)
.DEFAULT_GOAL :=
endif
