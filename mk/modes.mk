# Timing views of both modes

# Each level gets a view of each mode at each corner, one session each, and a
# view of both modes a corner that the top's sign-off reads. The top's layout
# reads the functional views in $(LANE)/abstract/, which stay as they are. The
# routed files are named by their full path, as the hand-off names them, so
# that these views never start a layout step.
MODE_CORNERS := slow typ fast
MODE_NAMES := func shift
MODE_THREADS ?= 3
LANE_MODES := $(LANE)/modes
LANE_MODE_VIEWS := $(foreach corner,$(MODE_CORNERS),$(LANE_MODES)/pcc_lane_$(corner).lib)
LANE_MODE_EACH := $(foreach mode,$(MODE_NAMES),$(foreach corner,$(MODE_CORNERS),$(LANE_MODES)/pcc_lane_$(mode)_$(corner).lib))

.PHONY: mode-views-pcc_lane
mode-views-pcc_lane: $(LANE_MODE_VIEWS)

# The flow's lane goal and the top's early sign-off, which reads them
lane: mode-views-pcc_lane
early-tridymite_pcc early-tridymite_pcc_fast: $(LANE_MODE_VIEWS)

$(LANE_MODE_EACH) $(LANE_MODE_VIEWS): private THREADS := $(MODE_THREADS)

# One session a mode and corner: level, routed folder, output folder, lane
# views or nothing
define mode_views
	@for mode in $(MODE_NAMES); do \
	  for corner in $(MODE_CORNERS); do \
	    echo "$$mode view of $(1) at the $$corner corner"; \
	    export FLOW_LEVEL=$(1) FLOW_DIR=$(2) FLOW_VIEW_DIR=$(3) FLOW_CORNER=$$corner FLOW_MODE=$$mode \
	      FLOW_THREADS=$(MODE_THREADS) $(if $(4),FLOW_LANE_VIEWS=$(4)); \
	    $(call layout_checked,flow/mode_view.tcl,$(3)/logs/$${mode}_$$corner.log); \
	    grep '^wrote' $(3)/logs/$${mode}_$$corner.log; \
	  done; \
	done
endef

# Join the two modes of each corner
define mode_unions
	@for corner in $(MODE_CORNERS); do \
	  tclsh flow/merge_mode_views.tcl $(1) $$corner $(2)/$(1)_func_$$corner.lib $(2)/$(1)_shift_$$corner.lib \
	    $(2)/$(1)_$$corner.lib > $(2)/logs/merge_$$corner.log 2>&1 || { cat $(2)/logs/merge_$$corner.log; exit 1; }; \
	  grep -E '^(clock pin .*minimum|PASS)' $(2)/logs/merge_$$corner.log; \
	done
endef

$(LANE_MODE_EACH) &: $(CURDIR)/$(LANE)/6_final.odb $(addprefix $(CURDIR)/,$(LANE_SPEFS)) flow/mode_view.tcl flow/lib.tcl \
  constraints/pcc_lane_func.sdc constraints/pcc_lane_shift.sdc
	$(call mode_views,pcc_lane,$(LANE),$(LANE_MODES),)

$(LANE_MODE_VIEWS) &: $(LANE_MODE_EACH) flow/merge_mode_views.tcl
	$(call mode_unions,pcc_lane,$(LANE_MODES))

# Hand-off ---------------------------------------------------------------------

# The lane's are copies, and the top's are written over them. Each view is
# compared with its routed level in every mode that it serves, the view of
# both modes in each of them.
HANDOFF_LANE_MODES := $(HANDOFF_LANE)/modes
HANDOFF_TOP_MODES := $(HANDOFF_TOP)/modes
HANDOFF_LANE_MODE_VIEWS := $(patsubst $(LANE_MODES)/%,$(HANDOFF_LANE_MODES)/%,$(LANE_MODE_VIEWS))
HANDOFF_LANE_MODE_EACH := $(patsubst $(LANE_MODES)/%,$(HANDOFF_LANE_MODES)/%,$(LANE_MODE_EACH))
HANDOFF_TOP_MODE_VIEWS := $(foreach corner,$(MODE_CORNERS),$(HANDOFF_TOP_MODES)/tridymite_pcc_$(corner).lib)
HANDOFF_TOP_MODE_EACH := $(foreach mode,$(MODE_NAMES),$(foreach corner,$(MODE_CORNERS),$(HANDOFF_TOP_MODES)/tridymite_pcc_$(mode)_$(corner).lib))

handoff-pcc_lane: $(HANDOFF_LANE_MODE_VIEWS) $(HANDOFF_LANE_MODE_EACH) $(HANDOFF_LANE_MODES)/compare.passed
handoff-tridymite_pcc: $(HANDOFF_TOP_MODE_VIEWS) $(HANDOFF_TOP_MODE_EACH) $(HANDOFF_TOP_MODES)/compare.passed

$(HANDOFF_TOP_MODE_EACH) $(HANDOFF_TOP_MODE_VIEWS) $(HANDOFF_LANE_MODES)/compare.passed $(HANDOFF_TOP_MODES)/compare.passed \
  check-mode-views check-mode-views-case: private THREADS := $(MODE_THREADS)

