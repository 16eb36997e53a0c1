# Project checks that sign-off does not make

CHECKS := $(PRODUCT_BUILD)/checks
CHECKS_THREADS := 3
CHECKS_TIMEOUT ?= 1800
CHECKS_LEVELS := pcc_lane tridymite_pcc

CHECKS_GOALS := checks check-cases checks-inputs \
  check-scan check-scan-pcc_lane check-scan-tridymite_pcc check-scan-case \
  check-resets check-resets-pcc_lane check-resets-tridymite_pcc check-resets-cases \
  check-xstate check-xstate-case check-lane-clock check-lane-clock-case check-gate-xstate check-gate-xstate-case \
  check-lockstep check-lockstep-case check-lockstep-sat-case lockstep-sources lockstep-reference \
  check-flat-timing check-flat-timing-case check-flat-timing-placed

.PHONY: $(CHECKS_GOALS)

# Speed grade of the checks that time or simulate the design. Their sessions
# read it as PCC_GRADE and their simulations run at its clk_dsp period. Give
# CHECK_GRADE=base on the command line, never PCC_GRADE, which the flow's
# stamps hold.
CHECK_GRADE ?= $(LAYOUT_GRADE)
CHECK_PERIOD_base := 8.6805
CHECK_PERIOD_fast := 7.7160
ifeq ($(CHECK_PERIOD_$(CHECK_GRADE)),)
$(error CHECK_GRADE is '$(CHECK_GRADE)', not base or fast)
endif
CHECK_PERIOD := $(CHECK_PERIOD_$(CHECK_GRADE))
CHECK_OTHER_PERIOD := $(CHECK_PERIOD_$(if $(filter base,$(CHECK_GRADE)),fast,base))
CHECKS_GRADE := $(CHECKS)/$(CHECK_GRADE)
# Runs of the grade, and of the other grade for the cases that must fail
CHECK_CASES = $(BENCH_CASES_$(CHECK_GRADE))
CHECK_OTHER_CASES = $(BENCH_CASES_$(if $(filter base,$(CHECK_GRADE)),fast,base))

# Every layout session and simulation of these checks runs on three threads
$(CHECKS_GOALS): THREADS := $(CHECKS_THREADS)
$(CHECKS_GOALS): SIM_THREADS := $(CHECKS_THREADS)

# The derivative has a lockstep comparison of its own, against release 1.6
CHECKS_LOCKSTEP_base := check-lockstep
checks: check-scan check-resets check-xstate check-lane-clock check-gate-xstate $(CHECKS_LOCKSTEP_$(PRODUCT)) check-floorplan-routed \
  check-crossings
check-cases: check-scan-case check-scan-spares-case check-floorplan-spares-cases check-constrained-case check-spares-case check-resets-cases check-xstate-case check-lane-clock-case check-gate-xstate-case check-lockstep-case check-lockstep-sat-case bench-all-case check-flat-timing-case check-handoff-cases \
  check-parasitics-case check-views-case broadcast-paths-case gate-slack-case grade-designs-cases check-crossings-case \
  reset-timing-case check-handoff-mode-case check-mode-views-case bench-cases bench-cases-1-7 bench-cases-1-8 check-review-cases

# The verdict of a layout session: its last PASS or FAIL line and its exit
# status. Arguments: check name, log, status variable.
checks_verdict = verdict=$$(grep -E "^(PASS|FAIL) $(1)( |\$$)" $(2) | tail -1 || true); \
  if [ $$$(3) -ne 0 ] || [ "$${verdict%% *}" != PASS ]; then \
    echo "$${verdict:-FAIL $(1) no verdict (exit $$$(3)), log $(2)}"; exit 1; \
  fi; \
  echo "$$verdict"

# Stitched netlists ---------------------------------------------------------

# The latest stage of each level that the flow has written, copied once a run
# so that a flow step in progress cannot change the inputs under a check
CHECKS_STAGES ?= 6_final 5_cts 4_place 3_place_global
CHECKS_DIR_pcc_lane := $(LANE)
CHECKS_DIR_tridymite_pcc := $(TOP)

checks-inputs:
	@mkdir -p $(CHECKS)/inputs
	@for level in $(CHECKS_LEVELS); do \
	  case $$level in pcc_lane) dir=$(CHECKS_DIR_pcc_lane);; *) dir=$(CHECKS_DIR_tridymite_pcc);; esac; \
	  netlist=""; \
	  for stage in $(CHECKS_STAGES); do \
	    if [ -f $$dir/$$stage.v ]; then netlist=$$dir/$$stage.v; break; fi; \
	  done; \
	  if [ -z "$$netlist" ] || [ ! -f $$dir/reports/scan_chains.txt ]; then \
	    echo "FAIL checks_inputs no stitched netlist or chain report of $$level in $$dir"; exit 1; \
	  fi; \
	  echo "taking $$netlist and $$dir/reports/scan_chains.txt"; \
	  cp $$netlist $(CHECKS)/inputs/$$level.v; \
	  cp $$dir/reports/scan_chains.txt $(CHECKS)/inputs/$${level}_scan_chains.txt; \
	  rm -f $(CHECKS)/inputs/$${level}_spares_used.tsv; \
	  if [ -f $$dir/reports/spares_used.tsv ]; then \
	    echo "taking $$dir/reports/spares_used.tsv"; cp $$dir/reports/spares_used.tsv $(CHECKS)/inputs/$${level}_spares_used.tsv; \
	  fi; \
	done

# Scan shift simulation -----------------------------------------------------

SCAN_NETLISTS_pcc_lane := $(CHECKS)/inputs/pcc_lane.v
SCAN_NETLISTS_tridymite_pcc := $(CHECKS)/inputs/pcc_lane.v $(CHECKS)/inputs/tridymite_pcc.v
SCAN_BENCH_pcc_lane := pcc_lane_scan_tb
SCAN_BENCH_tridymite_pcc := pcc_top_scan_tb
SCAN_CHAINS := $(CHECKS)/inputs/pcc_lane_scan_chains.txt $(CHECKS)/inputs/tridymite_pcc_scan_chains.txt
# The library, by which the verdict knows a free spare flop, and each level's
# map of the spares that an ECO used, where one was written
SCAN_SPARES = --liberty $(CELL_LIB_slow) \
  $$(test ! -f $(CHECKS)/inputs/pcc_lane_spares_used.tsv || echo --lane-map $(CHECKS)/inputs/pcc_lane_spares_used.tsv) \
  $$(test ! -f $(CHECKS)/inputs/tridymite_pcc_spares_used.tsv || echo --top-map $(CHECKS)/inputs/tridymite_pcc_spares_used.tsv)

