# Top-level testbench

BENCH := $(PRODUCT_BUILD)/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_base := 8.6805
BENCH_PERIOD_fast := 7.7160
BENCH_PERIOD ?= $(BENCH_PERIOD_base)
BENCH_CASES ?= $(BENCH_CASES_base)
BENCH_SOURCES ?= tb/pcc_tb.sv

# Sources and runs as the design description lists them
BENCH_DESIGN ?= designs/tridymite_pcc$(PRODUCT_SUFFIX).json
ifndef BENCH_RTL
BENCH_RTL := $(shell python3 -c 'import json; print(*json.load(open("$(BENCH_DESIGN)"))["files"])')
endif
BENCH_DEFINES := $(shell python3 -c 'import json; print(*json.load(open("$(BENCH_DESIGN)"))["bench"].get("defines", []))')
# The defines as lines of a simulator's file list
BENCH_DEFINE_LINES := $(foreach define,$(BENCH_DEFINES),echo -D$(define);)
ifndef BENCH_TESTS
BENCH_TESTS := $(shell python3 -c 'import json; print(*[p.split()[0].split("=")[1] for p in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]])')
endif
BENCH_SEED ?= 1

# Kit models of the SRAMs and of the clock gate cell
BENCH_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/$(WINDOW_SRAM).v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

BENCH_GOALS := bench bench-all bench-all-case bench-build bench-run bench-sim bench-clean bench-cases bench-cases-1-7 \
  bench-cases-1-8

.PHONY: $(BENCH_GOALS)

# Run every test in Verilator, one log each
bench: $(BENCH)/obj/Vpcc_tb
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(MAKE) --no-print-directory bench-run TEST=$$test || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench: $$failed of $(words $(BENCH_TESTS)) runs failed"; exit 1; fi; \
	echo "bench: all $(words $(BENCH_TESTS)) runs passed"

bench-build: $(BENCH)/obj/Vpcc_tb

# All thirteen runs. Sign-off takes twelve, so each level's description leaves
# one out (the lane ref_lost, the top snapshot_sat).
BENCH_ALL_TESTS := workload reset_dsp reset_ref reset_apb reset_lane ref_gap window apb stamps latency \
  ref_lost main_taps snapshot_sat

# Every run at both grades on the RTL, on the lane's netlist in all four
# places with the top's RTL, and on the top's netlist with the lane's. The
# netlists are simulated with the kit's cell models and no delays, from each
# start of their flops in BENCH_ALL_STARTS (unknown, ones, random).
BENCH_ALL := $(BENCH)/all
BENCH_ALL_JOBS := 6
BENCH_ALL_GRADES := $(GRADES)
BENCH_ALL_STARTS ?= unknown ones random
BENCH_CASES_base := tests/cases$(if $(PRODUCT_SUFFIX),/$(PRODUCT))
BENCH_CASES_fast := tests/cases/fast
BENCH_LANE_NETLIST ?= $(LANE)/1_synth.v
BENCH_TOP_NETLIST ?= $(TOP)/1_synth.v

# The lane's netlist holds the module pcc_lane alone, so only that file of the
# RTL gives way to it
BENCH_LANE_TOP_RTL := rtl/pcc_lane.sv

# One result a grade, design and run: GRADE/rtl/RUN or GRADE/NETLIST-START/RUN
BENCH_ALL_RESULTS = $(foreach grade,$(BENCH_ALL_GRADES),$(foreach test,$(BENCH_ALL_TESTS), \
  $(BENCH_ALL)/$(grade)/rtl/$(test).result \
  $(foreach netlist,lane top,$(foreach start,$(BENCH_ALL_STARTS),$(BENCH_ALL)/$(grade)/$(netlist)-$(start)/$(test).result))))

# File lists of both netlist designs: folder, lane netlist, top netlist
bench_all_lists = mkdir -p $(1); \
  { echo -DFUNCTIONAL; $(BENCH_DEFINE_LINES) for file in $(BENCH_MODELS) $(filter-out $(BENCH_LANE_TOP_RTL),$(BENCH_RTL)) $(2) $(BENCH_SOURCES); do \
    echo $$file; done; } > $(1)/lane.f; \
  { echo -DFUNCTIONAL; $(BENCH_DEFINE_LINES) for file in $(BENCH_MODELS) $(2) $(3) $(BENCH_SOURCES); do echo $$file; done; } > $(1)/top.f

