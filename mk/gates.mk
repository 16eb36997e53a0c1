# Loop broadcast of the routed top and clock gate timing of both levels

GATES := $(CHECKS_GRADE)/gates
GATES_THREADS := 4
GATES_TIMEOUT ?= 900
# Sign-off's copy of the routed top, with the parasitics and netlist that it
# extracted from it, and the lane views that it read. The flow's database
# ($(TOP)/6_final.odb) serves as well while it is the one that sign-off saw.
# These files are named in the recipes only, so that no goal here starts a
# layout step.
GATES_ROUTED ?= build/signoff/$(TOP_CONFIG)
GATES_DATABASE ?= $(GATES_ROUTED)/layout/final.def
GATES_LANE_VIEWS ?= $(LANE)/abstract
GATES_CORNERS := slow fast

GATES_GOALS := broadcast-paths broadcast-paths-case gate-slack gate-slack-case
.PHONY: $(GATES_GOALS)

# Every layout session of these goals runs on its own thread count
$(GATES_GOALS): private THREADS := $(GATES_THREADS)

# Loop broadcast --------------------------------------------------------------

# One session at the slow corner and the grade of the checks: output name,
# case file or nothing. Leaves the session's exit status in status.
broadcast_session = export PCC_GRADE=$(CHECK_GRADE) CHECK_LOG=$(1).log CHECK_REPORT=$(1).txt CHECK_CASE=$(2) \
  CHECK_DATABASE=$(GATES_DATABASE) FLOW_LANE_VIEWS=$(GATES_LANE_VIEWS) CHECK_SDC=constraints/tridymite_pcc_func.sdc \
  CHECK_SPEF=$(GATES_ROUTED)/parasitics/slow_1p08V_125C.spef; \
  status=0; timeout $(GATES_TIMEOUT) bash -c '$(call layout_run,scripts/broadcast_paths.tcl,$$CHECK_LOG)' || status=$$?

broadcast-paths:
	@mkdir -p $(GATES)
	@echo "loop broadcast into each lane at the $(CHECK_GRADE) grade, log $(GATES)/broadcast_paths.log"
	@$(call broadcast_session,$(GATES)/broadcast_paths,); \
	grep -E '^(die |loop |register file |lane |u_lane)' $(GATES)/broadcast_paths.log || true; \
	$(call checks_verdict,broadcast_paths,$(GATES)/broadcast_paths.log,status)

# The script must fail when one lane's loop inputs carry no timed path
broadcast-paths-case:
	@mkdir -p $(GATES)/cases
	@echo "loop broadcast with lane 2's inputs untimed at the $(CHECK_GRADE) grade, log $(GATES)/cases/broadcast_paths.log"
	@$(call broadcast_session,$(GATES)/cases/broadcast_paths,tests/cases/broadcast_lane2_cut.sdc); \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL broadcast_paths_case the script passed a lane without broadcast paths"; exit 1; \
	fi; \
	grep -E '^FAIL broadcast_paths ' $(GATES)/cases/broadcast_paths.log | tail -1; \
	grep -q '^FAIL broadcast_paths no broadcast path into u_lane2$$' $(GATES)/cases/broadcast_paths.log \
	  || { echo "FAIL broadcast_paths_case the script failed for another reason"; exit 1; }
	@echo "PASS broadcast_paths_case the script failed the untimed lane at the $(CHECK_GRADE) grade"

# Clock gates -----------------------------------------------------------------

GATES_LEVELS := pcc_lane tridymite_pcc
GATES_MODES := func shift
# Sign-off's copy of the routed lane, with its netlist and parasitics
GATES_LANE_ROUTED ?= build/signoff/$(LANE_CONFIG)
# Level of the case that picks its gate by query (pcc_lane or tridymite_pcc)
GATES_CASE_LEVEL ?= pcc_lane

# One session of one level, mode and corner at the grade of the checks, as
# sign-off times it: output name, level, mode, corner, case file or nothing.
# The top reads the lane views of the corner. Leaves the session's exit
# status in status.
gate_session = case $(2) in \
    pcc_lane) routed=$(GATES_LANE_ROUTED); views="";; \
    *) routed=$(GATES_ROUTED); views="$(GATES_LANE_VIEWS)/pcc_lane_$(4).lib";; \
  esac; \
  export PCC_GRADE=$(CHECK_GRADE) CHECK_LOG=$(1).log CHECK_REPORT=$(1).txt CHECK_LEVEL=$(2) CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_CASE=$(5) \
    CHECK_NETLIST=$$routed/layout/final.v CHECK_SPEF="$$routed/parasitics/$(4)*.spef" \
    CHECK_SDC=constraints/$(2)_$(3).sdc CHECK_VIEWS="$$views"; \
  status=0; timeout $(GATES_TIMEOUT) bash -c '$(call layout_run,scripts/gate_slack.tcl,$$CHECK_LOG)' || status=$$?