# Flush 0011 through every chain of a level: file list, bench, log, netlists
define scan_shift
@mkdir -p $(dir $(3))
@{ echo -DFUNCTIONAL; $(BENCH_DEFINE_LINES) for file in $(BENCH_MODELS) $(4) tb/pcc_scan_driver.sv tb/$(2).sv; do echo $$file; done; } > $(1)
@echo "scan shift simulation of $(2), log $(3)"
@status=0; timeout $(CHECKS_TIMEOUT) $(call simulate_bench,$(1),$(2),,$(3)) || status=$$?; echo $$status > $(3).status
endef

check-scan: check-scan-pcc_lane check-scan-tridymite_pcc

check-scan-pcc_lane check-scan-tridymite_pcc: check-scan-%: checks-inputs
	$(call scan_shift,$(CHECKS)/scan/$*.f,$(SCAN_BENCH_$*),$(CHECKS)/scan/$*.log,$(SCAN_NETLISTS_$*))
	@tclsh scripts/check_scan.tcl $(SCAN_SPARES) $* $(CHECKS)/scan/$*.log $$(cat $(CHECKS)/scan/$*.log.status) $(SCAN_CHAINS) \
	  $(SCAN_NETLISTS_$*)

# The scan check must fail on a lane whose reset bypass stays functional in test mode
check-scan-case: checks-inputs
	@mkdir -p $(CHECKS)/cases
	@tclsh tests/cases/lane_reset_bypass_fault.tcl $(CHECKS)/inputs/pcc_lane.v $(CHECKS)/cases/pcc_lane_bypass.v
	$(call scan_shift,$(CHECKS)/cases/scan.f,pcc_lane_scan_tb,$(CHECKS)/cases/scan.log,$(CHECKS)/cases/pcc_lane_bypass.v)
	@if tclsh scripts/check_scan.tcl --liberty $(CELL_LIB_slow) pcc_lane $(CHECKS)/cases/scan.log $$(cat $(CHECKS)/cases/scan.log.status) \
	  $(SCAN_CHAINS) $(CHECKS)/cases/pcc_lane_bypass.v > $(CHECKS)/cases/scan.verdict; then \
	  cat $(CHECKS)/cases/scan.verdict; echo "FAIL check_scan_case the scan check passed the reset bypass fault"; exit 1; \
	fi
	@tail -1 $(CHECKS)/cases/scan.verdict
	@grep -q '^FAIL scan_shift_pcc_lane .*mismatches' $(CHECKS)/cases/scan.verdict \
	  || { echo "FAIL check_scan_case the scan check failed for another reason"; exit 1; }
	@echo "PASS check_scan_case the scan check failed the reset bypass fault"

# Reset pin query -----------------------------------------------------------

# Trace every asynchronous pin of a level, as one shell command: level,
# netlists, output folder
reset_query = mkdir -p $(3); echo "reset query of $(1), log $(3)/$(1).log"; \
  export CHECK_LEVEL=$(1) CHECK_NETLISTS="$(2)" CHECK_REPORT=$(3)/$(1).txt; \
  status=0; timeout $(CHECKS_TIMEOUT) bash -c '$(call layout_run,scripts/check_resets.tcl,$(3)/$(1).log)' || status=$$?; \
  grep -E '^(  |lane [0-9]|tracing|[0-9]+ asynchronous)' $(3)/$(1).log || true; \
  $(call checks_verdict,reset_query_$(1),$(3)/$(1).log,status)

check-resets: check-resets-pcc_lane check-resets-tridymite_pcc

check-resets-pcc_lane check-resets-tridymite_pcc: check-resets-%: checks-inputs
	@$(call reset_query,$*,$(SCAN_NETLISTS_$*),$(CHECKS)/resets)

# The query must fail on the lane fault in test mode and on the top fault in
# functional mode
check-resets-cases: checks-inputs
	@mkdir -p $(CHECKS)/cases/resets
	@tclsh tests/cases/lane_reset_bypass_fault.tcl $(CHECKS)/inputs/pcc_lane.v $(CHECKS)/cases/pcc_lane_bypass.v
	@tclsh tests/cases/top_ref_reset_fault.tcl $(CHECKS)/inputs/tridymite_pcc.v $(CHECKS)/cases/tridymite_pcc_ref_reset.v
	@if ( $(call reset_query,pcc_lane,$(CHECKS)/cases/pcc_lane_bypass.v,$(CHECKS)/cases/resets) ); then \
	  echo "FAIL check_resets_cases the query passed the lane reset bypass fault"; exit 1; \
	fi
	@grep -q '^FAIL reset_query_pcc_lane [1-9][0-9]* pins not traced' $(CHECKS)/cases/resets/pcc_lane.log \
	  || { echo "FAIL check_resets_cases the lane query failed for another reason"; exit 1; }
	@if ( $(call reset_query,tridymite_pcc,$(CHECKS)/inputs/pcc_lane.v $(CHECKS)/cases/tridymite_pcc_ref_reset.v,$(CHECKS)/cases/resets) ); then \
	  echo "FAIL check_resets_cases the query passed the lane 2 rst_ref_n fault"; exit 1; \
	fi
	@grep -q '^  fault: lane 2 rst_ref_n is not driven by one clk_ref register' $(CHECKS)/cases/resets/tridymite_pcc.txt \
	  || { echo "FAIL check_resets_cases the top query failed for another reason"; exit 1; }
	@echo "PASS check_resets_cases the query failed both planted faults"

# Four-state runs of the RTL top ----------------------------------------------

CHECKS_XSTATE_FRAMES ?= 600
CHECKS_MONITORS := tb/pcc_xstate_monitor.sv tb/pcc_lane_clock_monitor.sv tb/pcc_checks_tb.sv

# The workload bench with both monitors, at the grade's period: file list,
# RTL, plusargs, log
define monitored_run
@mkdir -p $(dir $(4))
@{ echo -DFUNCTIONAL; $(BENCH_DEFINE_LINES) for file in $(BENCH_MODELS) $(2) $(BENCH_SOURCES) $(CHECKS_MONITORS); do echo $$file; done; } > $(1)
@echo "four-state run $(3) at the $(CHECK_GRADE) grade, log $(4)"
@status=0; timeout $(CHECKS_TIMEOUT) $(call simulate_bench,$(1),pcc_checks_tb,$(3) +period_ns=$(CHECK_PERIOD),$(4)) \
  || status=$$?; echo $$status > $(4).status
endef

