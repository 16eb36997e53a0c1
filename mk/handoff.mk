# Hand-off views of both levels

# The views are written from the routed levels as make flow left them. Those
# files are named here by their full path, which no rule of the flow matches,
# so that the hand-off never starts a layout step. A missing or stale level
# stops it instead.
HANDOFF := $(patsubst $(PRODUCT_BUILD)/flow%,$(PRODUCT_BUILD)/handoff%,$(FLOW))
HANDOFF_LANE := $(HANDOFF)/pcc_lane
HANDOFF_TOP := $(HANDOFF)/$(notdir $(TOP))
ROUTED_LANE := $(CURDIR)/$(LANE)
ROUTED_TOP := $(CURDIR)/$(TOP)
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LANE_SPEFS := $(addprefix $(CURDIR)/,$(LANE_SPEFS))
HANDOFF_TOP_SPEFS := $(addprefix $(CURDIR)/,$(TOP_SPEFS))

# Bounds, in ns, on how far a timing view may differ from its routed level:
# optimistic by a rounding step at most, pessimistic by at most the largest
# difference that the views' output tables were seen to carry, with margin
HANDOFF_OPTIMISM := 0.001
HANDOFF_PESSIMISM := 0.015

.PHONY: handoff handoff-pcc_lane handoff-tridymite_pcc check-handoff-cases check-handoff-grade

# File names of a level's views: folder, level
handoff_files = $(1)/$(2).odb $(1)/$(2).gds $(1)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib) \
  $(1)/$(2).v $(1)/$(2)_power.v $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(2)_$(mode).sdc) $(1)/compare.passed

HANDOFF_LANE_FILES := $(call handoff_files,$(HANDOFF_LANE),pcc_lane)
HANDOFF_TOP_FILES := $(call handoff_files,$(HANDOFF_TOP),tridymite_pcc)
HANDOFF_LANE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/pcc_lane_$(corner).lib)

# The flow first, which redoes only the stages whose inputs changed
handoff:
	$(MAKE) lane top
	$(MAKE) handoff-pcc_lane handoff-tridymite_pcc
handoff-pcc_lane: $(HANDOFF_LANE_FILES)
handoff-tridymite_pcc: $(HANDOFF_TOP_FILES)

# Every session of the hand-off runs on its own thread count. Private keeps it
# from the prerequisites.
$(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES) check-handoff-cases check-handoff-grade: private THREADS := $(HANDOFF_THREADS)

# Settings of a session: level, routed folder, hand-off folder
handoff_session = export FLOW_LEVEL=$(1) FLOW_DIR=$(2) FLOW_HANDOFF=$(3) FLOW_LANE_VIEWS=$(HANDOFF_LANE) \
  FLOW_THREADS=$(HANDOFF_THREADS)

# Stop when a file is older than one that make flow builds it from: file, sources
handoff_fresh = for source in $(2); do \
  [ $(1) -nt $$source ] || { echo "$(1) is older than $$source, run make flow first"; exit 1; }; \
done

# Copy a routed file, which must not be empty: source, target
handoff_copy = mkdir -p $(dir $(2)); \
  test -s $(1) || { echo "$(1) is missing or empty"; exit 1; }; \
  cp $(1) $(2); echo "copied $(1) to $(2)"

# Routed databases and GDS -------------------------------------------------------

$(HANDOFF_LANE)/pcc_lane.odb: $(ROUTED_LANE)/6_final.odb
	@$(call handoff_copy,$<,$@)

$(HANDOFF_LANE)/pcc_lane.gds: $(ROUTED_LANE)/6_final.gds $(ROUTED_LANE)/6_final.def
	@$(call handoff_fresh,$<,$(word 2,$^))
	@$(call handoff_copy,$<,$@)

