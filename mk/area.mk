# Release 1.5 area goals

# The synthesized logic of each level, SRAMs and the lanes in the top left
# out: 10% under release 1.4's 415,434 um2 in the lane, and 380,581 um2 and
# 23,967 cells in the top. Sign-off has no figure for synthesized area, so
# this check holds it.
AREA_GOAL_pcc_lane := 373890 -
AREA_GOAL_tridymite_pcc := 342520 21570

AREA_GOALS := check-area check-area-case
.PHONY: $(AREA_GOALS)

check-area: $(LANE)/1_synth.v $(FLOW)/tridymite_pcc/1_synth.v
	@status=0; \
	for level in pcc_lane tridymite_pcc; do \
	  goals="$(AREA_GOAL_pcc_lane)"; \
	  if [ $$level = tridymite_pcc ]; then goals="$(AREA_GOAL_tridymite_pcc)"; fi; \
	  python3 scripts/check_area.py $$level $(FLOW)/$$level/reports/1_synth_cells.txt $$goals || status=1; \
	done; \
	exit $$status

# The check must fail on release 1.4's top, over both goals
check-area-case:
	@if python3 scripts/check_area.py tridymite_pcc tests/cases/area_over_goal.txt $(AREA_GOAL_tridymite_pcc) \
	  > build/check_area_case.log 2>&1; then \
	  echo "FAIL check_area_case the check passed release 1.4's top"; exit 1; fi
	@grep -q 'area 380581 um2 is over' build/check_area_case.log && grep -q '23967 cells are over' build/check_area_case.log \
	  || { cat build/check_area_case.log; echo "FAIL check_area_case the check failed for another reason"; exit 1; }
	@echo "PASS check_area_case the check failed release 1.4's top on area and cells"

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(AREA_GOALS)),)
.DEFAULT_GOAL :=
endif