# The bench must have run at the given clk_dsp period, and the pulse monitor
# must hold every lane clock pulse to half of it less its 1 ps tolerance. A
# plusarg that the bench dropped would leave the base period in force. As one
# shell command: check name, log, period.
run_period = bench=$$(sed -n 's/^BENCH test .*, clk_dsp \([0-9.]*\) ns,.*/\1/p' $(2) | head -1); \
  half=$$(sed -n 's/^PULSE monitoring .*, half period \([0-9.]*\) ns, limit [0-9.]* ns$$/\1/p' $(2) | head -1); \
  limit=$$(sed -n 's/^PULSE monitoring .*, half period [0-9.]* ns, limit \([0-9.]*\) ns$$/\1/p' $(2) | head -1); \
  if awk -v period=$(3) -v bench="$$bench" -v half="$$half" -v limit="$$limit" 'BEGIN { \
      exit !(bench != "" && half != "" && limit != "" && (bench - period) ^ 2 < 1e-8 && (half - period / 2) ^ 2 < 1e-8 \
        && limit >= period / 2 - 0.0011 && limit <= period / 2) }'; then \
    echo "PASS $(1) clk_dsp $$bench ns, lane clock pulses held to $$limit ns"; \
  else \
    echo "FAIL $(1) clk_dsp $${bench:-unknown} ns, pulses held to $${limit:-unknown} ns, expected $(3) ns and half of it, log $(2)"; \
    exit 1; \
  fi

# No control output unknown after reset, the SRAMs starting unknown
check-xstate:
	$(call monitored_run,$(CHECKS_GRADE)/xstate/run.f,$(BENCH_RTL),+test=workload +cases=$(CHECK_CASES) +xstate_frames=$(CHECKS_XSTATE_FRAMES),$(CHECKS_GRADE)/xstate/workload.log)
	@tclsh scripts/check_xstate.tcl $(CHECKS_GRADE)/xstate/workload.log $$(cat $(CHECKS_GRADE)/xstate/workload.log.status)
	@$(call run_period,xstate_period,$(CHECKS_GRADE)/xstate/workload.log,$(CHECK_PERIOD))

# The check must fail on a run whose resets are never asserted at a clock edge
check-xstate-case:
	$(call monitored_run,$(CHECKS_GRADE)/cases/xstate.f,$(BENCH_RTL),+test=xstate_no_reset +cases=tests/cases +xstate_frames=$(CHECKS_XSTATE_FRAMES),$(CHECKS_GRADE)/cases/xstate.log)
	@if tclsh scripts/check_xstate.tcl $(CHECKS_GRADE)/cases/xstate.log $$(cat $(CHECKS_GRADE)/cases/xstate.log.status) \
	  > $(CHECKS_GRADE)/cases/xstate.verdict; then \
	  cat $(CHECKS_GRADE)/cases/xstate.verdict; echo "FAIL check_xstate_case the check passed a run without reset"; exit 1; \
	fi
	@tail -1 $(CHECKS_GRADE)/cases/xstate.verdict
	@grep -q '^FAIL xstate_after_reset .*out_valid unknown' $(CHECKS_GRADE)/cases/xstate.verdict \
	  || { echo "FAIL check_xstate_case the check failed for another reason"; exit 1; }
	@echo "PASS check_xstate_case the check failed the run without reset"

# Every lane clock pulse at least half the grade's clk_dsp period, over the
# grade's whole workload, which the bench must pass
check-lane-clock:
	$(call monitored_run,$(CHECKS_GRADE)/lane_clock/run.f,$(BENCH_RTL),+test=workload +cases=$(CHECK_CASES),$(CHECKS_GRADE)/lane_clock/workload.log)
	@tclsh scripts/check_lane_clock.tcl $(CHECKS_GRADE)/lane_clock/workload.log $$(cat $(CHECKS_GRADE)/lane_clock/workload.log.status)
	@$(call run_period,lane_clock_period,$(CHECKS_GRADE)/lane_clock/workload.log,$(CHECK_PERIOD))

# The check must fail with a lane clock gate that has no latch, and the period
# check must fail on that run when it is judged at the other grade's period.
# The check must also fail when the bench fails, here on the other grade's
# workload at this grade's period.
check-lane-clock-case:
	$(call monitored_run,$(CHECKS_GRADE)/cases/lane_clock_bench.f,$(BENCH_RTL),+test=workload +cases=$(CHECK_OTHER_CASES),$(CHECKS_GRADE)/cases/lane_clock_bench.log)
	@if tclsh scripts/check_lane_clock.tcl $(CHECKS_GRADE)/cases/lane_clock_bench.log $$(cat $(CHECKS_GRADE)/cases/lane_clock_bench.log.status) \
	  > $(CHECKS_GRADE)/cases/lane_clock_bench.verdict; then \
	  cat $(CHECKS_GRADE)/cases/lane_clock_bench.verdict; echo "FAIL check_lane_clock_case the check passed a run that the bench failed"; exit 1; \
	fi
	@tail -1 $(CHECKS_GRADE)/cases/lane_clock_bench.verdict
	@grep -q '^FAIL lane_clock_pulses .*the bench.s verdict is BENCH FAIL' $(CHECKS_GRADE)/cases/lane_clock_bench.verdict \
	  || { echo "FAIL check_lane_clock_case the check failed the bench's failure for another reason"; exit 1; }
	@echo "PASS check_lane_clock_case the check failed the run that the bench failed"
	$(call monitored_run,$(CHECKS_GRADE)/cases/lane_clock.f,$(filter-out rtl/pcc_clock_gate.sv,$(BENCH_RTL)) tests/cases/lane_clock_gate_and.sv,+test=workload +cases=$(CHECK_CASES),$(CHECKS_GRADE)/cases/lane_clock.log)
	@if tclsh scripts/check_lane_clock.tcl $(CHECKS_GRADE)/cases/lane_clock.log $$(cat $(CHECKS_GRADE)/cases/lane_clock.log.status) \
	  > $(CHECKS_GRADE)/cases/lane_clock.verdict; then \
	  cat $(CHECKS_GRADE)/cases/lane_clock.verdict; echo "FAIL check_lane_clock_case the check passed a gate without latch"; exit 1; \
	fi
	@tail -1 $(CHECKS_GRADE)/cases/lane_clock.verdict
	@grep -q '^FAIL lane_clock_pulses .*pulses under' $(CHECKS_GRADE)/cases/lane_clock.verdict \
	  || { echo "FAIL check_lane_clock_case the check failed for another reason"; exit 1; }
	@echo "PASS check_lane_clock_case the check failed the gate without latch"
	@echo "period check of that run against $(CHECK_OTHER_PERIOD) ns"
	@if ( $(call run_period,lane_clock_period_case,$(CHECKS_GRADE)/cases/lane_clock.log,$(CHECK_OTHER_PERIOD)) ) \
	  > $(CHECKS_GRADE)/cases/lane_clock_period.verdict; then \
	  cat $(CHECKS_GRADE)/cases/lane_clock_period.verdict; echo "FAIL check_lane_clock_case the period check passed a run at $(CHECK_PERIOD) ns"; exit 1; \
	fi
	@cat $(CHECKS_GRADE)/cases/lane_clock_period.verdict
	@grep -Eq '^FAIL lane_clock_period_case clk_dsp [0-9.]+ ns, pulses held to [0-9.]+ ns, expected $(CHECK_OTHER_PERIOD) ns' $(CHECKS_GRADE)/cases/lane_clock_period.verdict \
	  || { echo "FAIL check_lane_clock_case the period check failed for another reason"; exit 1; }
	@echo "PASS check_lane_clock_case the period check failed the run at the other grade's period"