# A top whose inputs were taken before the lanes' views last changed was not
# built against them. The stamps change only with their inputs' content.
HANDOFF_TOP_STAMP ?= $(ROUTED_TOP)/2_floorplan.inputs
$(HANDOFF_TOP)/tridymite_pcc.odb: $(ROUTED_TOP)/6_final.odb
	@$(call handoff_fresh,$(HANDOFF_TOP_STAMP),$(ROUTED_LANE)/views.inputs)
	@$(call handoff_copy,$<,$@)

# The top's GDS holds the lanes' own
$(HANDOFF_TOP)/tridymite_pcc.gds: $(ROUTED_TOP)/6_final.gds $(ROUTED_TOP)/6_final.def $(ROUTED_LANE)/6_final.gds
	@$(call handoff_fresh,$<,$(wordlist 2,3,$^))
	@$(call handoff_copy,$<,$@)

# Abstracts and timing views -------------------------------------------------------

# The lane's are those that the top was built against, one corner a session
$(HANDOFF_LANE)/pcc_lane.lef $(HANDOFF_LANE_LIBS) &: $(ROUTED_LANE)/6_final.odb $(addprefix $(CURDIR)/,$(LANE_VIEWS))
	@for view in $(LANE_VIEWS); do \
	  name=$$(basename $$view); \
	  $(call handoff_fresh,$(CURDIR)/$$view,$(ROUTED_LANE)/views.inputs); \
	  $(call handoff_copy,$$view,$(HANDOFF_LANE)/$$name); \
	done

# The top's are written the same way, with the lanes' views of the same corner
$(HANDOFF_TOP)/tridymite_pcc.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/tridymite_pcc_$(corner).lib) &: \
  $(ROUTED_TOP)/6_final.odb $(HANDOFF_TOP_SPEFS) $(HANDOFF_LANE_LIBS) flow/handoff_views.tcl flow/lib.tcl \
  constraints/tridymite_pcc_func.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "views of tridymite_pcc at the $$corner corner"; \
	  $(call handoff_session,tridymite_pcc,$(TOP),$(HANDOFF_TOP)) FLOW_CORNER=$$corner; \
	  $(call layout_checked,flow/handoff_views.tcl,$(HANDOFF_TOP)/logs/views_$$corner.log); \
	  grep '^wrote' $(HANDOFF_TOP)/logs/views_$$corner.log; \
	done

# Netlists and parasitics ------------------------------------------------------

# Parasitics of each corner, as sign-off extracts them
$(HANDOFF_LANE)/pcc_lane_%.spef: $(ROUTED_LANE)/parasitics/pcc_lane_%.spef
	@$(call handoff_fresh,$<,$(ROUTED_LANE)/parasitics.inputs)
	@$(call handoff_copy,$<,$@)

$(HANDOFF_TOP)/tridymite_pcc_%.spef: $(ROUTED_TOP)/parasitics/tridymite_pcc_%.spef
	@$(call handoff_fresh,$<,$(ROUTED_TOP)/parasitics.inputs)
	@$(call handoff_copy,$<,$@)

$(HANDOFF_LANE)/pcc_lane.v $(HANDOFF_LANE)/pcc_lane_power.v &: \
  $(ROUTED_LANE)/6_final.odb flow/handoff_netlist.tcl flow/lib.tcl
	@echo "netlists of pcc_lane"
	@$(call handoff_session,pcc_lane,$(LANE),$(HANDOFF_LANE)); \
	  $(call layout_checked,flow/handoff_netlist.tcl,$(HANDOFF_LANE)/logs/netlist.log)
	@grep '^wrote' $(HANDOFF_LANE)/logs/netlist.log

$(HANDOFF_TOP)/tridymite_pcc.v $(HANDOFF_TOP)/tridymite_pcc_power.v &: \
  $(ROUTED_TOP)/6_final.odb flow/handoff_netlist.tcl flow/lib.tcl
	@echo "netlists of tridymite_pcc"
	@$(call handoff_session,tridymite_pcc,$(TOP),$(HANDOFF_TOP)); \
	  $(call layout_checked,flow/handoff_netlist.tcl,$(HANDOFF_TOP)/logs/netlist.log)
	@grep '^wrote' $(HANDOFF_TOP)/logs/netlist.log

