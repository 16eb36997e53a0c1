# Sign-off runs

.PHONY: signoff-bench signoff-bench-base signoff-bench-fast signoff
SIGNOFF_GOALS := signoff-bench signoff-bench-base signoff-bench-fast signoff ci excerpts

# Lock, design, testbench, mutants and coverage at both levels, then the
# testbench of both levels again at the fast grade's clocks. The function is
# the same at both grades, so mutants and coverage run at the base grade only.
signoff-bench: signoff-bench-base signoff-bench-fast

signoff-bench-base:
	signoff run signoff/pcc_lane.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/pcc_lane.bench
	signoff run signoff/tridymite_pcc.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/tridymite_pcc.bench

signoff-bench-fast: grade-designs
	signoff run signoff/pcc_lane_fast.toml --only lock,design,bench -j $(THREADS) --out build/signoff/pcc_lane_fast.bench
	signoff run signoff/tridymite_pcc_fast.toml --only lock,design,bench -j $(THREADS) --out build/signoff/tridymite_pcc_fast.bench

ci: signoff-bench

# Every level from the committed files to GDS, then the whole sign-off of
# the lane and the top at the base grade and at the fast grade, the project's
# own checks and measurements, the drop with the top fed at its strap ends
# alone, the hand-off views, every bench run on the RTL and on both levels'
# netlists at both grades, and each level's base layers against the committed
# digest. The fast top reads the fast lane's report, so the fast lane runs
# before it. The checks run first at the grade of CHECK_GRADE, and those that
# depend on the grade run again at the other. The hand-off compares its views
# at the layout grade, and again at the other.
# SIGNOFF_OPTIONS=--release holds every run to the release bars.
signoff: flow grade-designs
	status=0; \
	  signoff run signoff/pcc_lane.toml -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	  signoff run signoff/tridymite_pcc.toml -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	  signoff run signoff/pcc_lane_fast.toml -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	  signoff run signoff/tridymite_pcc_fast.toml -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	  $(MAKE) checks check-flat-timing check-parasitics check-views broadcast-paths gate-slack check-cases || status=1; \
	  $(MAKE) checks-grades GRADES="$(filter-out $(CHECK_GRADE),$(GRADES))" || status=1; \
	  $(MAKE) measure check-measure-cases || status=1; \
	  $(MAKE) ir-feed-edge || status=1; \
	  $(MAKE) handoff || status=1; \
	  for grade in $(filter-out $(LAYOUT_GRADE),$(GRADES)); do \
	    $(MAKE) check-handoff-grade CHECK_GRADE=$$grade || status=1; \
	  done; \
	  $(MAKE) bench-all || status=1; \
	  $(MAKE) check-base-layers check-base-layers-case || status=1; \
	  exit $$status

# Excerpts of the last whole sign-off run of each level and of flat timing
# into runs/excerpts/. EXCERPTS_RUN names the run, by default the commit
# checked out; give the run's own commit where the two differ.
EXCERPTS_RUN ?= commit $(shell git rev-parse --short HEAD)
.PHONY: excerpts
excerpts:
	@for level in pcc_lane tridymite_pcc pcc_lane_fast tridymite_pcc_fast; do \
	  python3 scripts/signoff_excerpts.py $$level build/signoff/$$level/report.json \
	    "the whole sign-off run of $$level at $(EXCERPTS_RUN)" || exit 1; \
	done
	@python3 scripts/flat_timing_excerpt.py $(CHECKS_GRADE) "make check-flat-timing at the $(CHECK_GRADE) grade at $(EXCERPTS_RUN)"

# Keep the main makefile's default goal
ifneq ($(filter $(.DEFAULT_GOAL),$(SIGNOFF_GOALS)),)
.DEFAULT_GOAL :=
endif