bench-all: $(BENCH)/obj/Vpcc_tb $(BENCH_LANE_NETLIST) $(BENCH_TOP_NETLIST)
	@$(call bench_all_lists,$(BENCH_ALL),$(BENCH_LANE_NETLIST),$(BENCH_TOP_NETLIST))
	@rm -f $(BENCH_ALL_RESULTS)
	@echo "bench-all: $(words $(BENCH_ALL_RESULTS)) runs, $(BENCH_ALL_JOBS) at a time, results in $(BENCH_ALL)"
	@echo "  netlists $(BENCH_LANE_NETLIST) and $(BENCH_TOP_NETLIST), flops starting $(BENCH_ALL_STARTS)"
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(BENCH_ALL_JOBS) -Otarget $(BENCH_ALL_RESULTS) || true; \
	failed=""; \
	for result in $(BENCH_ALL_RESULTS); do \
	  grep -qs '^PASS ' $$result || failed="$$failed $$(echo $${result#$(BENCH_ALL)/} | sed 's/\.result$$//')"; \
	done; \
	seconds=$$(( $$(date +%s) - started )); \
	if [ -n "$$failed" ]; then \
	  echo "bench-all: $$(echo $$failed | wc -w) of $(words $(BENCH_ALL_RESULTS)) runs failed in $$seconds s:$$failed"; exit 1; \
	fi; \
	echo "bench-all: all $(words $(BENCH_ALL_RESULTS)) runs passed in $$seconds s"

# The verdict of one run, as one shell command that fails with the run: log,
# exit status, run, grade, seconds. The run must pass at its grade's period
# and cases.
bench_verdict = last=$$(grep -v '^- ' $(1) | tail -1 || true); \
  period=$$(sed -n 's|^BENCH test $(3) from $(BENCH_CASES_$(4))/$(3), clk_dsp \([0-9.]*\) ns,.*|\1|p' $(1) | head -1); \
  if [ $(2) -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed\|: error' $(1) \
    && awk -v period="$$period" 'BEGIN { exit !(period != "" && (period - $(BENCH_PERIOD_$(4))) ^ 2 < 1e-8) }'; then \
    printf 'PASS %-22s %-12s %5d s\n' $(patsubst $(BENCH_ALL)/%,%,$(@D)) $(3) $(5) | tee $@; \
  else \
    printf 'FAIL %-22s %-12s %5d s (exit %d, clk_dsp %s ns), log %s\n' $(patsubst $(BENCH_ALL)/%,%,$(@D)) $(3) $(5) \
      $(2) "$${period:-unknown}" $(1); \
    grep -m 8 'MISMATCH\|ERROR\|BENCH FAIL\|%Error\|: error' $(1) || true; \
    exit 1; \
  fi

# One run: grade and design from the folder, run from the name
bench_grade = $(word 1,$(subst /, ,$*))
bench_design = $(word 2,$(subst /, ,$*))
bench_netlist = $(word 1,$(subst -, ,$(bench_design)))
bench_start = $(word 2,$(subst -, ,$(bench_design)))
bench_plusargs = +test=$(*F) +cases=$(BENCH_CASES_$(bench_grade)) +period_ns=$(BENCH_PERIOD_$(bench_grade))

$(BENCH_ALL)/%.result: SIM_THREADS := 1
$(BENCH_ALL)/%.result: FORCE
	@mkdir -p $(@D)
	@started=$$(date +%s); status=0; \
	if [ -z "$(BENCH_PERIOD_$(bench_grade))" ]; then echo "FAIL $*: no grade $(bench_grade)"; exit 1; fi; \
	if [ "$(bench_design)" = rtl ]; then \
	  test -x $(BENCH)/obj/Vpcc_tb || { echo "FAIL $*: no bench $(BENCH)/obj/Vpcc_tb"; exit 1; }; \
	  $(BENCH)/obj/Vpcc_tb +verilator+quiet +verilator+seed+$(BENCH_SEED) $(bench_plusargs) > $(@D)/$(*F).log 2>&1 || status=$$?; \
	else \
	  case "$(bench_netlist) $(bench_start)" in \
	    "lane unknown"|"lane ones"|"lane random"|"top unknown"|"top ones"|"top random") ;; \
	    *) echo "FAIL $*: no netlist and start $(bench_design)"; exit 1;; \
	  esac; \
	  for file in $$(grep -v '^-' $(BENCH_ALL)/$(bench_netlist).f); do \
	    test -f $$file || { echo "FAIL $*: no file $$file"; exit 1; }; \
	  done; \
	  $(call simulate_netlist,$(BENCH_ALL)/$(bench_netlist).f,pcc_tb,$(bench_plusargs),$(@D)/$(*F).log,$(bench_start)) \
	    || status=$$?; \
	fi; \
	$(call bench_verdict,$(@D)/$(*F).log,$$status,$(*F),$(bench_grade),$$(( $$(date +%s) - started )))

