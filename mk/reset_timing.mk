# Recovery and removal by reset pin class, flat across the hierarchy

RESET_TIMING := $(CHECKS)/reset_timing
RESET_TIMING_CORNERS := slow fast
RESET_TIMING_GRADES := base fast
RESET_TIMING_GOALS := reset-timing reset-timing-case

.PHONY: $(RESET_TIMING_GOALS)
$(RESET_TIMING_GOALS): THREADS := $(CHECKS_THREADS)

# One session a mode, corner and grade on sign-off's routed netlists and
# parasitics: output folder, mode, grade (shift runs once, at the layout
# grade, because its constraints do not read it), extra constraint files
define reset_session
  echo "reset timing, $(2) mode, $$corner corner, $(3) grade, log $(1)/$(2)_$${corner}_$(3).log"; \
  export PCC_GRADE=$(if $(filter any,$(3)),$(LAYOUT_GRADE),$(3)) CHECK_GRADE_LABEL=$(3) CHECK_MODE=$(2) \
    CHECK_CORNER=$$corner CHECK_SDC="constraints/tridymite_pcc_$(2).sdc $(4)" \
    CHECK_LANE_NETLIST=$(CHECKS_ROUTED_pcc_lane)/layout/final.v CHECK_TOP_NETLIST=$(CHECKS_ROUTED_tridymite_pcc)/layout/final.v \
    CHECK_LANE_SPEF="$(CHECKS_ROUTED_pcc_lane)/parasitics/$${corner}*.spef" \
    CHECK_TOP_SPEF="$(CHECKS_ROUTED_tridymite_pcc)/parasitics/$${corner}*.spef" \
    CHECK_OUT=$(1)/$(2)_$${corner}_$(3).tsv CHECK_LOG=$(1)/$(2)_$${corner}_$(3).log; \
  rm -f $$CHECK_OUT; status=0; \
  timeout $(CHECKS_TIMEOUT) bash -c '$(call layout_run,scripts/reset_timing.tcl,$$CHECK_LOG)' || status=$$?; \
  grep -E '^  fault:' $(1)/$(2)_$${corner}_$(3).log | head -20 || true; \
  verdict=$$(grep -E "^(PASS|FAIL) reset_timing_$(2)_$${corner}_$(3)( |\$$)" $(1)/$(2)_$${corner}_$(3).log | tail -1 || true); \
  echo "$${verdict:-FAIL reset_timing_$(2)_$${corner}_$(3) no verdict (exit $$status)}"; \
  if [ $$status -ne 0 ] || [ "$${verdict%% *}" != PASS ]; then failed=$$((failed + 1)); fi
endef

# Every session, then the table of them all: output folder, extra
# constraint files of the shift sessions
define reset_timing
	@mkdir -p $(1)
	@started=$$(date +%s); failed=0; \
	for corner in $(RESET_TIMING_CORNERS); do \
	  for grade in $(RESET_TIMING_GRADES); do \
	    $(call reset_session,$(1),func,$$grade,); \
	  done; \
	  $(call reset_session,$(1),shift,any,$(2)); \
	done; \
	echo "$$failed sessions failed in $$(( $$(date +%s) - started )) s"; \
	tclsh scripts/reset_timing_table.tcl $(1)/table.txt \
	  $(foreach corner,$(RESET_TIMING_CORNERS),$(foreach grade,$(RESET_TIMING_GRADES),$(1)/func_$(corner)_$(grade).tsv) \
	    $(1)/shift_$(corner)_any.tsv) || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]
endef

reset-timing:
	$(call reset_timing,$(RESET_TIMING),)

# Sessions of a whole run, for the excerpt
RESET_TIMING_SESSIONS = $(foreach corner,$(RESET_TIMING_CORNERS),$(foreach grade,$(RESET_TIMING_GRADES),\
  $(RESET_TIMING)/func_$(corner)_$(grade).tsv) $(RESET_TIMING)/shift_$(corner)_any.tsv)

# The goal must fail when the tester releases rst_ref_n late in shift and
# when presetn loses its checks
RESET_TIMING_CASE := $(RESET_TIMING)/cases

reset-timing-case:
	@mkdir -p $(RESET_TIMING_CASE)
	@echo "reset timing with tests/cases/reset_timing_shift_faults.sdc, log $(RESET_TIMING_CASE).log"
	@if $(MAKE) --no-print-directory reset-timing-case-run > $(RESET_TIMING_CASE).log 2>&1; then \
	  echo "FAIL reset_timing_case the goal passed the late release and the cut presetn"; exit 1; \
	fi
	@grep -E '^(  fault:|FAIL )' $(RESET_TIMING_CASE).log | head -8
	@grep -Eq '^  fault: rst_ref_n bypass, lane 0: recovery slack -[0-9.]+ ns' $(RESET_TIMING_CASE)/shift_slow_any.log \
	  || { echo "FAIL reset_timing_case no negative recovery at the lanes' rst_ref_n"; exit 1; }
	@grep -Eq '^  fault: presetn bypass, top: [0-9]+ of [0-9]+ pins without a recovery check' $(RESET_TIMING_CASE)/shift_slow_any.log \
	  || { echo "FAIL reset_timing_case no class without its checks"; exit 1; }
	@grep -Eq '^FAIL reset_timing_table ' $(RESET_TIMING_CASE).log \
	  || { echo "FAIL reset_timing_case the table passed"; exit 1; }
	@echo "PASS reset_timing_case the goal failed the late rst_ref_n release and the cut presetn checks"

.PHONY: reset-timing-case-run
reset-timing-case-run: THREADS := $(CHECKS_THREADS)
reset-timing-case-run: RESET_TIMING_CORNERS := slow
reset-timing-case-run: RESET_TIMING_GRADES := fast
reset-timing-case-run:
	$(call reset_timing,$(RESET_TIMING_CASE),tests/cases/reset_timing_shift_faults.sdc)

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(RESET_TIMING_GOALS) reset-timing-case-run),)
.DEFAULT_GOAL :=
endif