# Clock gate outputs from each clock's first fall ---------------------------

GATE_XSTATE := $(CHECKS_GRADE)/gate_xstate
GATE_XSTATE_SOURCES := tb/pcc_gate_xstate_monitor.sv tb/pcc_gate_start_tb.sv

# The workload bench with a monitor bound into every clock gate, at the
# grade's period: file list, RTL, clock start level (low or high), log
define gate_start_run
@mkdir -p $(dir $(4))
@{ echo -DFUNCTIONAL; $(BENCH_DEFINE_LINES) for file in $(BENCH_MODELS) $(2) $(BENCH_SOURCES) $(CHECKS_MONITORS) $(GATE_XSTATE_SOURCES); do echo $$file; done; } > $(1)
@echo "four-state run with clocks starting $(3) at the $(CHECK_GRADE) grade, log $(4)"
@started=$$(date +%s); status=0; \
  timeout $(CHECKS_TIMEOUT) $(call simulate_bench,$(1),pcc_gate_start_tb,+test=workload +cases=$(CHECK_CASES) +xstate_frames=$(CHECKS_XSTATE_FRAMES) +clocks_start=$(3) +period_ns=$(CHECK_PERIOD),$(4)) \
  || status=$$?; echo $$status > $(4).status; echo "  exit $$status after $$(( $$(date +%s) - started )) s"
endef

# Both start levels, each judged for the gates and for the control outputs
check-gate-xstate:
	$(call gate_start_run,$(GATE_XSTATE)/low.f,$(BENCH_RTL),low,$(GATE_XSTATE)/low.log)
	$(call gate_start_run,$(GATE_XSTATE)/high.f,$(BENCH_RTL),high,$(GATE_XSTATE)/high.log)
	@failed=0; \
	for start in low high; do \
	  log=$(GATE_XSTATE)/$$start.log; \
	  tclsh scripts/check_gate_xstate.tcl $$log $$(cat $$log.status) $$start || failed=$$((failed + 1)); \
	  tclsh scripts/check_xstate.tcl $$log $$(cat $$log.status) || failed=$$((failed + 1)); \
	  ( $(call run_period,gate_xstate_period_$$start,$$log,$(CHECK_PERIOD)) ) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL check_gate_xstate $$failed of 6 verdicts failed"; exit 1; fi; \
	echo "PASS check_gate_xstate both start levels at the $(CHECK_GRADE) grade"

# The check must fail at both start levels on one lane gate whose enable is
# unknown in reset. The register gates of that lane fail with it, since
# their clock is unknown.
check-gate-xstate-case:
	$(call gate_start_run,$(GATE_XSTATE)/case_low.f,$(BENCH_RTL) tests/cases/gate_enable_unknown.sv,low,$(GATE_XSTATE)/case_low.log)
	$(call gate_start_run,$(GATE_XSTATE)/case_high.f,$(BENCH_RTL) tests/cases/gate_enable_unknown.sv,high,$(GATE_XSTATE)/case_high.log)
	@for start in low high; do \
	  log=$(GATE_XSTATE)/case_$$start.log; \
	  if tclsh scripts/check_gate_xstate.tcl $$log $$(cat $$log.status) $$start > $$log.verdict; then \
	    cat $$log.verdict; echo "FAIL check_gate_xstate_case the check passed an unknown enable, clocks starting $$start"; exit 1; \
	  fi; \
	  tail -1 $$log.verdict; \
	  grep -q "^FAIL gate_xstate_$$start [0-9]* of [0-9]* gates: " $$log.verdict \
	    && grep -Eq "^GATE result \S*\.u_clock_reset\.u_lane_gate2 fell 1 .* unknown [1-9]" $$log \
	    || { echo "FAIL check_gate_xstate_case the check failed for another reason, clocks starting $$start"; exit 1; }; \
	done
	@echo "PASS check_gate_xstate_case the check failed the unknown enable at both start levels"

# Lockstep runs against release 1.4.1's function -----------------------------

# Release 1.5 must keep release 1.4.1's function at every port. That is the
# RTL of commit 44619e6 with the commit's own SAT patch applied, because the
# commit's rtl/ alone writes bit 24 of a snapshot word as 0.
LOCKSTEP := $(CHECKS)/lockstep
LOCKSTEP_COMMIT ?= 44619e6
LOCKSTEP_PATCH ?= eco/1_4_1_snapshot_sat_rtl.patch
LOCKSTEP_CHANGES ?= tb/pcc_lockstep_changes.txt
LOCKSTEP_JOBS := 4

# All thirteen runs at both grades, including the one that each level's
# design description leaves out
LOCKSTEP_RUNS = $(BENCH_ALL_TESTS)
LOCKSTEP_GRADES := base fast

# Ports alone, because release 1.5 restructures the units. Give
# LOCKSTEP_REGISTERS=1 to compare the registers that both RTLs hold under one
# name and shape as well.
LOCKSTEP_REGISTERS ?=
lockstep_registers_option = $(if $(filter 1,$(LOCKSTEP_REGISTERS)),--registers)

# Every reference takes the mends of the bridge and the loop around the
# resets, which change the seed after rst_dsp_n and the wait of an access at
# the link's return on purpose (runs/verification_1_8.rst and
# runs/verification_1_9.rst). make lockstep-mends writes the patch.
LOCKSTEP_MENDS := tests/cases/lockstep_reset_mends.patch
LOCKSTEP_MENDS_RANGE := 11fe339 d266d3c
LOCKSTEP_MENDS_FILES := rtl/pcc_apb_regs.sv rtl/pcc_regs_dsp.sv rtl/pcc_fusion_loop.sv

# Renamed copy of a reference: commit, patch in that commit or nothing, folder
lockstep_copy = python3 scripts/lockstep_reference.py --commit $(1) $(if $(2),--patch $(2)) \
  $(addprefix --mend ,$(LOCKSTEP_MENDS)) --out $(3)