# A run must fail on a lane netlist whose out_valid is stuck at 0, in the
# lane's place and under the top's netlist, and on a netlist that is missing.
# The netlists are named in the recipe only, because check-cases runs this
# with its own thread count, which would start synthesis again.
BENCH_ALL_CASES := $(BENCH)/all_cases

bench-all-case:
	@for netlist in $(BENCH_LANE_NETLIST) $(BENCH_TOP_NETLIST); do \
	  test -f $$netlist || { echo "FAIL bench_all_case no netlist $$netlist, run make synth-pcc_lane synth-tridymite_pcc"; exit 1; }; \
	done
	@mkdir -p $(BENCH_ALL_CASES)
	@tclsh tests/cases/bench_lane_valid_stuck.tcl $(BENCH_LANE_NETLIST) $(BENCH_ALL_CASES)/pcc_lane_valid_stuck.v
	@$(call bench_all_lists,$(BENCH_ALL_CASES)/stuck,$(BENCH_ALL_CASES)/pcc_lane_valid_stuck.v,$(BENCH_TOP_NETLIST))
	@$(call bench_all_lists,$(BENCH_ALL_CASES)/missing,$(BENCH_ALL_CASES)/missing/pcc_lane.v,$(BENCH_TOP_NETLIST))
	@failed=0; \
	for design in lane-unknown top-unknown; do \
	  result=$(BENCH_ALL_CASES)/stuck/base/$$design/workload.result; \
	  if $(MAKE) --no-print-directory BENCH_ALL=$(BENCH_ALL_CASES)/stuck $$result > $(BENCH_ALL_CASES)/$$design.out 2>&1; then \
	    cat $(BENCH_ALL_CASES)/$$design.out; echo "FAIL bench_all_case the $$design run passed a lane without out_valid"; failed=1; \
	  elif ! grep -q "^FAIL base/$$design *workload .*(exit [0-9]*, clk_dsp $(BENCH_PERIOD_base) ns)" $(BENCH_ALL_CASES)/$$design.out \
	    || ! grep -q '^BENCH FAIL' $(BENCH_ALL_CASES)/stuck/base/$$design/workload.log; then \
	    cat $(BENCH_ALL_CASES)/$$design.out; echo "FAIL bench_all_case the $$design run failed for another reason"; failed=1; \
	  else \
	    grep -m 1 '^FAIL' $(BENCH_ALL_CASES)/$$design.out; echo "  $$design: failed as expected, out_valid stuck"; \
	  fi; \
	done; \
	result=$(BENCH_ALL_CASES)/missing/base/lane-unknown/workload.result; \
	if $(MAKE) --no-print-directory BENCH_ALL=$(BENCH_ALL_CASES)/missing $$result > $(BENCH_ALL_CASES)/missing.out 2>&1; then \
	  cat $(BENCH_ALL_CASES)/missing.out; echo "FAIL bench_all_case the run passed without a lane netlist"; failed=1; \
	elif ! grep -q "^FAIL base/lane-unknown/workload: no file $(BENCH_ALL_CASES)/missing/pcc_lane.v$$" $(BENCH_ALL_CASES)/missing.out; then \
	  cat $(BENCH_ALL_CASES)/missing.out; echo "FAIL bench_all_case the run without a lane netlist failed for another reason"; failed=1; \
	else \
	  grep -m 1 '^FAIL' $(BENCH_ALL_CASES)/missing.out; echo "  missing lane netlist: failed as expected"; \
	fi; \
	test $$failed -eq 0; \
	echo "PASS bench_all_case the runs failed the stuck out_valid in both netlist designs and the missing netlist"

