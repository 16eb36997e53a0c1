# Parasitics and timing views against sign-off

VIEWS_CHECKS := $(CHECKS)/views
VIEWS_GRADE := $(CHECKS_GRADE)/views
VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift

# A view's slack at a top port or a lane pin may differ from flat timing by
# this much
VIEWS_TOLERANCE_PS := 5

# Points that one functional view cannot hold, each with its flat figure
# printed. The lane's constraints bound rst_lane_n by set_max_delay with no
# hold check, so its view has no removal arc at that pin. In shift, test_mode
# routes both resets around the lane's synchronizers to every register,
# which the functional view leaves out; the lane's own shift sign-off times
# those paths against the lane's shift budgets. The view of both modes holds
# them, and make check-mode-views leaves nothing of shift out.
VIEWS_EXCLUDE_func := min:u_lane*/rst_lane_n
VIEWS_EXCLUDE_shift := min:u_lane*/rst_lane_n max:u_lane*/rst_lane_n max:rst_dsp_n

.PHONY: check-parasitics check-parasitics-case check-views check-views-case

# Parasitics of each level and corner equal to sign-off's, but for the date:
# flow file, sign-off file, report
define same_parasitics
  { test -s $(1) && test -s $(2); } || { echo "FAIL parasitics $(1) or $(2) is missing or empty"; exit 1; }; \
  if diff -q <(grep -v '^\*DATE ' $(1)) <(grep -v '^\*DATE ' $(2)) > /dev/null; then \
    echo "PASS parasitics $(1) equals $(2)" | tee -a $(3); \
  else \
    echo "FAIL parasitics $(1) differs from $(2)" | tee -a $(3); exit 1; \
  fi
endef

check-parasitics:
	@mkdir -p $(VIEWS_CHECKS) && rm -f $(VIEWS_CHECKS)/parasitics.txt
	@for corner in slow typ fast; do \
	  signoff_lane=$$(ls $(CHECKS_ROUTED_pcc_lane)/parasitics/$${corner}_*.spef 2>/dev/null | head -1); \
	  signoff_top=$$(ls $(CHECKS_ROUTED_tridymite_pcc)/parasitics/$${corner}_*.spef 2>/dev/null | head -1); \
	  $(call same_parasitics,$(LANE)/parasitics/pcc_lane_$$corner.spef,$$signoff_lane,$(VIEWS_CHECKS)/parasitics.txt); \
	  $(call same_parasitics,$(TOP)/parasitics/tridymite_pcc_$$corner.spef,$$signoff_top,$(VIEWS_CHECKS)/parasitics.txt); \
	done

# The comparison must fail on one coupling capacitance of the lane changed
check-parasitics-case:
	@mkdir -p $(VIEWS_CHECKS)/cases
	@signoff_lane=$$(ls $(CHECKS_ROUTED_pcc_lane)/parasitics/slow_*.spef | head -1); \
	  awk '!done && /^\*CAP/ { cap = 1 } cap && !done && $$1 == 1 { $$NF = $$NF * 2; done = 1 } { print }' \
	    $(LANE)/parasitics/pcc_lane_slow.spef > $(VIEWS_CHECKS)/cases/pcc_lane_slow.spef; \
	  if ( $(call same_parasitics,$(VIEWS_CHECKS)/cases/pcc_lane_slow.spef,$$signoff_lane,/dev/null) ); then \
	    echo "FAIL check_parasitics_case the comparison passed a changed capacitance"; exit 1; \
	  fi
	@echo "PASS check_parasitics_case the comparison failed a changed capacitance"

