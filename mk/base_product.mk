# The base product against its release

# Both levels' synthesized netlists byte for byte, the thirteen runs written
# again by the model at both grades, and the base layers against their
# committed digests, all of release 1.9. The derivative must leave all three
# as they are.
BASE_PRODUCT := build/base_product
BASE_PRODUCT_NETLISTS := runs/base_product/netlists.sha256
BASE_PRODUCT_RUNS := workload reset_dsp reset_ref reset_apb reset_lane ref_gap ref_lost window apb stamps latency \
  main_taps snapshot_sat

BASE_PRODUCT_GOALS := check-base-product check-base-netlists check-base-netlists-case check-base-cases
.PHONY: $(BASE_PRODUCT_GOALS)

check-base-product: check-base-netlists check-base-netlists-case check-base-cases check-base-layers
	@echo "PASS check_base_product netlists, runs and base layers of the base product are release 1.9's"

# Compare each digest of a record with the file it names: record, log
compare_digests = mkdir -p $(dir $(2)) && grep -v '^\#' $(1) | while read -r digest file; do \
	  [ -f "$$file" ] || { echo "FAIL missing $$file"; continue; }; \
	  actual=$$(sha256sum "$$file" | cut -d' ' -f1); \
	  if [ "$$actual" = "$$digest" ]; then echo "same $$file"; else echo "FAIL differs $$file $$actual"; fi; \
	done | tee $(2); \
	[ $$(grep -c '^same ' $(2)) -eq $$(grep -vc '^\#' $(1)) ] && ! grep -q '^FAIL' $(2)

# Synthesize both levels of the base product and compare
check-base-netlists:
	@mkdir -p $(BASE_PRODUCT)
	@$(MAKE) --no-print-directory PRODUCT=base TAPS= synth-pcc_lane synth-tridymite_pcc > $(BASE_PRODUCT)/synth.log 2>&1 \
	  || { tail -5 $(BASE_PRODUCT)/synth.log; exit 1; }
	@echo "synthesized netlists against $(BASE_PRODUCT_NETLISTS)"
	@$(call compare_digests,$(BASE_PRODUCT_NETLISTS),$(BASE_PRODUCT)/netlists.log) \
	  || { echo "FAIL check_base_netlists"; exit 1; }
	@echo "PASS check_base_netlists both levels are release 1.9's byte for byte"

# The comparison must fail on a record whose lane digest is changed
check-base-netlists-case: check-base-netlists
	@echo "synthesized netlists against tests/cases/base_netlists_changed.sha256"
	@if ($(call compare_digests,tests/cases/base_netlists_changed.sha256,$(BASE_PRODUCT)/netlists_case.log)) > /dev/null; then \
	  echo "FAIL check_base_netlists_case the comparison passed a changed digest"; exit 1; \
	fi
	@grep '^FAIL differs build/flow/pcc_lane/1_synth.v' $(BASE_PRODUCT)/netlists_case.log > /dev/null \
	  || { echo "FAIL check_base_netlists_case the lane's changed digest was not reported"; exit 1; }
	@echo "PASS check_base_netlists_case the comparison failed on the changed lane digest"

# Write the thirteen runs at both grades and compare them with the committed ones
check-base-cases:
	@rm -rf $(BASE_PRODUCT)/cases && mkdir -p $(BASE_PRODUCT)/cases
	@echo "the model writes the thirteen runs at the base and fast grades"
	@$(MODEL_PYTHON) model/generate.py --out $(BASE_PRODUCT)/cases/base > $(BASE_PRODUCT)/generate_base.log 2>&1 & base=$$!; \
	$(MODEL_PYTHON) model/generate.py --out $(BASE_PRODUCT)/cases/fast --period 7.7160 > $(BASE_PRODUCT)/generate_fast.log 2>&1 & fast=$$!; \
	wait $$base || { tail -5 $(BASE_PRODUCT)/generate_base.log; exit 1; }; \
	wait $$fast || { tail -5 $(BASE_PRODUCT)/generate_fast.log; exit 1; }
	@failed=0; \
	for grade in base fast; do \
	  committed=tests/cases; [ $$grade = fast ] && committed=tests/cases/fast; \
	  for run in $(BASE_PRODUCT_RUNS); do \
	    if [ ! -d $(BASE_PRODUCT)/cases/$$grade/$$run ]; then echo "FAIL $$grade $$run not written"; failed=1; \
	    elif diff -r $(BASE_PRODUCT)/cases/$$grade/$$run $$committed/$$run > /dev/null; then echo "same $$grade $$run"; \
	    else echo "FAIL $$grade $$run differs from $$committed/$$run"; failed=1; fi; \
	  done; \
	done; \
	[ $$failed = 0 ] || { echo "FAIL check_base_cases"; exit 1; }
	@echo "PASS check_base_cases the thirteen runs at both grades are unchanged"

ci-base: check-base-netlists check-base-netlists-case check-base-cases