# Planted faults of the runs' lane reset, test-mode reset and wrap cases. Each
# is a sed script in tests/cases on a copy of one RTL file, and its run must
# fail with the line given.
BENCH_FAULTS := lane_open_late read_in_flight_kept lane_ack_late test_release_late unsigned_stamps
BENCH_FAULT_CASES := $(BENCH)/cases

BENCH_FAULT_FILE_lane_open_late := pcc_lane_control
BENCH_FAULT_RUN_lane_open_late := reset_lane
BENCH_FAULT_LINE_lane_open_late := ^ERROR .*APB rd_err 0x11c .*slverr 0, expected

BENCH_FAULT_FILE_read_in_flight_kept := pcc_regs_dsp
BENCH_FAULT_RUN_read_in_flight_kept := reset_lane
BENCH_FAULT_LINE_read_in_flight_kept := ^ERROR .*APB rd_err 0x1dc

BENCH_FAULT_FILE_lane_ack_late := pcc_snapshot
BENCH_FAULT_RUN_lane_ack_late := reset_lane
BENCH_FAULT_LINE_lane_ack_late := ^ERROR .*APB rd 0x19c .*slverr 1, expected

BENCH_FAULT_FILE_test_release_late := pcc_reset_sync
BENCH_FAULT_RUN_test_release_late := reset_dsp
BENCH_FAULT_LINE_test_release_late := ^ERROR .*lane 0: first out_valid after the release at frame 1131 in frame 1140 phase 5

BENCH_FAULT_FILE_unsigned_stamps := pcc_clock_reset
BENCH_FAULT_RUN_unsigned_stamps := stamps
BENCH_FAULT_LINE_unsigned_stamps := ^APB .* rd 0x034: 0x0000000e

bench-cases: $(foreach fault,$(BENCH_FAULTS),$(BENCH_FAULT_CASES)/$(fault).verdict)
	@cat $^
	@echo "PASS bench_cases the runs failed all $(words $(BENCH_FAULTS)) planted faults"

# One planted fault: copy the RTL, plant the fault, build the bench on it and
# see its run fail on the line given
$(BENCH_FAULT_CASES)/%.verdict: FORCE
	@rm -rf $(BENCH_FAULT_CASES)/$* $@
	@mkdir -p $(BENCH_FAULT_CASES)/$*/rtl
	@cp $(BENCH_RTL) $(BENCH_FAULT_CASES)/$*/rtl/
	@sed -f tests/cases/bench_$*.sed rtl/$(BENCH_FAULT_FILE_$*).sv > $(BENCH_FAULT_CASES)/$*/rtl/$(BENCH_FAULT_FILE_$*).sv
	@if cmp -s rtl/$(BENCH_FAULT_FILE_$*).sv $(BENCH_FAULT_CASES)/$*/rtl/$(BENCH_FAULT_FILE_$*).sv; then \
	  echo "FAIL bench_case_$* the fault was never planted"; exit 1; fi
	@echo "bench_case_$*: rtl/$(BENCH_FAULT_FILE_$*).sv with tests/cases/bench_$*.sed, run $(BENCH_FAULT_RUN_$*)"
	@$(MAKE) --no-print-directory bench-build BENCH=$(BENCH_FAULT_CASES)/$* \
	  BENCH_RTL="$(addprefix $(BENCH_FAULT_CASES)/$*/rtl/,$(notdir $(BENCH_RTL)))"
	@log=$(BENCH_FAULT_CASES)/$*/logs/$(BENCH_FAULT_RUN_$*).log; \
	if $(MAKE) --no-print-directory bench-run BENCH=$(BENCH_FAULT_CASES)/$* TEST=$(BENCH_FAULT_RUN_$*) \
	  BENCH_RTL="$(addprefix $(BENCH_FAULT_CASES)/$*/rtl/,$(notdir $(BENCH_RTL)))" > $(BENCH_FAULT_CASES)/$*/run.out 2>&1; then \
	  cat $(BENCH_FAULT_CASES)/$*/run.out; echo "FAIL bench_case_$* the run passed the planted fault"; exit 1; \
	fi; \
	grep -m 6 '^ERROR\|^MISMATCH' $$log | sed 's/^/  /'; \
	if ! grep -q '$(BENCH_FAULT_LINE_$*)' $$log; then \
	  echo "FAIL bench_case_$* the run failed, but not on its new check, log $$log"; exit 1; \
	fi; \
	echo "PASS bench_case_$* $(BENCH_FAULT_RUN_$*) failed the planted fault on its new check" | tee $@