.PHONY: lockstep-mends
lockstep-mends:
	@{ echo "Generated by 'make lockstep-mends' with git diff $(LOCKSTEP_MENDS_RANGE) of the three"; \
	  echo "files that mend the bridge and the loop around the resets (releases 1.8 and 1.9). The"; \
	  echo "lockstep references apply it, so that they hold the same mends."; echo; \
	  git diff $(LOCKSTEP_MENDS_RANGE) -- $(LOCKSTEP_MENDS_FILES); } > $(LOCKSTEP_MENDS)
	@grep -q '^+++ b/rtl/pcc_fusion_loop.sv' $(LOCKSTEP_MENDS) || { echo "FAIL lockstep_mends no diff written"; exit 1; }
	@echo "wrote $(LOCKSTEP_MENDS)"

lockstep-reference:
	@mkdir -p $(LOCKSTEP)
	@$(call lockstep_copy,$(LOCKSTEP_COMMIT),$(LOCKSTEP_PATCH),$(LOCKSTEP)/reference)

# Comparison list from both designs and a table of changes, as one shell
# command: table, output folder, reference folder, more options
lockstep_signals = mkdir -p $(2); echo "comparison list with $(1), log $(2)/signals.log"; \
  python3 scripts/lockstep_registers.py --design-files $(BENCH_RTL) --reference-list $(3)/files.f \
    --changes $(1) $(4) --liberty $(CELL_LIB_slow) $(SRAM_LIB_slow) --work $(2)/elaborate \
    --out $(2)/include/pcc_lockstep_signals.svh > $(2)/signals.log 2>&1 || { tail -5 $(2)/signals.log; exit 1; }; \
  grep -E '^(  [a-z0-9]|    (port|unit) |PASS|FAIL)' $(2)/signals.log

lockstep-sources: lockstep-reference
	@$(call lockstep_signals,$(LOCKSTEP_CHANGES),$(LOCKSTEP),$(LOCKSTEP)/reference,$(lockstep_registers_option))

# File list of both designs and the lockstep bench: list, include folder,
# RTL, more sources, reference folder
lockstep_list = { echo -DFUNCTIONAL; echo +incdir+$(2)/include; \
  for file in $(BENCH_MODELS) $(3) $$(cat $(5)/files.f) $(BENCH_SOURCES) tb/pcc_lockstep_tb.sv $(4); do \
  echo $$file; done; } > $(1)

# One run at a grade, as one shell command that leaves its status beside the
# log: list, top, test, log, more plusargs, grade, reference folder
lockstep_run = echo "lockstep run $(3) at the $(6) grade$(if $(5), $(5)), log $(4)"; started=$$(date +%s); status=0; \
  timeout $(CHECKS_TIMEOUT) $(call simulate_bench,$(1),$(2),+test=$(3) +cases=$(BENCH_CASES_$(6)) +period_ns=$(BENCH_PERIOD_$(6)) \
    +lockstep_reference=$$(cat $(7)/commit) $(5),$(4)) \
  || status=$$?; echo $$status > $(4).status; echo "  exit $$status after $$(( $$(date +%s) - started )) s"

# Whether a log shows the run at its grade's period and cases: run, grade, log
lockstep_grade = grep -qF 'BENCH test $(1) from $(BENCH_CASES_$(2))/$(1), clk_dsp $(BENCH_PERIOD_$(2)) ns,' $(3)

LOCKSTEP_VERDICTS = $(foreach grade,$(LOCKSTEP_GRADES),$(foreach run,$(LOCKSTEP_RUNS),$(LOCKSTEP)/$(grade)/$(run).verdict))

# One run, judged alone: GRADE/RUN.verdict, from the list that check-lockstep
# writes
$(LOCKSTEP)/%.verdict: SIM_THREADS := $(CHECKS_THREADS)
$(LOCKSTEP)/%.verdict: FORCE
	@mkdir -p $(@D)
	@$(call lockstep_run,$(LOCKSTEP)/run.f,pcc_lockstep_tb,$(*F),$(LOCKSTEP)/$*.log,,$(*D),$(LOCKSTEP)/reference); \
	tclsh scripts/check_lockstep.tcl $(LOCKSTEP)/$*.log $$(cat $(LOCKSTEP)/$*.log.status) $(*F) > $@ || true; \
	$(call lockstep_grade,$(*F),$(*D),$(LOCKSTEP)/$*.log) \
	  || echo "FAIL lockstep_$(*F) the log shows no run at the $(*D) grade, log $(LOCKSTEP)/$*.log" >> $@; \
	grep -E '^(  reference|  change|  apb|PASS|FAIL) ' $@ || echo "FAIL lockstep_$(*F) no verdict, see $@"

# Every run at every grade, each judged alone
check-lockstep: lockstep-sources
	@$(call lockstep_list,$(LOCKSTEP)/run.f,$(LOCKSTEP),$(BENCH_RTL),,$(LOCKSTEP)/reference)
	@rm -f $(LOCKSTEP_VERDICTS)
	@echo "lockstep against $$(cat $(LOCKSTEP)/reference/commit): $(words $(LOCKSTEP_RUNS)) runs at the grades $(LOCKSTEP_GRADES), $(LOCKSTEP_JOBS) at a time"
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(LOCKSTEP_JOBS) -Otarget $(LOCKSTEP_VERDICTS) || true; \
	failed=""; \
	for verdict in $(LOCKSTEP_VERDICTS); do \
	  tail -n 1 $$verdict 2>/dev/null | grep -q '^PASS lockstep_' || failed="$$failed $$(echo $${verdict#$(LOCKSTEP)/} | sed 's/\.verdict$$//')"; \
	done; \
	seconds=$$(( $$(date +%s) - started )); \
	if [ -n "$$failed" ]; then \
	  echo "FAIL check_lockstep $$(echo $$failed | wc -w) of $(words $(LOCKSTEP_VERDICTS)) runs failed in $$seconds s:$$failed, differing signals in $(LOCKSTEP)/GRADE/RUN.verdict"; \
	  exit 1; \
	fi; \
	echo "PASS check_lockstep all $(words $(LOCKSTEP_VERDICTS)) runs in $$seconds s"

