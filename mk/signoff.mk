# Sign-off runs

.PHONY: signoff-bench signoff-mutants signoff-lane signoff-top

# Lock, design and testbench at both levels
signoff-bench:
	signoff run signoff/pcc_lane.toml --only lock,design,bench -j $(THREADS) --out build/signoff/pcc_lane.bench
	signoff run signoff/tridymite_pcc.toml --only lock,design,bench -j $(THREADS) --out build/signoff/tridymite_pcc.bench

ci: signoff-bench
