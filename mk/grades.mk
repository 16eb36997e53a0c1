# Speed grades: fast design descriptions and failing endpoints by class

.PHONY: grade-designs timing-classes

# Design descriptions of the fast grade, which the fast sign-off reads
GRADE_DESIGNS := build/designs/pcc_lane_fast.json build/designs/tridymite_pcc_fast.json

build/designs/%_fast.json: designs/%.json scripts/grade_design.py $(wildcard tests/cases/fast/*/events.txt)
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py $< $@

grade-designs: $(GRADE_DESIGNS)

# The script must stop on a run that tests/cases/fast lacks and on runs timed
# at the base period
.PHONY: grade-designs-cases
grade-designs-cases:
	@mkdir -p build/designs/cases
	@if python3 scripts/grade_design.py tests/cases/grade_missing_run.json build/designs/cases/missing.json \
	  > build/designs/cases/missing.log 2>&1; then \
	  echo "FAIL grade_designs_cases the script passed a run missing from tests/cases/fast"; exit 1; fi
	@grep -q '^grade_design: no run spare_run in tests/cases/fast' build/designs/cases/missing.log \
	  || { cat build/designs/cases/missing.log; echo "FAIL grade_designs_cases the missing run failed for another reason"; exit 1; }
	@if python3 scripts/grade_design.py designs/pcc_lane.json build/designs/cases/base.json tests/cases \
	  > build/designs/cases/base.log 2>&1; then \
	  echo "FAIL grade_designs_cases the script passed runs timed at the base period"; exit 1; fi
	@grep -q '^grade_design: tests/cases/workload/events.txt is not timed for clk_dsp period 7.716 ns' \
	  build/designs/cases/base.log \
	  || { cat build/designs/cases/base.log; echo "FAIL grade_designs_cases the base runs failed for another reason"; exit 1; }
	@echo "PASS grade_designs_cases the script stopped on a missing run and on runs timed at the base period"

# Sessions on a sign-off run's netlist and parasitics, one a level, grade,
# mode and corner: script, output folder, line pattern to show. GRADE_RUN_*
# name the sign-off output folder of each level.
GRADE_RUN_pcc_lane ?= build/signoff/$(LANE_CONFIG)
GRADE_RUN_tridymite_pcc ?= build/signoff/$(TOP_CONFIG)
GRADE_VIEWS ?= $(LANE)/abstract

grade_sessions = mkdir -p $(2); failed=0; \
	for grade in $(GRADES); do \
	  for level in pcc_lane tridymite_pcc; do \
	    case $$level in \
	      pcc_lane) routed=$(GRADE_RUN_pcc_lane);; \
	      *) routed=$(GRADE_RUN_tridymite_pcc);; \
	    esac; \
	    for mode in func shift; do \
	      for corner in slow fast; do \
	        out=$(2)/$${level}_$${grade}_$${mode}_$$corner; \
	        views=""; [ $$level = pcc_lane ] || views="$(GRADE_VIEWS)/pcc_lane_$$corner.lib"; \
	        export PCC_GRADE=$$grade CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	          CHECK_NETLIST=$$routed/layout/final.v CHECK_SPEF="$$routed/parasitics/$$corner*.spef" \
	          CHECK_SDC=constraints/$${level}_$$mode.sdc CHECK_VIEWS="$$views" CHECK_REPORT=$$out.txt; \
	        if $(call layout_run,$(1),$$out.log); then \
	          grep -E "^$$level $$mode $$corner " $$out.log | sed "s/^/$$grade /"; \
	        else \
	          failed=1; grep -E '^FAIL' $$out.log || tail -3 $$out.log; \
	        fi; \
	      done; \
	    done; \
	  done; \
	done; \
	exit $$failed

.PHONY: reset-trees

# Failing endpoints by level, grade, mode, corner and class
timing-classes: private THREADS := 4
timing-classes:
	@$(call grade_sessions,scripts/timing_classes.tcl,$(CHECKS)/classes)

# Depth, insertion, slew and margins of each reset tree at its release
reset-trees: private THREADS := 4
reset-trees:
	@$(call grade_sessions,scripts/reset_trees.tcl,$(CHECKS)/reset_trees)

# Project checks at both grades ---------------------------------------------

# The checks that time the routed levels with the functional constraints or
# simulate at the clk_dsp period, and their planted cases. Each grade runs in
# a make of its own, which keeps going past a failure so that every verdict
# is printed. Output goes to build/checks/GRADE/.
GRADE_CHECKS := check-xstate check-lane-clock check-gate-xstate check-flat-timing check-views check-mode-views broadcast-paths \
  gate-slack
GRADE_CASES := check-xstate-case check-lane-clock-case check-gate-xstate-case check-flat-timing-case check-views-case \
  check-mode-views-case broadcast-paths-case gate-slack-case

.PHONY: checks-grades
checks-grades:
	@failed=""; \
	for grade in $(GRADES); do \
	  echo "checks at the $$grade grade"; \
	  started=$$(date +%s); \
	  $(MAKE) --no-print-directory -k CHECK_GRADE=$$grade $(GRADE_CHECKS) $(GRADE_CASES) || failed="$$failed $$grade"; \
	  echo "checks at the $$grade grade took $$(( $$(date +%s) - started )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks_grades at the grades:$$failed"; exit 1; fi; \
	echo "PASS checks_grades at the grades $(GRADES)"
