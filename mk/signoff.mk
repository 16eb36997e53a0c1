# Sign-off runs

.PHONY: signoff-bench signoff-bench-base signoff-bench-fast signoff-bench-long signoff signoff-long
SIGNOFF_GOALS := signoff-bench signoff-bench-base signoff-bench-fast signoff-bench-long signoff signoff-long ci ci-base ci-long \
  excerpts excerpts-taps
# The derivative's own checks that make signoff-long runs
SIGNOFF_LONG_CHECKS ?= check-long-cases check-long-lag-base

# Lock, design, testbench, mutants and coverage at both levels, then the
# testbench of both levels again at the fast grade's clocks. The function is
# the same at both grades, so mutants and coverage run at the base grade only,
# and make signoff runs them at the fast grade.
signoff-bench: signoff-bench-base signoff-bench-fast

# Mutants take most of the time, so the two levels run side by side with
# half of the threads each.
SIGNOFF_SIDE_THREADS := $(shell echo $$(( ($(THREADS) + 1) / 2 )))

signoff-bench-base:
	@echo "bench, mutants and coverage of both levels side by side, $(SIGNOFF_SIDE_THREADS) threads each"
	@mkdir -p build/signoff
	@signoff run signoff/pcc_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_SIDE_THREADS) \
	  --out build/signoff/pcc_lane.bench > build/signoff/pcc_lane.bench.log 2>&1 & lane=$$!; \
	  signoff run signoff/tridymite_pcc.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_SIDE_THREADS) \
	  --out build/signoff/tridymite_pcc.bench > build/signoff/tridymite_pcc.bench.log 2>&1 & top=$$!; \
	  status=0; wait $$lane || status=1; wait $$top || status=1; \
	  cat build/signoff/pcc_lane.bench.log build/signoff/tridymite_pcc.bench.log; \
	  exit $$status

signoff-bench-fast: grade-designs
	signoff run signoff/pcc_lane_fast.toml --only lock,design,bench -j $(THREADS) --out build/signoff/pcc_lane_fast.bench
	signoff run signoff/tridymite_pcc_fast.toml --only lock,design,bench -j $(THREADS) --out build/signoff/tridymite_pcc_fast.bench

ci-base: signoff-bench

# The derivative's lock, design, testbench, mutants and coverage at its one
# grade, both levels side by side
ci-long: signoff-bench-long
signoff-bench-long:
	@echo "bench, mutants and coverage of the derivative's levels side by side, $(SIGNOFF_SIDE_THREADS) threads each"
	@mkdir -p build/signoff
	@signoff run signoff/pcc_lane_long.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_SIDE_THREADS) \
	  --out build/signoff/pcc_lane_long.bench > build/signoff/pcc_lane_long.bench.log 2>&1 & lane=$$!; \
	  signoff run signoff/tridymite_pcc_long.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_SIDE_THREADS) \
	  --out build/signoff/tridymite_pcc_long.bench > build/signoff/tridymite_pcc_long.bench.log 2>&1 & top=$$!; \
	  status=0; wait $$lane || status=1; wait $$top || status=1; \
	  cat build/signoff/pcc_lane_long.bench.log build/signoff/tridymite_pcc_long.bench.log; \
	  exit $$status

# Every level from the committed files to GDS, then the whole sign-off of
# the lane and the top at the base grade and at the fast grade, the project's
# own checks and measurements, recovery and removal by reset pin class, the
# drop with the top fed at its strap ends
# alone, the hand-off views, every bench run on the RTL and on both levels'
# netlists at both grades, the lane's RTL at 24 and 32 taps against the
# model, the area goals and the outline's derivation, each
# level's base layers against the committed
# digest, and the lane's ECO file on its planted case. The fast top reads the
# fast lane's report, so the fast lane runs before it. The checks run first at
# the grade of CHECK_GRADE, and those that depend on the grade run again at
# the other. The hand-off compares its views at the layout grade, and again at
# the other.
# SIGNOFF_OPTIONS=--release holds every run to the release bars.
signoff: flow grade-designs
	status=0; \
	  signoff run signoff/pcc_lane.toml -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	  signoff run signoff/tridymite_pcc.toml -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	  signoff run signoff/pcc_lane_fast.toml -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	  signoff run signoff/tridymite_pcc_fast.toml -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	  $(MAKE) checks check-flat-timing reset-timing check-parasitics check-views check-mode-views broadcast-paths gate-slack \
	    check-cases || status=1; \
	  $(MAKE) checks-grades GRADES="$(filter-out $(CHECK_GRADE),$(GRADES))" || status=1; \
	  $(MAKE) measure check-measure-cases || status=1; \
	  $(MAKE) ir-feed-edge || status=1; \
	  $(MAKE) handoff || status=1; \
	  for grade in $(filter-out $(LAYOUT_GRADE),$(GRADES)); do \
	    $(MAKE) check-handoff-grade CHECK_GRADE=$$grade || status=1; \
	  done; \
	  $(MAKE) bench-all || status=1; \
	  $(MAKE) bench-taps bench-taps-case || status=1; \
	  $(MAKE) check-area check-area-case derive-outline derive-outline-case || status=1; \
	  $(MAKE) check-base-product check-base-layers-case || status=1; \
	  $(MAKE) check-lockstep-long check-lockstep-long-case || status=1; \
	  $(MAKE) eco-lane-case || status=1; \
	  $(MAKE) PRODUCT=long signoff-long || status=1; \
	  exit $$status

