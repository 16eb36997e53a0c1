# Clock skew trace of the routed levels

# SKEW_FLOW names another build's flow folder, such as an older release's
SKEW_FLOW ?= $(FLOW)
SKEW_OUT ?= build/skew
# The skew limit holds at the slow corner; the fast one gives hold slack
SKEW_CORNER ?= slow
SKEW_GOALS := skew skew-flat skew-estimate check-skew-cases
.PHONY: $(SKEW_GOALS)

$(SKEW_GOALS): private THREADS := 4

# One trace at SKEW_CORNER: level, table, log, case file and the lane's
# table for the top. The routed levels are named here only, so that no goal
# starts a layout step. Leaves the session's exit status in status.
skew_trace = export FLOW_LEVEL=$(1) FLOW_DIR=$(SKEW_FLOW)/$(1) FLOW_LANE_VIEWS=$(SKEW_FLOW)/pcc_lane/abstract \
  FLOW_CORNER=$(SKEW_CORNER) SKEW_TABLE=$(2) FLOW_CASE=$(4) SKEW_LANE_TABLE=$(5); \
  status=0; $(call layout_run,scripts/clock_skew.tcl,$(3)) || status=$$?

# Both routed levels must be there before a trace
skew_inputs = for file in $(SKEW_FLOW)/pcc_lane/6_final.odb $(SKEW_FLOW)/tridymite_pcc/6_final.odb \
    $(SKEW_FLOW)/pcc_lane/abstract/pcc_lane_slow.lib; do \
    test -f $$file || { echo "FAIL clock_skew missing $$file"; exit 1; }; \
  done

skew:
	@$(skew_inputs)
	@mkdir -p $(SKEW_OUT)
	@echo "clock skew trace of pcc_lane in $(SKEW_FLOW), log $(SKEW_OUT)/pcc_lane.log"
	@$(call skew_trace,pcc_lane,$(SKEW_OUT)/pcc_lane.txt,$(SKEW_OUT)/pcc_lane.log,,); \
	sed -n '/^spare flops/p; /^clk_lane sinks of/,/^PASS /p' $(SKEW_OUT)/pcc_lane.log | grep -v '^PASS '; \
	$(call checks_verdict,clock_skew,$(SKEW_OUT)/pcc_lane.log,status)
	@echo "clock skew trace of tridymite_pcc in $(SKEW_FLOW), log $(SKEW_OUT)/tridymite_pcc.log"
	@$(call skew_trace,tridymite_pcc,$(SKEW_OUT)/tridymite_pcc.txt,$(SKEW_OUT)/tridymite_pcc.log,,$(SKEW_OUT)/pcc_lane.txt); \
	sed -n '/^spare flops/p; /^clk_dsp sinks of/,/^PASS /p' $(SKEW_OUT)/tridymite_pcc.log | grep -v '^PASS '; \
	$(call checks_verdict,clock_skew,$(SKEW_OUT)/tridymite_pcc.log,status)

# The whole domain timed flat, lanes by their netlist and parasitics, as a
# check of the trace's sum of the two levels
skew-flat:
	@$(skew_inputs)
	@mkdir -p $(SKEW_OUT)
	@echo "flat clock skew of tridymite_pcc in $(SKEW_FLOW), log $(SKEW_OUT)/flat.log"
	@export SKEW_FLOW=$(SKEW_FLOW) FLOW_CORNER=$(SKEW_CORNER); \
	status=0; $(call layout_run,scripts/clock_skew_flat.tcl,$(SKEW_OUT)/flat.log) || status=$$?; \
	sed -n '/^clk_dsp sinks at/,/^PASS /p' $(SKEW_OUT)/flat.log | grep -v '^PASS '; \
	$(call checks_verdict,clock_skew_flat,$(SKEW_OUT)/flat.log,status)