# One session a kind, mode and corner at the grade of the checks: the top
# over the lanes' view, which writes its constraints with the port budgets
# resolved, then flat over the routed lanes with those constraints. Output
# folder, lane view pattern (CORNER stands for the corner), modes, corners.
define view_timing
	@mkdir -p $(1)
	@failed=0; \
	for mode in $(3); do \
	  for corner in $(4); do \
	    export PCC_GRADE=$(CHECK_GRADE) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_RESOLVED_SDC=$(1)/$${mode}_$$corner.sdc \
	      CHECK_TOP_NETLIST=$(CHECKS_ROUTED_tridymite_pcc)/layout/final.v \
	      CHECK_TOP_SPEF="$(CHECKS_ROUTED_tridymite_pcc)/parasitics/$${corner}_*.spef" \
	      CHECK_LANE_NETLIST=$(CHECKS_ROUTED_pcc_lane)/layout/final.v \
	      CHECK_LANE_SPEF="$(CHECKS_ROUTED_pcc_lane)/parasitics/$${corner}_*.spef" \
	      CHECK_LANE_VIEW=$(subst CORNER,$$corner,$(2)) CHECK_LANE_LEF=$(VIEWS_LANE_LEF); \
	    for kind in view flat; do \
	      if [ $$kind = view ]; then sdc=constraints/tridymite_pcc_$$mode.sdc; else sdc=$$CHECK_RESOLVED_SDC; fi; \
	      log=$(1)/$${kind}_$${mode}_$$corner.log; \
	      echo "$$kind timing, $$mode mode, $$corner corner, $(CHECK_GRADE) grade, log $$log"; \
	      status=0; CHECK_KIND=$$kind CHECK_SDC=$$sdc CHECK_OUT=$(1)/$${kind}_$${mode}_$$corner.tsv \
	        timeout $(CHECKS_TIMEOUT) bash -c '$(call layout_run,scripts/view_timing.tcl,'$$log')' || status=$$?; \
	      verdict=$$(grep -E "^(PASS|FAIL) view_timing_$${kind}_$${mode}_$$corner( |\$$)" $$log | tail -1 || true); \
	      echo "$${verdict:-FAIL view_timing_$${kind}_$${mode}_$$corner no verdict (exit $$status)}"; \
	      if [ $$status -ne 0 ] || [ "$${verdict%% *}" != PASS ]; then failed=$$((failed + 1)); fi; \
	    done; \
	    case $$mode in func) exclude="$(VIEWS_EXCLUDE_func)";; shift) exclude="$(VIEWS_EXCLUDE_shift)";; *) exclude="";; esac; \
	    set -f; arguments=""; for point in $$exclude; do arguments="$$arguments --exclude $$point"; done; \
	    status=0; python3 scripts/view_agreement.py --name view_agreement_$${mode}_$$corner \
	      --view $(1)/view_$${mode}_$$corner.tsv --flat $(1)/flat_$${mode}_$$corner.tsv \
	      --tolerance-ps $(VIEWS_TOLERANCE_PS) $$arguments > $(1)/agreement_$${mode}_$$corner.txt 2>&1 || status=$$?; \
	    set +f; \
	    grep -v '^EXCLUDED' $(1)/agreement_$${mode}_$$corner.txt; \
	    verdict=$$(grep -E '^(PASS|FAIL) ' $(1)/agreement_$${mode}_$$corner.txt | tail -1 || true); \
	    if [ $$status -ne 0 ] || [ "$${verdict%% *}" != PASS ]; then failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL view_agreement at the $(CHECK_GRADE) grade, $$failed sessions or comparisons failed"; exit 1; fi; \
	echo "PASS view_agreement at the $(CHECK_GRADE) grade, every mode and corner within $(VIEWS_TOLERANCE_PS) ps"
endef

# The lanes' views that the top was built and signed off against
VIEWS_OUT ?= $(VIEWS_GRADE)
VIEWS_LANE ?= $(LANE)/abstract/pcc_lane_CORNER.lib
VIEWS_LANE_LEF ?= $(LANE)/abstract/pcc_lane.lef
.PHONY: view-timing
check-views: view-timing
view-timing:
	$(call view_timing,$(VIEWS_OUT),$(VIEWS_LANE),$(VIEWS_MODES),$(VIEWS_CORNERS))

# The comparison must fail on the slow view given as the fast one
check-views-case:
	@if $(MAKE) --no-print-directory view-timing CHECK_GRADE=$(CHECK_GRADE) VIEWS_OUT=$(VIEWS_GRADE)/cases \
	  VIEWS_LANE=$(LANE)/abstract/pcc_lane_slow.lib VIEWS_MODES=func VIEWS_CORNERS=fast; then \
	  echo "FAIL check_views_case the comparison passed the slow view at the fast corner"; exit 1; \
	fi
	@grep -q '^FAIL view_agreement_func_fast .*differ by more than' $(VIEWS_GRADE)/cases/agreement_func_fast.txt \
	  || { echo "FAIL check_views_case the comparison failed the slow view for another reason"; exit 1; }
	@echo "PASS check_views_case the comparison failed the slow view at the fast corner at the $(CHECK_GRADE) grade"

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),check-parasitics check-parasitics-case check-views check-views-case view-timing),)
.DEFAULT_GOAL :=
endif