$(HANDOFF_LANE_MODES)/%.lib: $(CURDIR)/$(LANE_MODES)/%.lib
	@$(call handoff_fresh,$<,$(ROUTED_LANE)/6_final.odb $(HANDOFF_LANE_SPEFS))
	@$(call handoff_copy,$<,$@)

$(HANDOFF_TOP_MODE_EACH) &: $(ROUTED_TOP)/6_final.odb $(HANDOFF_TOP_SPEFS) $(HANDOFF_LANE_MODE_VIEWS) flow/mode_view.tcl \
  flow/lib.tcl constraints/tridymite_pcc_func.sdc constraints/tridymite_pcc_shift.sdc
	$(call mode_views,tridymite_pcc,$(TOP),$(HANDOFF_TOP_MODES),$(HANDOFF_LANE_MODES))

$(HANDOFF_TOP_MODE_VIEWS) &: $(HANDOFF_TOP_MODE_EACH) flow/merge_mode_views.tcl
	$(call mode_unions,tridymite_pcc,$(HANDOFF_TOP_MODES))

# Each view in each mode that it serves, one session a corner: level, routed
# folder, views folder, log folder, corners. The view of both modes is
# compared in both.
mode_compare = mkdir -p $(4); failed=0; \
  for view in both $(MODE_NAMES); do \
    for mode in $(MODE_NAMES); do \
      [ $$view = both ] || [ $$view = $$mode ] || continue; \
      for corner in $(5); do \
        if [ $$view = both ]; then liberty=$(3)/$(1)_$$corner.lib; else liberty=$(3)/$(1)_$${view}_$$corner.lib; fi; \
        log=$(4)/compare_$${view}_$${mode}_$$corner.log; \
        echo "$$liberty against the routed $(1) in $$mode mode at the $$corner corner, log $$log"; \
        $(call handoff_session,$(1),$(2),$(3)) FLOW_LANE_VIEWS=$(HANDOFF_LANE_MODES) FLOW_THREADS=$(MODE_THREADS) \
          FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_VIEW=$$liberty \
          FLOW_OPTIMISM=$(HANDOFF_OPTIMISM) FLOW_PESSIMISM=$(HANDOFF_PESSIMISM); \
        status=0; $(call layout_run,flow/handoff_compare.tcl,$$log) || status=$$?; \
        { grep '^MISMATCH' $$log || true; } | head -20; \
        grep -E '^(compared|arcs of the other|.*: view pessimistic)' $$log || true; \
        verdict=$$(grep -E '^(PASS|FAIL) ' $$log | tail -1 || true); \
        echo "$${verdict:-FAIL handoff_compare_$(1)_$${mode}_$$corner no verdict (exit $$status)}"; \
        if [ $$status -ne 0 ] || [ "$${verdict%% *}" != PASS ]; then failed=$$((failed + 1)); fi; \
      done; \
    done; \
  done; \
  [ $$failed -eq 0 ]

$(HANDOFF_LANE_MODES)/compare.passed: $(ROUTED_LANE)/6_final.odb $(HANDOFF_LANE_SPEFS) $(HANDOFF_LANE_MODE_VIEWS) \
  $(HANDOFF_LANE_MODE_EACH) flow/handoff_compare.tcl flow/lib.tcl constraints/pcc_lane_func.sdc constraints/pcc_lane_shift.sdc
	@$(call mode_compare,pcc_lane,$(LANE),$(HANDOFF_LANE_MODES),$(HANDOFF_LANE_MODES)/logs,$(MODE_CORNERS))
	@touch $@

$(HANDOFF_TOP_MODES)/compare.passed: $(ROUTED_TOP)/6_final.odb $(HANDOFF_TOP_SPEFS) $(HANDOFF_TOP_MODE_VIEWS) \
  $(HANDOFF_TOP_MODE_EACH) $(HANDOFF_LANE_MODE_VIEWS) flow/handoff_compare.tcl flow/lib.tcl \
  constraints/tridymite_pcc_func.sdc constraints/tridymite_pcc_shift.sdc
	@$(call mode_compare,tridymite_pcc,$(TOP),$(HANDOFF_TOP_MODES),$(HANDOFF_TOP_MODES)/logs,$(MODE_CORNERS))
	@touch $@

# The views are written at the layout grade and must hold at the other
# grade too, as check-handoff-grade holds the functional ones
.PHONY: check-handoff-mode-grade
check-handoff-grade: check-handoff-mode-grade
check-handoff-mode-grade: private THREADS := $(MODE_THREADS)
check-handoff-mode-grade: $(HANDOFF_LANE_MODE_VIEWS) $(HANDOFF_LANE_MODE_EACH) $(HANDOFF_TOP_MODE_VIEWS) $(HANDOFF_TOP_MODE_EACH)
	@export PCC_GRADE=$(CHECK_GRADE); failed=0; \
	( $(call mode_compare,pcc_lane,$(LANE),$(HANDOFF_LANE_MODES),$(HANDOFF_GRADE)/pcc_lane_modes,$(MODE_CORNERS)) ) || failed=1; \
	( $(call mode_compare,tridymite_pcc,$(TOP),$(HANDOFF_TOP_MODES),$(HANDOFF_GRADE)/tridymite_pcc_modes,$(MODE_CORNERS)) ) \
	  || failed=1; \
	if [ $$failed -ne 0 ]; then echo "FAIL check_handoff_mode_grade the views of each mode differ from the routed levels at the $(CHECK_GRADE) grade"; exit 1; fi; \
	echo "PASS check_handoff_mode_grade the views of each mode agree with the routed levels at the $(CHECK_GRADE) grade"