# Estimate of the change for the next layout: the lane's SRAM clock pins
# behind one buffer, the top's SRAM clock diodes beside their pins, and both
skew-estimate: skew
	@mkdir -p $(SKEW_OUT)/estimate
	@echo "lane with scripts/skew_estimate_lane.tcl, log $(SKEW_OUT)/estimate/pcc_lane.log"
	@$(call skew_trace,pcc_lane,$(SKEW_OUT)/estimate/pcc_lane.txt,$(SKEW_OUT)/estimate/pcc_lane.log,scripts/skew_estimate_lane.tcl,); \
	sed -n '/^SRAM clock pins/,/^PASS /p' $(SKEW_OUT)/estimate/pcc_lane.log | grep -v '^PASS '; \
	$(call checks_verdict,clock_skew,$(SKEW_OUT)/estimate/pcc_lane.log,status)
	@for change in top lane both; do \
	  case $$change in \
	    top) edit=scripts/skew_estimate_top.tcl; lane=$(SKEW_OUT)/pcc_lane.txt; label="the top's change";; \
	    lane) edit=; lane=$(SKEW_OUT)/estimate/pcc_lane.txt; label="the lane's change";; \
	    both) edit=scripts/skew_estimate_top.tcl; lane=$(SKEW_OUT)/estimate/pcc_lane.txt; label="both changes";; \
	  esac; \
	  log=$(SKEW_OUT)/estimate/tridymite_pcc_$$change.log; \
	  echo "top with $$label, log $$log"; \
	  $(call skew_trace,tridymite_pcc,$(SKEW_OUT)/estimate/tridymite_pcc_$$change.txt,$$log,$$edit,$$lane); \
	  sed -n '/^SRAM clock pins/,/^$$/p; /^shared by both/p; /^clk_dsp insertion/p' $$log; \
	  $(call checks_verdict,clock_skew,$$log,status); \
	done

# The trace must fail on a lane table without its latest sink and on a
# lane whose clock reaches no sink
check-skew-cases: skew
	@mkdir -p $(SKEW_OUT)/cases
	@echo "top trace with tests/cases/skew_lane_table_cut.txt, log $(SKEW_OUT)/cases/lane_table_cut.log"
	@$(call skew_trace,tridymite_pcc,$(SKEW_OUT)/cases/tridymite_pcc.txt,$(SKEW_OUT)/cases/lane_table_cut.log,,tests/cases/skew_lane_table_cut.txt); \
	grep -E '^FAIL clock_skew' $(SKEW_OUT)/cases/lane_table_cut.log || true; \
	if [ $$status -eq 0 ]; then echo "FAIL check_skew_cases the trace took a lane table without its latest sink"; exit 1; fi; \
	grep -qE "^FAIL clock_skew the lane's trace .* has no latest sink" $(SKEW_OUT)/cases/lane_table_cut.log \
	  || { echo "FAIL check_skew_cases the trace failed for another reason"; exit 1; }
	@echo "lane trace with tests/cases/skew_clock_cut_lane.tcl, log $(SKEW_OUT)/cases/clock_cut_lane.log"
	@$(call skew_trace,pcc_lane,$(SKEW_OUT)/cases/pcc_lane.txt,$(SKEW_OUT)/cases/clock_cut_lane.log,tests/cases/skew_clock_cut_lane.tcl,); \
	grep -E '^FAIL clock_skew' $(SKEW_OUT)/cases/clock_cut_lane.log || true; \
	if [ $$status -eq 0 ]; then echo "FAIL check_skew_cases the trace passed a lane whose clock reaches no sink"; exit 1; fi; \
	grep -qE '^FAIL clock_skew clk_lane reaches no flop or SRAM clock pin' $(SKEW_OUT)/cases/clock_cut_lane.log \
	  || { echo "FAIL check_skew_cases the trace failed for another reason"; exit 1; }
	@echo "PASS check_skew_cases the trace failed on both bad inputs"

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(SKEW_GOALS)),)
.DEFAULT_GOAL :=
endif