# The reset cases of release 1.8 on release 1.7's RTL: the RTL with the three
# files that release 1.8 changed taken from release 1.7's commit. Release 1.7
# seeds a frame earlier after every rst_dsp_n, so the runs are written by the
# model with release 1.7's settings copy (--fault settings_at_release). Each
# run must pass up to the mark of its new case and fail after it on the line
# given, and the goal fails if a run passes.
BENCH_1_7 := $(BENCH)/release_1_7
BENCH_1_7_COMMIT := 11fe339
BENCH_1_7_FILES := pcc_apb_regs pcc_regs_dsp pcc_fusion_loop
BENCH_1_7_RUNS := reset_dsp reset_ref reset_apb
BENCH_1_7_RTL = $(addprefix $(BENCH_1_7)/rtl/,$(notdir $(BENCH_RTL)))

BENCH_1_7_MARK_reset_dsp := settings_race
BENCH_1_7_LINE_reset_dsp := ^ERROR .*APB rd 0x01c
BENCH_1_7_MARK_reset_ref := short_ref
BENCH_1_7_LINE_reset_ref := ^ERROR .*APB rd 0x024 .*got 0x00000035
BENCH_1_7_MARK_reset_apb := presetn_cut
BENCH_1_7_LINE_reset_apb := ^ERROR .*APB rd 0x024 .*got 0x00000010

bench-cases-1-7:
	@rm -rf $(BENCH_1_7) && mkdir -p $(BENCH_1_7)/rtl
	@cp $(BENCH_RTL) $(BENCH_1_7)/rtl/
	@for file in $(BENCH_1_7_FILES); do \
	  git show $(BENCH_1_7_COMMIT):rtl/$$file.sv > $(BENCH_1_7)/rtl/$$file.sv \
	    || { echo "FAIL bench_cases_1_7 no rtl/$$file.sv at $(BENCH_1_7_COMMIT)"; exit 1; }; \
	  ! cmp -s rtl/$$file.sv $(BENCH_1_7)/rtl/$$file.sv \
	    || { echo "FAIL bench_cases_1_7 rtl/$$file.sv is the same at $(BENCH_1_7_COMMIT)"; exit 1; }; \
	done
	@echo "bench_cases_1_7: $(BENCH_1_7_RUNS) on the RTL with $(BENCH_1_7_FILES) of $(BENCH_1_7_COMMIT)"
	@$(MODEL_PYTHON) model/generate.py --fault settings_at_release --no-variants --out $(BENCH_1_7)/cases \
	  $(BENCH_1_7_RUNS) > $(BENCH_1_7)/generate.log 2>&1 || { tail -5 $(BENCH_1_7)/generate.log; exit 1; }
	@$(MAKE) --no-print-directory bench-build BENCH=$(BENCH_1_7) BENCH_RTL="$(BENCH_1_7_RTL)"
	@failed=0; \
	for run in $(BENCH_1_7_RUNS); do \
	  case $$run in \
	    reset_dsp) mark='$(BENCH_1_7_MARK_reset_dsp)'; line='$(BENCH_1_7_LINE_reset_dsp)';; \
	    reset_ref) mark='$(BENCH_1_7_MARK_reset_ref)'; line='$(BENCH_1_7_LINE_reset_ref)';; \
	    *) mark='$(BENCH_1_7_MARK_reset_apb)'; line='$(BENCH_1_7_LINE_reset_apb)';; \
	  esac; \
	  log=$(BENCH_1_7)/logs/$$run.log; \
	  if $(MAKE) --no-print-directory bench-run BENCH=$(BENCH_1_7) BENCH_CASES=$(BENCH_1_7)/cases TEST=$$run \
	    BENCH_RTL="$(BENCH_1_7_RTL)" > $(BENCH_1_7)/$$run.out 2>&1; then \
	    cat $(BENCH_1_7)/$$run.out; echo "FAIL bench_case_1_7_$$run the run passed on release 1.7's RTL"; failed=1; continue; \
	  fi; \
	  if awk -v mark="$$mark" -v line="$$line" \
	    '/^MARK / { if ($$2 == mark) marked = 1; next } \
	     !marked && /^(MISMATCH|ERROR)/ { early = 1 } \
	     marked && $$0 ~ line { print "  " $$0; found = 1; exit } \
	     END { exit !(found && !early) }' $$log; then \
	    grep '^SUMMARY [0-9]' $$log | sed 's/^/  /'; \
	    echo "PASS bench_case_1_7_$$run failed in its case $$mark and nowhere before it"; \
	  else \
	    grep -m 4 '^MARK\|^MISMATCH\|^ERROR' $$log | sed 's/^/  /'; \
	    echo "FAIL bench_case_1_7_$$run did not fail on '$$line' in its case $$mark alone, log $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0; \
	echo "PASS bench_cases_1_7 all $(words $(BENCH_1_7_RUNS)) runs failed their new cases on release 1.7's RTL"

