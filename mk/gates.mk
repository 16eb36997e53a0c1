# Loop broadcast and lane clock gate timing of the routed top

GATES := build/checks/gates
GATES_THREADS := 4
GATES_TIMEOUT ?= 900
# Sign-off's copy of the routed top, with the parasitics and netlist that it
# extracted from it, and the lane views that it read. The flow's database
# ($(TOP)/6_final.odb) serves as well while it is the one that sign-off saw.
# These files are named in the recipes only, so that no goal here starts a
# layout step.
GATES_ROUTED ?= build/signoff/tridymite_pcc
GATES_DATABASE ?= $(GATES_ROUTED)/layout/final.def
GATES_LANE_VIEWS ?= $(LANE)/abstract
GATES_CORNERS := slow fast

GATES_GOALS := broadcast-paths broadcast-paths-case lane-gate-slack lane-gate-slack-case
.PHONY: $(GATES_GOALS)

# Every layout session of these goals runs on its own thread count
$(GATES_GOALS): private THREADS := $(GATES_THREADS)

# Loop broadcast --------------------------------------------------------------

# One session at the slow corner: output name, case file or nothing. Leaves
# the session's exit status in status.
broadcast_session = export CHECK_LOG=$(1).log CHECK_REPORT=$(1).txt CHECK_CASE=$(2) \
  CHECK_DATABASE=$(GATES_DATABASE) FLOW_LANE_VIEWS=$(GATES_LANE_VIEWS) CHECK_SDC=constraints/tridymite_pcc_func.sdc \
  CHECK_SPEF=$(GATES_ROUTED)/parasitics/slow_1p08V_125C.spef; \
  status=0; timeout $(GATES_TIMEOUT) bash -c '$(call layout_run,scripts/broadcast_paths.tcl,$$CHECK_LOG)' || status=$$?

broadcast-paths:
	@mkdir -p $(GATES)
	@echo "loop broadcast into each lane, log $(GATES)/broadcast_paths.log"
	@$(call broadcast_session,$(GATES)/broadcast_paths,); \
	grep -E '^(die |loop |register file |lane |u_lane)' $(GATES)/broadcast_paths.log || true; \
	$(call checks_verdict,broadcast_paths,$(GATES)/broadcast_paths.log,status)

# The script must fail when one lane's loop inputs carry no timed path
broadcast-paths-case:
	@mkdir -p $(GATES)/cases
	@echo "loop broadcast with lane 2's inputs untimed, log $(GATES)/cases/broadcast_paths.log"
	@$(call broadcast_session,$(GATES)/cases/broadcast_paths,tests/cases/broadcast_lane2_cut.sdc); \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL broadcast_paths_case the script passed a lane without broadcast paths"; exit 1; \
	fi; \
	grep -E '^FAIL broadcast_paths ' $(GATES)/cases/broadcast_paths.log | tail -1; \
	grep -q '^FAIL broadcast_paths no broadcast path into u_lane2$$' $(GATES)/cases/broadcast_paths.log \
	  || { echo "FAIL broadcast_paths_case the script failed for another reason"; exit 1; }
	@echo "PASS broadcast_paths_case the script failed the untimed lane"

# Lane clock gates -----------------------------------------------------------

# One session at one corner, as sign-off times it: output name, corner, case
# file or nothing. Leaves the session's exit status in status.
gate_session = export CHECK_LOG=$(1).log CHECK_REPORT=$(1).txt CHECK_CASE=$(3) CHECK_CORNER=$(2) \
  CHECK_NETLIST=$(GATES_ROUTED)/layout/final.v CHECK_SPEF="$(GATES_ROUTED)/parasitics/$(2)*.spef" \
  CHECK_SDC=constraints/tridymite_pcc_func.sdc FLOW_LANE_VIEWS=$(GATES_LANE_VIEWS); \
  status=0; timeout $(GATES_TIMEOUT) bash -c '$(call layout_run,scripts/lane_gate_slack.tcl,$$CHECK_LOG)' || status=$$?

# One session a corner, because several corners in one session give the lane
# clocks the wrong latency
lane-gate-slack:
	@mkdir -p $(GATES)
	@failed=0; \
	for corner in $(GATES_CORNERS); do \
	  echo "lane clock gate enable checks, $$corner corner, log $(GATES)/lane_gate_slack_$$corner.log"; \
	  $(call gate_session,$(GATES)/lane_gate_slack_$$corner,$$corner,); \
	  grep -E '^(gate |u_clock_reset)' $(GATES)/lane_gate_slack_$$corner.log || true; \
	  ( $(call checks_verdict,lane_gate_slack_$$corner,$(GATES)/lane_gate_slack_$$corner.log,status) ) \
	    || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL lane_gate_slack $$failed of $(words $(GATES_CORNERS)) corners failed"; exit 1; fi; \
	echo "PASS lane_gate_slack every enable check met at $(GATES_CORNERS)"

# The script must fail when lane 2's enable arrives too late for its gate
lane-gate-slack-case:
	@mkdir -p $(GATES)/cases
	@echo "lane clock gate enable checks with a late lane 2 enable, log $(GATES)/cases/lane_gate_slack_slow.log"
	@$(call gate_session,$(GATES)/cases/lane_gate_slack_slow,slow,tests/cases/lane_gate_late_enable.sdc); \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL lane_gate_slack_case the script passed a late enable"; exit 1; \
	fi; \
	grep -E '^FAIL lane_gate_slack_slow ' $(GATES)/cases/lane_gate_slack_slow.log | tail -1; \
	grep -q '^FAIL lane_gate_slack_slow negative slack at u_clock_reset.u_lane_gate2.u_cell:' \
	  $(GATES)/cases/lane_gate_slack_slow.log \
	  || { echo "FAIL lane_gate_slack_case the script failed for another reason"; exit 1; }
	@echo "PASS lane_gate_slack_case the script failed the late enable"

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(GATES_GOALS)),)
.DEFAULT_GOAL :=
endif