# The comparison must fail on the lane's view of both modes with the two
# modes' conditions swapped, which leaves shift without the removal arc at
# rst_lane_n
HANDOFF_MODE_CASE := $(HANDOFF_CASES)/modes

.PHONY: check-handoff-mode-case
check-handoff-mode-case: private THREADS := $(MODE_THREADS)
check-handoff-mode-case: $(HANDOFF_LANE_MODE_VIEWS)
	@rm -rf $(HANDOFF_MODE_CASE) && mkdir -p $(HANDOFF_MODE_CASE)
	@sed -e 's/when : "test_mode"/when : "swapped"/' -e 's/when : "!test_mode"/when : "test_mode"/' \
	  -e 's/when : "swapped"/when : "!test_mode"/' $(HANDOFF_LANE_MODES)/pcc_lane_slow.lib > $(HANDOFF_MODE_CASE)/pcc_lane_slow.lib
	@if ( $(call handoff_session,pcc_lane,$(LANE),$(HANDOFF_MODE_CASE)) FLOW_THREADS=$(MODE_THREADS) FLOW_CORNER=slow FLOW_MODE=shift \
	  FLOW_VIEW=$(HANDOFF_MODE_CASE)/pcc_lane_slow.lib FLOW_OPTIMISM=$(HANDOFF_OPTIMISM) FLOW_PESSIMISM=$(HANDOFF_PESSIMISM); \
	  $(call layout_run,flow/handoff_compare.tcl,$(HANDOFF_MODE_CASE)/compare_shift_slow.log) ); then \
	  echo "FAIL check_handoff_mode_case the comparison passed the view with its modes swapped"; exit 1; \
	fi
	@grep -E '^FAIL ' $(HANDOFF_MODE_CASE)/compare_shift_slow.log
	@grep -q '^MISMATCH port rst_lane_n: no hold_rising arc from clk_lane' $(HANDOFF_MODE_CASE)/compare_shift_slow.log \
	  || { echo "FAIL check_handoff_mode_case the comparison failed the swapped view for another reason"; exit 1; }
	@echo "PASS check_handoff_mode_case the comparison failed the view with its modes swapped"

# Views against flat timing ---------------------------------------------------------

# The lanes' view of both modes in the top, against flat timing in each
# mode, as make check-views holds the functional views. The removal at
# rst_lane_n stays out of functional mode, whose lane constraints cut it;
# shift leaves nothing out.
.PHONY: check-mode-views check-mode-views-case
check-mode-views: VIEWS_EXCLUDE_shift :=
check-mode-views: $(LANE_MODE_VIEWS)
	$(call view_timing,$(VIEWS_GRADE)/modes,$(LANE_MODES)/pcc_lane_CORNER.lib,$(VIEWS_MODES),$(VIEWS_CORNERS))

# The flat comparison must fail on the functional view given as the view of
# both modes in shift
check-mode-views-case:
	@mkdir -p $(VIEWS_GRADE)
	@echo "the functional view in shift against flat timing, log $(VIEWS_GRADE)/modes_case.log"
	@if $(MAKE) --no-print-directory view-timing CHECK_GRADE=$(CHECK_GRADE) VIEWS_OUT=$(VIEWS_GRADE)/modes_case \
	  VIEWS_LANE=$(LANE)/abstract/pcc_lane_CORNER.lib VIEWS_MODES=shift VIEWS_CORNERS=slow VIEWS_EXCLUDE_shift= \
	  > $(VIEWS_GRADE)/modes_case.log 2>&1; then \
	  echo "FAIL check_mode_views_case the comparison passed the functional view in shift"; exit 1; \
	fi
	@grep -E '^FAIL view_agreement_shift_slow' $(VIEWS_GRADE)/modes_case/agreement_shift_slow.txt
	@grep -q '^MISSING view lane_input u_lane0/rst_lane_n min' $(VIEWS_GRADE)/modes_case/agreement_shift_slow.txt \
	  && grep -q '^OUTSIDE lane_input u_lane0/rst_lane_n max' $(VIEWS_GRADE)/modes_case/agreement_shift_slow.txt \
	  || { echo "FAIL check_mode_views_case the comparison failed for another reason"; exit 1; }
	@echo "PASS check_mode_views_case the comparison failed the functional view in shift at the $(CHECK_GRADE) grade"

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),mode-views-pcc_lane check-handoff-mode-case check-handoff-mode-grade check-mode-views \
  check-mode-views-case),)
.DEFAULT_GOAL :=
endif