# The reads at the release of rst_dsp_n on release 1.8's RTL: the RTL with the
# two bridge files taken from release 1.8's commit, on the committed runs,
# since the mend moves no seed. Each run must pass up to the mark of its new
# case and fail after it on the 16-cycle bound. The read after presetn with
# settings owed (reset_apb, owed_settings) completes within the bound on
# release 1.8's RTL too, so reset_apb is not among these runs.
BENCH_1_8 := $(BENCH)/release_1_8
BENCH_1_8_COMMIT := 221c34d
BENCH_1_8_FILES := pcc_apb_regs pcc_regs_dsp
BENCH_1_8_RUNS := reset_dsp
BENCH_1_8_RTL = $(addprefix $(BENCH_1_8)/rtl/,$(notdir $(BENCH_RTL)))
BENCH_1_8_MARK_reset_dsp := access_at_release
BENCH_1_8_LINE := ^ERROR .*APB rd 0x[0-9a-f]* .*not complete after 16 pclk cycles$$

bench-cases-1-8:
	@rm -rf $(BENCH_1_8) && mkdir -p $(BENCH_1_8)/rtl
	@cp $(BENCH_RTL) $(BENCH_1_8)/rtl/
	@for file in $(BENCH_1_8_FILES); do \
	  git show $(BENCH_1_8_COMMIT):rtl/$$file.sv > $(BENCH_1_8)/rtl/$$file.sv \
	    || { echo "FAIL bench_cases_1_8 no rtl/$$file.sv at $(BENCH_1_8_COMMIT)"; exit 1; }; \
	  ! cmp -s rtl/$$file.sv $(BENCH_1_8)/rtl/$$file.sv \
	    || { echo "FAIL bench_cases_1_8 rtl/$$file.sv is the same at $(BENCH_1_8_COMMIT)"; exit 1; }; \
	done
	@echo "bench_cases_1_8: $(BENCH_1_8_RUNS) of $(BENCH_CASES) on the RTL with $(BENCH_1_8_FILES) of $(BENCH_1_8_COMMIT)"
	@$(MAKE) --no-print-directory bench-build BENCH=$(BENCH_1_8) BENCH_RTL="$(BENCH_1_8_RTL)"
	@failed=0; \
	for run in $(BENCH_1_8_RUNS); do \
	  case $$run in \
	    reset_dsp) mark='$(BENCH_1_8_MARK_reset_dsp)';; \
	    *) echo "FAIL bench_case_1_8_$$run has no case"; failed=1; continue;; \
	  esac; \
	  log=$(BENCH_1_8)/logs/$$run.log; \
	  if $(MAKE) --no-print-directory bench-run BENCH=$(BENCH_1_8) TEST=$$run \
	    BENCH_RTL="$(BENCH_1_8_RTL)" > $(BENCH_1_8)/$$run.out 2>&1; then \
	    cat $(BENCH_1_8)/$$run.out; echo "FAIL bench_case_1_8_$$run the run passed on release 1.8's RTL"; failed=1; continue; \
	  fi; \
	  if awk -v mark="$$mark" -v line='$(BENCH_1_8_LINE)' \
	    '/^MARK / { if ($$2 == mark) marked = 1; next } \
	     !marked && /^(MISMATCH|ERROR)/ { early = 1 } \
	     marked && $$0 ~ line { print "  " $$0; found = 1; exit } \
	     END { exit !(found && !early) }' $$log; then \
	    grep '^SUMMARY [0-9]' $$log | sed 's/^/  /'; \
	    echo "PASS bench_case_1_8_$$run failed in its case $$mark and nowhere before it"; \
	  else \
	    grep -m 4 '^MARK\|^MISMATCH\|^ERROR' $$log | sed 's/^/  /'; \
	    echo "FAIL bench_case_1_8_$$run did not fail on the 16-cycle bound in its case $$mark alone, log $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0; \
	echo "PASS bench_cases_1_8 all $(words $(BENCH_1_8_RUNS)) runs failed their new cases on release 1.8's RTL"