# Constraints by mode ------------------------------------------------------------

# Written from the mode's constraints on the routed level, then read back in a
# session of their own: level, routed folder, hand-off folder, mode
define handoff_sdc
	@echo "$(4) constraints of $(1)"
	@for phase in write check; do \
	  $(call handoff_session,$(1),$(2),$(3)) FLOW_MODE=$(4) FLOW_PHASE=$$phase; \
	  $(call layout_checked,flow/handoff_sdc.tcl,$(3)/logs/sdc_$(4)_$$phase.log); \
	  tail -1 $(3)/logs/sdc_$(4)_$$phase.log; \
	done
endef

$(HANDOFF_LANE)/pcc_lane_%.sdc: $(ROUTED_LANE)/6_final.odb $(HANDOFF_LANE_SPEFS) constraints/pcc_lane_%.sdc \
  flow/handoff_sdc.tcl flow/lib.tcl
	$(call handoff_sdc,pcc_lane,$(LANE),$(HANDOFF_LANE),$*)

$(HANDOFF_TOP)/tridymite_pcc_%.sdc: $(ROUTED_TOP)/6_final.odb $(HANDOFF_TOP_SPEFS) constraints/tridymite_pcc_%.sdc \
  $(HANDOFF_LANE_LIBS) \
  flow/handoff_sdc.tcl flow/lib.tcl
	$(call handoff_sdc,tridymite_pcc,$(TOP),$(HANDOFF_TOP),$*)

# Views against the routed levels ----------------------------------------------

# One session a corner, which also compares the abstract at the slow corner:
# level, routed folder, hand-off folder, log folder, corners
handoff_compare = failed=0; \
  for corner in $(5); do \
    echo "$(3) against the routed $(1) at the $$corner corner, log $(4)/compare_$$corner.log"; \
    $(call handoff_session,$(1),$(2),$(3)) FLOW_CORNER=$$corner \
      FLOW_OPTIMISM=$(HANDOFF_OPTIMISM) FLOW_PESSIMISM=$(HANDOFF_PESSIMISM); \
    status=0; $(call layout_run,flow/handoff_compare.tcl,$(4)/compare_$$corner.log) || status=$$?; \
    { grep '^MISMATCH' $(4)/compare_$$corner.log || true; } | head -20; \
    grep -E '^(pins:|obstruction layers:|signal pins|compared|.*: view pessimistic)' $(4)/compare_$$corner.log || true; \
    verdict=$$(grep -E '^(PASS|FAIL) ' $(4)/compare_$$corner.log | tail -1 || true); \
    echo "$${verdict:-FAIL handoff_compare_$(1)_$$corner no verdict (exit $$status)}"; \
    if [ $$status -ne 0 ] || [ "$${verdict%% *}" != PASS ]; then failed=$$((failed + 1)); fi; \
  done; \
  [ $$failed -eq 0 ]

$(HANDOFF_LANE)/compare.passed: $(ROUTED_LANE)/6_final.odb $(HANDOFF_LANE_SPEFS) $(HANDOFF_LANE)/pcc_lane.lef \
  $(HANDOFF_LANE_LIBS) \
  flow/handoff_compare.tcl flow/lib.tcl constraints/pcc_lane_func.sdc
	@$(call handoff_compare,pcc_lane,$(LANE),$(HANDOFF_LANE),$(HANDOFF_LANE)/logs,$(HANDOFF_CORNERS))
	@touch $@

$(HANDOFF_TOP)/compare.passed: $(ROUTED_TOP)/6_final.odb $(HANDOFF_TOP_SPEFS) $(HANDOFF_TOP)/tridymite_pcc.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/tridymite_pcc_$(corner).lib) $(HANDOFF_LANE_LIBS) \
  flow/handoff_compare.tcl flow/lib.tcl constraints/tridymite_pcc_func.sdc
	@$(call handoff_compare,tridymite_pcc,$(TOP),$(HANDOFF_TOP),$(HANDOFF_TOP)/logs,$(HANDOFF_CORNERS))
	@touch $@