# One planted run at the base grade, judged as one shell command: name,
# include folder, case bench file, its top, plusargs, expected verdict,
# pattern of the verdict's line that shows the plant, what that line shows
LOCKSTEP_CASE_RUN ?= ref_lost
lockstep_case = log=$(LOCKSTEP)/cases/$(1).log; mkdir -p $(LOCKSTEP)/cases; \
  $(call lockstep_list,$(LOCKSTEP)/cases/$(1).f,$(2),$(BENCH_RTL),$(3),$(LOCKSTEP)/reference); \
  $(call lockstep_run,$(LOCKSTEP)/cases/$(1).f,$(4),$(LOCKSTEP_CASE_RUN),$$log,$(5),base,$(LOCKSTEP)/reference); \
  tclsh scripts/check_lockstep.tcl $$log $$(cat $$log.status) $(LOCKSTEP_CASE_RUN) > $$log.verdict || true; \
  grep -E '^(PASS|FAIL) ' $$log.verdict || true; \
  if ! grep -q '^CASE ' $$log; then \
    echo "FAIL check_lockstep_case the $(1) plant was never applied, log $$log"; exit 1; \
  fi; \
  if ! grep -q '^$(6) lockstep_$(LOCKSTEP_CASE_RUN) ' $$log.verdict; then \
    echo "FAIL check_lockstep_case the $(1) plant did not give $(6), see $$log.verdict"; exit 1; \
  fi; \
  if ! grep -qE '$(7)' $$log.verdict; then \
    echo "FAIL check_lockstep_case the verdict of the $(1) plant does not show $(8), see $$log.verdict"; exit 1; \
  fi; \
  echo "  $(1): $(6) as expected, with $(8)"

LOCKSTEP_SETTLE := tests/cases/lockstep_settle_window.sv
LOCKSTEP_MOVED := tests/cases/lockstep_moved_port.sv
LOCKSTEP_APB := tests/cases/lockstep_apb.sv
# Comparison list with the registers, for the plants in registers, with the
# registers that this release loads in other cycles reported only
LOCKSTEP_WITH_REGISTERS := $(LOCKSTEP)/cases/registers
LOCKSTEP_REGISTER_CHANGES := tests/cases/lockstep_registers_changed.txt

# The check must fail on a lane port that differs inside a reset, on a lane
# port moved without an entry or with a wrong one, on wrong APB data or
# PSLVERR and on an access that one side never completes. It must pass a
# port moved by its entry in either direction and an APB read that completes
# a cycle late on either side. With the registers compared it must also fail
# on an extra register load and on planted register differences by their
# place, and pass a difference inside a settle window.
check-lockstep-case: lockstep-sources
	@mkdir -p $(LOCKSTEP_WITH_REGISTERS)
	@cat $(LOCKSTEP_CHANGES) $(LOCKSTEP_REGISTER_CHANGES) > $(LOCKSTEP_WITH_REGISTERS)/changes.txt
	@$(call lockstep_signals,$(LOCKSTEP_WITH_REGISTERS)/changes.txt,$(LOCKSTEP_WITH_REGISTERS),$(LOCKSTEP)/reference,--registers)
	@$(call lockstep_signals,tests/cases/lockstep_move_right.txt,$(LOCKSTEP)/cases/move_right,$(LOCKSTEP)/reference,)
	@$(call lockstep_signals,tests/cases/lockstep_move_wrong.txt,$(LOCKSTEP)/cases/move_wrong,$(LOCKSTEP)/reference,)
	@$(call lockstep_signals,tests/cases/lockstep_move_early.txt,$(LOCKSTEP)/cases/move_early,$(LOCKSTEP)/reference,)
	@$(call lockstep_case,port,$(LOCKSTEP),$(LOCKSTEP_SETTLE),pcc_lockstep_plant_tb,+plant=port,FAIL,^  u_lane2\.stat_idle window port value [1-9][0-9]*/0 .* failing [1-9],a lane port that fails inside the reset)
	@$(call lockstep_case,late_valid,$(LOCKSTEP),$(LOCKSTEP_MOVED),pcc_lockstep_moved_tb,+plant=late_valid,FAIL,^  u_lane1\.out_valid window port value [1-9][0-9]*/0 .* failing [1-9],lane 1 out_valid moved a cycle without an entry)
	@$(call lockstep_case,move_wrong,$(LOCKSTEP)/cases/move_wrong,$(LOCKSTEP_MOVED),pcc_lockstep_moved_tb,+plant=late_mu,FAIL,^  u_lane1\.cfg_mu window port value [1-9][0-9]*/0 .* failing [1-9],lane 1 cfg_mu moved one cycle and entered as two)
	@$(call lockstep_case,move_right,$(LOCKSTEP)/cases/move_right,$(LOCKSTEP_MOVED),pcc_lockstep_moved_tb,+plant=late_mu,PASS,^  moved u_lane1\.cfg_mu \+1 u_lane1\.clk_lane cycles: [1-9][0-9]* edges compared.* 0 differing$$,lane 1 cfg_mu compared one cycle late)
	@$(call lockstep_case,move_early,$(LOCKSTEP)/cases/move_early,$(LOCKSTEP_MOVED),pcc_lockstep_moved_tb,+plant=early_mu,PASS,^  moved u_lane1\.cfg_mu -1 u_lane1\.clk_lane cycles: [1-9][0-9]* edges compared.* 0 differing$$,lane 1 cfg_mu compared one cycle early)
	@$(call lockstep_case,read_data,$(LOCKSTEP),$(LOCKSTEP_APB),pcc_lockstep_apb_tb,+plant=read_data,FAIL,^FAIL lockstep_$(LOCKSTEP_CASE_RUN) 1 APB accesses differ in address. data or PSLVERR,a read whose data differs)
	@$(call lockstep_case,read_error,$(LOCKSTEP),$(LOCKSTEP_APB),pcc_lockstep_apb_tb,+plant=read_error,FAIL,^    mismatch access [0-9]+: design rd .* slverr 1 at .* reference rd .* slverr 0 at ,a read whose PSLVERR differs)
	@$(call lockstep_case,missing,$(LOCKSTEP),$(LOCKSTEP_APB),pcc_lockstep_apb_tb,+plant=missing,FAIL,APB accesses completed on one side only: 1 in the design. 0 in the reference,an access that the reference never completes)
	@$(call lockstep_case,late_design,$(LOCKSTEP),$(LOCKSTEP_APB),pcc_lockstep_apb_tb,+plant=late_design,PASS,^  apb [0-9]+ accesses compared .* 0 differing. 1 in another pclk cycle. largest move 1 cycles. 0 cut by presetn on the reference$$,a read that the design completes a pclk cycle late)
	@$(call lockstep_case,late_reference,$(LOCKSTEP),$(LOCKSTEP_APB),pcc_lockstep_apb_tb,+plant=late_reference,PASS,^  apb [0-9]+ accesses compared .* 0 differing. 1 in another pclk cycle. largest move -1 cycles. 0 cut by presetn on the reference$$,a read that the reference completes a pclk cycle late)
	@$(call lockstep_case,extra_load,$(LOCKSTEP_WITH_REGISTERS),tests/cases/lockstep_extra_load.sv,pcc_lockstep_fault_tb,,FAIL,^  u_lane2\.u_farrow\.g_part\[[01]\]\.x_m1 window u_lane2\.rst_n value [1-9][0-9]*/[0-9]+ .* failing [1-9],x_m1 of the lane 2 Farrow resampler failing outside its window)
	@$(call lockstep_case,inside,$(LOCKSTEP_WITH_REGISTERS),$(LOCKSTEP_SETTLE),pcc_lockstep_plant_tb,+plant=inside,PASS,^  u_lane2\.state_drift window u_lane2\.rst_n value 0/[1-9][0-9]* design_unknown 0/[1-9][0-9]* .* not failing$$,value and unknown differences of a register without reset inside its window only)
	@$(call lockstep_case,outside,$(LOCKSTEP_WITH_REGISTERS),$(LOCKSTEP_SETTLE),pcc_lockstep_plant_tb,+plant=outside,FAIL,^  u_lane2\.state_drift window u_lane2\.rst_n value [1-9][0-9]*/0 design_unknown [1-9][0-9]*/0 .* failing [1-9],value and unknown differences outside the window that fail)
	@$(call lockstep_case,reference,$(LOCKSTEP_WITH_REGISTERS),$(LOCKSTEP_SETTLE),pcc_lockstep_plant_tb,+plant=reference,FAIL,^  u_lane2\.state_drift window u_lane2\.rst_n value 0/0 design_unknown 0/0 reference_unknown [1-9][0-9]*/0.* failing [1-9],unknowns of the reference alone outside the window that fail)
	@$(call lockstep_case,reset,$(LOCKSTEP_WITH_REGISTERS),$(LOCKSTEP_SETTLE),pcc_lockstep_plant_tb,+plant=reset,FAIL,^  u_lane2\.state_valid window reset value [1-9][0-9]*/0 .* failing [1-9],a register with reset that fails inside the window)
	@echo "PASS check_lockstep_case the check failed all 10 planted faults and passed the 5 allowed differences"

