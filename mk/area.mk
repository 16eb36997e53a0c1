# Area goals

# The synthesized logic of each level, SRAMs and the lanes in the top left
# out: 10% under release 1.4's 415,434 um2 in the lane, and 380,581 um2 and
# 23,967 cells in the top (release 1.5's goals). The top's goal also takes
# the measured cost of release 1.8's bridge mend, whose held copy of the
# settings and settings request add 15,362 um2 and 794 cells
# (runs/release_1_8.rst). Sign-off has no figure for synthesized area, so
# this check holds it.
AREA_GOAL_pcc_lane := 373890 -
AREA_GOAL_tridymite_pcc := 357882 22364

AREA_GOALS := check-area check-area-case derive-outline derive-outline-case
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

# Lane outline and die from the routed lane's measured area at 52%
# utilization (doc/floorplan.rst, section Outline)
.PHONY: derive-outline derive-outline-case
# The locked ceilings of each product
OUTLINE_CEILINGS_base := --lane-goal 1504167 --die-goal 7944277
OUTLINE_CEILINGS_long := --lane-goal 1640000 --die-goal 8700000

derive-outline: $(LANE)/6_final.odb
	@python3 scripts/derive_outline.py $(LANE)/reports/6_final_utilization.txt $(OUTLINE_CEILINGS_$(PRODUCT))

# The derivation must fail on a lane whose die breaks the locked ceilings
derive-outline-case:
	@if python3 scripts/derive_outline.py tests/cases/outline_over_ceiling.txt > build/derive_outline_case.log 2>&1; then \
	  echo "FAIL derive_outline_case the derivation passed a lane over its ceiling"; exit 1; fi
	@grep -q '^FAIL derive_outline .*the lane is over its ceiling; the die is over its ceiling' build/derive_outline_case.log \
	  || { cat build/derive_outline_case.log; echo "FAIL derive_outline_case the derivation failed for another reason"; exit 1; }
	@echo "PASS derive_outline_case the derivation failed the lane and the die over their ceilings"

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(AREA_GOALS)),)
.DEFAULT_GOAL :=
endif
