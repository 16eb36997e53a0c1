# Sign-off runs

.PHONY: signoff-bench signoff
SIGNOFF_GOALS := signoff-bench signoff ci excerpts

# Lock, design, testbench, mutants and coverage at both levels
signoff-bench:
	signoff run signoff/pcc_lane.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/pcc_lane.bench
	signoff run signoff/tridymite_pcc.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/tridymite_pcc.bench

ci: signoff-bench

# Every level from the committed files to GDS, then the whole sign-off of the
# lane and the top, the project's own checks and measurements, the drop with
# the top fed at its strap ends alone, and the hand-off views.
# SIGNOFF_OPTIONS=--release holds both runs to the release bars.
signoff: flow
	status=0; \
	  signoff run signoff/pcc_lane.toml -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	  signoff run signoff/tridymite_pcc.toml -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	  $(MAKE) checks check-flat-timing check-parasitics check-views broadcast-paths gate-slack check-cases || status=1; \
	  $(MAKE) measure check-measure-cases || status=1; \
	  $(MAKE) ir-feed-edge || status=1; \
	  $(MAKE) handoff || status=1; \
	  exit $$status

# Excerpts of the last whole sign-off run of each level and of flat timing
# into runs/excerpts/. EXCERPTS_RUN names the run, by default the commit
# checked out; give the run's own commit where the two differ.
EXCERPTS_RUN ?= commit $(shell git rev-parse --short HEAD)
.PHONY: excerpts
excerpts:
	@for level in pcc_lane tridymite_pcc; do \
	  python3 scripts/signoff_excerpts.py $$level build/signoff/$$level/report.json \
	    "the whole sign-off run of $$level at $(EXCERPTS_RUN)" || exit 1; \
	done
	@python3 scripts/flat_timing_excerpt.py $(CHECKS) "make check-flat-timing at $(EXCERPTS_RUN)"

# Keep the main makefile's default goal
ifneq ($(filter $(.DEFAULT_GOAL),$(SIGNOFF_GOALS)),)
.DEFAULT_GOAL :=
endif