# Release 1.4's RTL, which is commit 44619e6 without its SAT patch, as the
# reference must fail snapshot_sat at both grades on exactly the SNAP_DATA
# reads that expect SAT set, and on nothing else
LOCKSTEP_SAT := $(LOCKSTEP)/sat_case
LOCKSTEP_SAT_READS := 44

check-lockstep-sat-case:
	@mkdir -p $(LOCKSTEP_SAT)
	@$(call lockstep_copy,$(LOCKSTEP_COMMIT),,$(LOCKSTEP_SAT)/reference)
	@$(call lockstep_signals,$(LOCKSTEP_CHANGES),$(LOCKSTEP_SAT),$(LOCKSTEP_SAT)/reference,)
	@$(call lockstep_list,$(LOCKSTEP_SAT)/run.f,$(LOCKSTEP_SAT),$(BENCH_RTL),,$(LOCKSTEP_SAT)/reference)
	@failed=0; \
	$(foreach grade,$(LOCKSTEP_GRADES),log=$(LOCKSTEP_SAT)/$(grade).log; \
	  $(call lockstep_run,$(LOCKSTEP_SAT)/run.f,pcc_lockstep_tb,snapshot_sat,$$log,+lockstep_details=1000000,$(grade),$(LOCKSTEP_SAT)/reference); \
	  tclsh scripts/check_lockstep.tcl $$log $$(cat $$log.status) snapshot_sat > $$log.verdict || true; \
	  grep -E '^(  reference|  apb|PASS|FAIL) ' $$log.verdict || true; \
	  $(call lockstep_grade,snapshot_sat,$(grade),$$log) || { echo "FAIL the log shows no run at the $(grade) grade"; failed=1; }; \
	  tclsh scripts/check_lockstep_sat.tcl $(grade) $$log $$log.verdict $(BENCH_CASES_$(grade))/snapshot_sat/events.txt \
	    $(LOCKSTEP_SAT_READS) || failed=1;) \
	if [ $$failed -ne 0 ]; then echo "FAIL check_lockstep_sat_case"; exit 1; fi; \
	echo "PASS check_lockstep_sat_case release 1.4's RTL failed snapshot_sat on exactly its $(LOCKSTEP_SAT_READS) SAT reads at the grades $(LOCKSTEP_GRADES)"

# Flat timing across the hierarchy ------------------------------------------

# Routed netlists and extracted parasitics of each level, as sign-off writes
# them. A SPEF name may be a pattern, which must match exactly one file.
CHECKS_ROUTED_pcc_lane ?= build/signoff/$(LANE_CONFIG)
CHECKS_ROUTED_tridymite_pcc ?= build/signoff/$(TOP_CONFIG)
CHECKS_MODES := func shift
CHECKS_CORNERS := slow fast

# One session a mode and corner at the grade of the checks: output folder,
# lane netlist, top netlist, lane SPEF, top SPEF (CORNER stands for the
# corner), tree built (1 or 0)
define flat_timing
	@mkdir -p $(1)
	@failed=0; summary=""; \
	for mode in $(CHECKS_MODES); do \
	  for corner in $(CHECKS_CORNERS); do \
	    echo "flat timing, $$mode mode, $$corner corner, $(CHECK_GRADE) grade, log $(1)/$${mode}_$$corner.log"; \
	    export PCC_GRADE=$(CHECK_GRADE) CHECK_LOG=$(1)/$${mode}_$$corner.log CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=constraints/tridymite_pcc_$$mode.sdc \
	      CHECK_LANE_NETLIST=$(2) CHECK_TOP_NETLIST=$(3) CHECK_LANE_SPEF="$(subst CORNER,$$corner,$(4))" \
	      CHECK_TOP_SPEF="$(subst CORNER,$$corner,$(5))" CHECK_PROPAGATED=$(6) CHECK_ESTIMATED=$(7) \
	      CHECK_REPORT=$(1)/$${mode}_$$corner.paths; \
	    status=0; timeout $(CHECKS_TIMEOUT) bash -c '$(call layout_run,scripts/flat_timing.tcl,$$CHECK_LOG)' \
	      || status=$$?; \
	    verdict=$$(grep -E "^(PASS|FAIL) flat_timing_$${mode}_$$corner( |\$$)" $$CHECK_LOG | tail -1 || true); \
	    if [ $$status -ne 0 ] || [ "$${verdict%% *}" != PASS ]; then \
	      failed=$$((failed + 1)); verdict="$${verdict:-FAIL flat_timing_$${mode}_$$corner no verdict (exit $$status)}"; \
	    fi; \
	    echo "$$verdict"; \
	    figures=$$(echo "$$verdict" | grep -oE 'setup_ns=[-0-9.]+ hold_ns=[-0-9.]+' | tr ' ' ',' || true); \
	    summary="$$summary $${mode}_$$corner:$${figures:-none}"; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL flat_timing at the $(CHECK_GRADE) grade, $$failed of 4 sessions failed:$$summary"; exit 1; fi; \
	echo "PASS flat_timing at the $(CHECK_GRADE) grade:$$summary"