# File list of the bench, rewritten only when the list changes. The bench
# depends on it and not on the design description, so that an edit of the
# description's runs or clocks rebuilds nothing.
$(BENCH)/Vpcc_tb.inputs: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_DEFINES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "bench file list changed, $@"; fi

$(BENCH)/obj/Vpcc_tb: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH)/Vpcc_tb.inputs
	@mkdir -p $(BENCH)
	@echo "verilator: building $@, log $(BENCH)/build.log"
	@verilator --binary --timing -j $(BENCH_THREADS) --quiet-stats \
	  --timescale 1ns/1ps -DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) -Wno-fatal -Wno-SPECIFYIGN \
	  --top-module pcc_tb -Mdir $(BENCH)/obj -o Vpcc_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH)/build.log 2>&1 \
	  || { tail -30 $(BENCH)/build.log; exit 1; }

# Run one test: make bench-run TEST=workload
bench-run: $(BENCH)/obj/Vpcc_tb
	@test -n "$(TEST)" || { echo "bench-run needs TEST=name"; exit 1; }
	@mkdir -p $(BENCH)/logs
	@start=$$(date +%s.%N); \
	status=0; \
	$(BENCH)/obj/Vpcc_tb +verilator+quiet +verilator+seed+$(BENCH_SEED) +test=$(TEST) +cases=$(BENCH_CASES) \
	  +period_ns=$(BENCH_PERIOD) > $(BENCH)/logs/$(TEST).log 2>&1 || status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	last=$$(grep -v '^- ' $(BENCH)/logs/$(TEST).log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BENCH)/logs/$(TEST).log; then \
	  printf 'PASS %-10s %6.1f s\n' $(TEST) $$seconds; \
	else \
	  printf 'FAIL %-10s %6.1f s (exit %d), log %s\n' $(TEST) $$seconds $$status $(BENCH)/logs/$(TEST).log; \
	  grep -m 12 'MISMATCH\|ERROR\|%Error' $(BENCH)/logs/$(TEST).log || true; \
	  exit 1; \
	fi

# Four-state runs in the simulator, whose command line is bound in tools/tools.mk
bench-sim: $(BENCH)/sim.f
	$(if $(value simulate_bench),,$(error tools/tools.mk binds no simulate_bench))
	@mkdir -p $(BENCH)/sim
	@failed=0; \
	for test in $(or $(TEST),$(BENCH_TESTS)); do \
	  status=0; \
	  $(call simulate_bench,$(BENCH)/sim.f,pcc_tb,+test=$$test +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD),$(BENCH)/sim/$$test.log) \
	    || status=$$?; \
	  last=$$(tail -1 $(BENCH)/sim/$$test.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $$test"; \
	  else echo "FAIL $$test (exit $$status), log $(BENCH)/sim/$$test.log"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

$(BENCH)/sim.f: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH)/Vpcc_tb.inputs
	@mkdir -p $(@D)
	@{ echo '-DFUNCTIONAL'; for file in $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES); do echo $$file; done; } > $@

bench-clean:
	rm -rf $(BENCH)/obj $(BENCH)/logs $(BENCH)/sim $(BENCH)/sim.f $(BENCH)/build.log $(BENCH)/Vpcc_tb.inputs

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(BENCH_GOALS)),)
.DEFAULT_GOAL :=
endif