# One session a corner, because several corners in one session give the
# generated clocks the wrong latency
gate-slack:
	@mkdir -p $(GATES)
	@failed=0; summary=""; \
	for level in $(GATES_LEVELS); do \
	  for mode in $(GATES_MODES); do \
	    for corner in $(GATES_CORNERS); do \
	      check=gate_slack_$${level}_$${mode}_$$corner; \
	      echo "clock gate enable checks of $$level, $$mode mode, $$corner corner, $(CHECK_GRADE) grade, log $(GATES)/$$check.log"; \
	      $(call gate_session,$(GATES)/$$check,$${level},$${mode},$${corner},); \
	      grep -E '^unit ' $(GATES)/$$check.log || true; \
	      verdict=$$(grep -E "^(PASS|FAIL) $$check( |\$$)" $(GATES)/$$check.log | tail -1 || true); \
	      if [ $$status -ne 0 ] || [ "$${verdict%% *}" != PASS ]; then \
	        failed=$$((failed + 1)); verdict="$${verdict:-FAIL $$check no verdict (exit $$status)}"; \
	      fi; \
	      echo "$$verdict"; \
	      figures=$$(echo "$$verdict" | grep -oE 'gates=[0-9]+ .*hold_ns=[-0-9.]+' | tr ' ' ',' || true); \
	      summary="$$summary $${level}_$${mode}_$$corner:$${figures:-none}"; \
	    done; \
	  done; \
	done; \
	sessions=$$(( $(words $(GATES_LEVELS)) * $(words $(GATES_MODES)) * $(words $(GATES_CORNERS)) )); \
	if [ $$failed -ne 0 ]; then echo "FAIL gate_slack at the $(CHECK_GRADE) grade, $$failed of $$sessions sessions failed:$$summary"; exit 1; fi; \
	echo "PASS gate_slack at the $(CHECK_GRADE) grade:$$summary"

# The script must fail when an enable arrives too late for its gate: lane 2's
# gate at the top, and the first gate that the query finds at the case level.
# It must also fail when the walk below a gate meets a load that it cannot
# follow: a flop that takes the first gate's clock as data, at the case level.
# Every session runs, and each must fail on its planted fault alone.
gate-slack-case:
	@mkdir -p $(GATES)/cases
	@failed=0; \
	check=gate_slack_tridymite_pcc_func_slow; \
	echo "clock gate enable checks of tridymite_pcc with a late lane 2 enable, log $(GATES)/cases/lane_gate_late_enable.log"; \
	$(call gate_session,$(GATES)/cases/lane_gate_late_enable,tridymite_pcc,func,slow,tests/cases/lane_gate_late_enable.sdc); \
	verdict=$$(grep -E "^(PASS|FAIL) $$check( |\$$)" $$CHECK_LOG | tail -1 || true); \
	echo "$${verdict:-no verdict (exit $$status)}"; \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL gate_slack_case the script passed a late enable at the top"; failed=1; \
	elif [[ "$$verdict" != "FAIL $$check negative slack at u_clock_reset.u_lane_gate2.u_cell:"* ]]; then \
	  echo "FAIL gate_slack_case the script failed the top for another reason"; failed=1; \
	fi; \
	check=gate_slack_$(GATES_CASE_LEVEL)_func_slow; \
	echo "clock gate enable checks of $(GATES_CASE_LEVEL) with its first gate's enable late, log $(GATES)/cases/gate_late_enable_lane.log"; \
	$(call gate_session,$(GATES)/cases/gate_late_enable_lane,$(GATES_CASE_LEVEL),func,slow,tests/cases/gate_late_enable_lane.sdc); \
	verdict=$$(grep -E "^(PASS|FAIL) $$check( |\$$)" $$CHECK_LOG | tail -1 || true); \
	echo "$${verdict:-no verdict (exit $$status)}"; \
	late=$$(sed -n 's/^late enable at \([^ ,]*\),.*/\1/p' $$CHECK_LOG | tail -1); \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL gate_slack_case the script passed a late enable in $(GATES_CASE_LEVEL)"; failed=1; \
	elif [ -z "$$late" ] || [[ "$$verdict" != "FAIL $$check negative slack at $$late:"* ]]; then \
	  echo "FAIL gate_slack_case the script failed $(GATES_CASE_LEVEL) for another reason"; failed=1; \
	fi; \
	echo "clock gate enable checks of $(GATES_CASE_LEVEL) with its first gate's clock as data, log $(GATES)/cases/gate_clock_as_data.log"; \
	$(call gate_session,$(GATES)/cases/gate_clock_as_data,$(GATES_CASE_LEVEL),func,slow,tests/cases/gate_clock_as_data.tcl); \
	verdict=$$(grep -E "^(PASS|FAIL) $$check( |\$$)" $$CHECK_LOG | tail -1 || true); \
	echo "$${verdict:-no verdict (exit $$status)}"; \
	gate=$$(sed -n 's/^clock as data at planted_clock_data\/D, below \(.*\)$$/\1/p' $$CHECK_LOG | tail -1); \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL gate_slack_case the script passed a clock used as data in $(GATES_CASE_LEVEL)"; failed=1; \
	elif [ -z "$$gate" ] || [ "$$verdict" != "FAIL $$check cannot follow the clock below $$gate into planted_clock_data/D (sg13g2_dfrbpq_1)" ]; then \
	  echo "FAIL gate_slack_case the script failed the clock used as data for another reason"; failed=1; \
	fi; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "PASS gate_slack_case the script failed both late enables and the clock used as data at the $(CHECK_GRADE) grade"

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(GATES_GOALS)),)
.DEFAULT_GOAL :=
endif