endef

# The routed levels, which must exist
check-flat-timing:
	$(call flat_timing,$(CHECKS_GRADE)/flat_timing,$(CHECKS_ROUTED_pcc_lane)/layout/final.v,$(CHECKS_ROUTED_tridymite_pcc)/layout/final.v,$(CHECKS_ROUTED_pcc_lane)/parasitics/CORNER*.spef,$(CHECKS_ROUTED_tridymite_pcc)/parasitics/CORNER*.spef,1,0)

# The check must fail when clk_dsp is 1.5 ns shorter than the grade's period,
# on the same routed data, in one session. The report must show the lane
# clocks captured at the cut period.
CHECKS_CUT := $(CHECKS_GRADE)/cases/flat_timing

check-flat-timing-case:
	@mkdir -p $(CHECKS_CUT)
	@sed -e 's/^create_clock -name clk_dsp -period \$$dsp_period /create_clock -name clk_dsp -period [expr {$$dsp_period - 1.5}] /' \
	  constraints/tridymite_pcc_func.sdc > $(CHECKS_CUT)/cut_period.sdc
	@grep -qF 'create_clock -name clk_dsp -period [expr {$$dsp_period - 1.5}] ' $(CHECKS_CUT)/cut_period.sdc \
	  || { echo "FAIL check_flat_timing_case the period was not cut"; exit 1; }
	@cut=$$(awk 'BEGIN { printf "%.4f", $(CHECK_PERIOD) - 1.5 }'); \
	echo "flat timing with clk_dsp cut to $$cut ns at the $(CHECK_GRADE) grade, log $(CHECKS_CUT)/func_slow.log"; \
	export PCC_GRADE=$(CHECK_GRADE) CHECK_LOG=$(CHECKS_CUT)/func_slow.log CHECK_MODE=func CHECK_CORNER=slow \
	  CHECK_SDC=$(CHECKS_CUT)/cut_period.sdc \
	  CHECK_LANE_NETLIST=$(CHECKS_ROUTED_pcc_lane)/layout/final.v CHECK_TOP_NETLIST=$(CHECKS_ROUTED_tridymite_pcc)/layout/final.v \
	  CHECK_LANE_SPEF="$(CHECKS_ROUTED_pcc_lane)/parasitics/slow*.spef" \
	  CHECK_TOP_SPEF="$(CHECKS_ROUTED_tridymite_pcc)/parasitics/slow*.spef" CHECK_PROPAGATED=1 CHECK_ESTIMATED=0 \
	  CHECK_REPORT=$(CHECKS_CUT)/func_slow.paths; \
	if timeout $(CHECKS_TIMEOUT) bash -c '$(call layout_run,scripts/flat_timing.tcl,$$CHECK_LOG)'; then \
	  grep -E '^(PASS|FAIL) ' $$CHECK_LOG | tail -1; echo "FAIL check_flat_timing_case the check passed a cut period"; exit 1; \
	fi; \
	grep -E '^FAIL flat_timing_func_slow ' $$CHECK_LOG | tail -1; \
	grep -q '^FAIL flat_timing_func_slow negative slack' $$CHECK_LOG \
	  || { echo "FAIL check_flat_timing_case the check failed for another reason"; exit 1; }; \
	edge=$$(printf '%.2f' $$cut); \
	grep -Eq "^ +$$edge +$$edge +clock clk_lane[0-3] \(rise edge\)" $$CHECK_REPORT \
	  || { echo "FAIL check_flat_timing_case no lane clock captured at $$edge ns in $$CHECK_REPORT"; exit 1; }
	@echo "PASS check_flat_timing_case the check failed the cut period at the $(CHECK_GRADE) grade"

# The script's mechanics on the placed levels, with parasitics estimated from
# placement and ideal clocks. Its slack is no sign-off figure.
CHECKS_PLACED_STAGE ?= 4_place
CHECKS_PLACED := $(CHECKS_GRADE)/flat_placed

check-flat-timing-placed:
	@mkdir -p $(CHECKS_PLACED)
	@for level in $(CHECKS_LEVELS); do \
	  case $$level in pcc_lane) dir=$(CHECKS_DIR_pcc_lane);; *) dir=$(CHECKS_DIR_tridymite_pcc);; esac; \
	  test -f $$dir/$(CHECKS_PLACED_STAGE).odb || { echo "FAIL flat_timing no placed database $$dir/$(CHECKS_PLACED_STAGE).odb"; exit 1; }; \
	  echo "taking $$dir/$(CHECKS_PLACED_STAGE).odb"; \
	  cp $$dir/$(CHECKS_PLACED_STAGE).odb $(CHECKS_PLACED)/$$level.odb; \
	done
	@cp $(LANE)/abstract/pcc_lane_slow.lib $(CHECKS_PLACED)/pcc_lane_slow.lib
	@for level in $(CHECKS_LEVELS); do \
	  echo "placement parasitics of $$level, log $(CHECKS_PLACED)/$$level.spef.log"; \
	  export CHECK_LEVEL=$$level CHECK_DATABASE=$(CHECKS_PLACED)/$$level.odb CHECK_SPEF=$(CHECKS_PLACED)/$$level.spef \
	    CHECK_NETLIST=$(CHECKS_PLACED)/$$level.v \
	    CHECK_MACRO_LIBS="$$(test $$level = pcc_lane || echo $(CHECKS_PLACED)/pcc_lane_slow.lib)"; \
	  status=0; timeout $(CHECKS_TIMEOUT) bash -c '$(call layout_run,scripts/estimate_spef.tcl,$(CHECKS_PLACED)/$$CHECK_LEVEL.spef.log)' \
	    || status=$$?; \
	  $(call checks_verdict,estimate_spef_$$level,$(CHECKS_PLACED)/$$level.spef.log,status); \
	done
	$(call flat_timing,$(CHECKS_PLACED),$(CHECKS_PLACED)/pcc_lane.v,$(CHECKS_PLACED)/tridymite_pcc.v,$(CHECKS_PLACED)/pcc_lane.spef,$(CHECKS_PLACED)/tridymite_pcc.spef,0,1)

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(CHECKS_GOALS)),)
.DEFAULT_GOAL :=
endif