# The views are written once, at the layout grade, and must hold at the
# other grade too. This compares them with the routed levels at the grade of
# the checks, with logs in the checks' folder of that grade.
HANDOFF_GRADE := $(CHECKS_GRADE)/handoff

check-handoff-grade: $(filter-out %/compare.passed,$(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES))
	@export PCC_GRADE=$(CHECK_GRADE); failed=0; \
	( $(call handoff_compare,pcc_lane,$(LANE),$(HANDOFF_LANE),$(HANDOFF_GRADE)/pcc_lane,$(HANDOFF_CORNERS)) ) || failed=1; \
	( $(call handoff_compare,tridymite_pcc,$(TOP),$(HANDOFF_TOP),$(HANDOFF_GRADE)/tridymite_pcc,$(HANDOFF_CORNERS)) ) \
	  || failed=1; \
	if [ $$failed -ne 0 ]; then echo "FAIL check_handoff_grade the views differ from the routed levels at the $(CHECK_GRADE) grade"; exit 1; fi; \
	echo "PASS check_handoff_grade the views agree with the routed levels at the $(CHECK_GRADE) grade"

# The comparison must fail on the top's abstract with lane0_in_valid moved to
# the east edge, and on the slow timing view given as the fast one
HANDOFF_CASES := $(HANDOFF)/cases

check-handoff-cases: $(HANDOFF_TOP_FILES)
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/pin_side $(HANDOFF_CASES)/corner
	@cp $(HANDOFF_TOP)/tridymite_pcc_*.lib $(HANDOFF_CASES)/pin_side/
	@tclsh tests/cases/handoff_pin_side.tcl $(HANDOFF_TOP)/tridymite_pcc.lef lane0_in_valid \
	  $(HANDOFF_CASES)/pin_side/tridymite_pcc.lef
	@if ( $(call handoff_compare,tridymite_pcc,$(TOP),$(HANDOFF_CASES)/pin_side,$(HANDOFF_CASES)/pin_side,slow) ); then \
	  echo "FAIL check_handoff_cases the comparison passed an abstract with a pin on the wrong side"; exit 1; \
	fi
	@grep -q '^MISMATCH pin lane0_in_valid: on the east side in the view, the west side routed' \
	  $(HANDOFF_CASES)/pin_side/compare_slow.log \
	  || { echo "FAIL check_handoff_cases the comparison failed the moved pin for another reason"; exit 1; }
	@cp $(HANDOFF_TOP)/tridymite_pcc.lef $(HANDOFF_TOP)/tridymite_pcc_typ.lib $(HANDOFF_CASES)/corner/
	@cp $(HANDOFF_TOP)/tridymite_pcc_slow.lib $(HANDOFF_CASES)/corner/tridymite_pcc_fast.lib
	@if ( $(call handoff_compare,tridymite_pcc,$(TOP),$(HANDOFF_CASES)/corner,$(HANDOFF_CASES)/corner,fast) ); then \
	  echo "FAIL check_handoff_cases the comparison passed the slow view at the fast corner"; exit 1; \
	fi
	@grep -q '^MISMATCH port .* rising_edge from clk_dsp, view' $(HANDOFF_CASES)/corner/compare_fast.log \
	  || { echo "FAIL check_handoff_cases the comparison failed the slow view for another reason"; exit 1; }
	@echo "PASS check_handoff_cases the comparison failed the moved pin and the slow view at the fast corner"

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),handoff handoff-pcc_lane handoff-tridymite_pcc check-handoff-cases check-handoff-grade),)
.DEFAULT_GOAL :=
endif

# The long-window derivative's hand-off views, in build/long/handoff
.PHONY: handoff-long
handoff-long:
	@$(MAKE) --no-print-directory PRODUCT=long handoff