# The long-window derivative at the base grade: both levels to GDS, their
# whole sign-off, and the same project checks and measurements on its
# layout, its runs and its own cases. Its planted cases that exercise the
# shared scripts run on the base product above.
signoff-long: flow check-feed
	@test "$(PRODUCT)" = long || { echo "FAIL signoff-long: give PRODUCT=long"; exit 1; }
	status=0; \
	  signoff run signoff/pcc_lane_long.toml -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	  signoff run signoff/tridymite_pcc_long.toml -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	  $(MAKE) checks check-flat-timing reset-timing check-parasitics check-views check-mode-views broadcast-paths gate-slack \
	    window-read || status=1; \
	  $(MAKE) check-lane-clock-case || status=1; \
	  $(MAKE) measure || status=1; \
	  $(MAKE) ir-feed-edge || status=1; \
	  $(MAKE) handoff || status=1; \
	  $(MAKE) bench-all || status=1; \
	  $(MAKE) derive-outline || status=1; \
	  $(MAKE) check-base-layers eco-lane-case || status=1; \
	  $(MAKE) $(SIGNOFF_LONG_CHECKS) || status=1; \
	  exit $$status

# Excerpts of the last whole sign-off run of each level, of flat timing, of
# the views against flat timing and of the top's synthesis into
# runs/excerpts/, from the build folder of one make signoff. EXCERPTS_RUN
# names the run, by default the commit checked out; give the run's own
# commit where the two differ.
EXCERPTS_RUN ?= commit $(shell git rev-parse --short HEAD)
EXCERPTS := runs/excerpts
.PHONY: excerpts excerpts-taps

# Copy a synthesis report under a title that names the run: report, excerpt
synthesis_excerpt = test -s $(1) || { echo "FAIL excerpts: no synthesis report $(1)"; exit 1; }; \
  { echo "\# Cells and area by module, $(1) as flow/cell_counts.tcl wrote it after synthesis at $(EXCERPTS_RUN); copied by make excerpts"; \
    cat $(1); } > $(2); \
  echo "wrote $(2)"

excerpts:
	@for level in pcc_lane tridymite_pcc pcc_lane_fast tridymite_pcc_fast; do \
	  python3 scripts/signoff_excerpts.py $$level build/signoff/$$level/report.json \
	    "the whole sign-off run of $$level at $(EXCERPTS_RUN)" || exit 1; \
	done
	@python3 scripts/flat_timing_excerpt.py $(CHECKS_GRADE) "make check-flat-timing at the $(CHECK_GRADE) grade at $(EXCERPTS_RUN)"
# Join the agreement reports of every grade, mode and corner
	@( echo "# Views against flat timing from make check-views at $(EXCERPTS_RUN) ($(CHECKS)/GRADE/views/agreement_*.txt, each written by scripts/view_agreement.py), one block a grade, mode and corner"; \
	  for grade in $(GRADES); do for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    report=$(CHECKS)/$$grade/views/agreement_$${mode}_$$corner.txt; \
	    test -s $$report || { echo "FAIL excerpts: no report $$report" >&2; exit 1; }; \
	    echo "## $$grade grade, $$mode $$corner"; cat $$report; \
	  done; done; done ) > $(EXCERPTS)/view_agreement.txt.new || { rm -f $(EXCERPTS)/view_agreement.txt.new; exit 1; }
	@mv $(EXCERPTS)/view_agreement.txt.new $(EXCERPTS)/view_agreement.txt
	@echo "wrote $(EXCERPTS)/view_agreement.txt"
	@$(call synthesis_excerpt,$(FLOW)/tridymite_pcc/reports/1_synth_cells.txt,$(EXCERPTS)/synthesis_top.txt)
	@tclsh scripts/reset_timing_table.tcl -excerpt $(EXCERPTS)/reset_timing.txt \
	  "Recovery and removal by reset pin class, flat across the hierarchy, from make reset-timing at $(EXCERPTS_RUN)" \
	  $(RESET_TIMING)/table.txt $(RESET_TIMING_SESSIONS)

# The lane at each tap count of make synth-taps, which make signoff does not run
excerpts-taps: synth-taps
	@for taps in $(SYNTH_TAPS); do \
	  $(call synthesis_excerpt,build/flow/taps$$taps/pcc_lane/reports/1_synth_cells.txt,$(EXCERPTS)/synthesis_lane_taps$$taps.txt); \
	done

# Keep the main makefile's default goal
ifneq ($(filter $(.DEFAULT_GOAL),$(SIGNOFF_GOALS)),)
.DEFAULT_GOAL :=
endif
