# Lockstep runs of the long-window derivative against release 1.6

# The derivative's RTL, read with its design entry's defines, against release
# 1.6's RTL with the mends of the bridge and the loop of releases 1.8 and 1.9, on the base
# product's thirteen runs and data at the base grade.
# Every port must be equal but for the differences listed in
# LOCKSTEP_LONG_DIFFERENCES, each with its cause.
LOCKSTEP_LONG := $(CHECKS)/lockstep_long
LOCKSTEP_LONG_COMMIT ?= aa62251
LOCKSTEP_LONG_DESIGN := designs/tridymite_pcc_long.json
LOCKSTEP_LONG_RTL := $(shell python3 -c 'import json; print(*json.load(open("$(LOCKSTEP_LONG_DESIGN)"))["files"])')
LOCKSTEP_LONG_DEFINES := $(shell python3 -c 'import json; print(*json.load(open("$(LOCKSTEP_LONG_DESIGN)")).get("defines", []))')
LOCKSTEP_LONG_CHANGES ?= tb/pcc_lockstep_long_changes.txt
LOCKSTEP_LONG_DIFFERENCES ?= tb/pcc_lockstep_long_differences.txt
LOCKSTEP_LONG_RUNS = $(BENCH_ALL_TESTS)
LOCKSTEP_LONG_GRADE := base

# Address bits of the window wrapper in the derivative and in release 1.6,
# which the probe prints from the simulated designs
LOCKSTEP_LONG_WINDOW_BITS := 10 9
LOCKSTEP_LONG_PROBE := tb/pcc_lockstep_window_probe.sv

# Runs at a time, each on one simulator thread
LOCKSTEP_LONG_JOBS ?= 3

# Every failing difference and APB mismatch up to this many is printed in full
LOCKSTEP_LONG_DETAILS := 200

# Ports alone. LOCKSTEP_LONG_REGISTERS=1 also compares the registers that
# both RTLs hold under one name and shape, which check-lockstep-long-registers
# does against its own list.
LOCKSTEP_LONG_REGISTERS ?=
LOCKSTEP_LONG_REGISTER_DIFFERENCES := tb/pcc_lockstep_long_register_differences.txt

# Kit models and views of both designs' SRAMs, whichever product is built
LOCKSTEP_LONG_MODELS := $(BENCH_MODELS) $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
LOCKSTEP_LONG_SRAMS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist
LOCKSTEP_LONG_LIBERTY := $(CELL_LIB_slow) $(foreach sram,$(LOCKSTEP_LONG_SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

LOCKSTEP_LONG_GOALS := check-lockstep-long check-lockstep-long-registers check-lockstep-long-case lockstep-long-reference \
  lockstep-long-sources
.PHONY: $(LOCKSTEP_LONG_GOALS)

lockstep-long-reference:
	@mkdir -p $(LOCKSTEP_LONG)
	@$(call lockstep_copy,$(LOCKSTEP_LONG_COMMIT),,$(LOCKSTEP_LONG)/reference)

# Comparison list of the derivative against the reference: table, output
# folder, design files
lockstep_long_signals = mkdir -p $(2); echo "comparison list with $(1), log $(2)/signals.log"; \
  python3 scripts/lockstep_registers.py --design-files $(3) --design-defines $(LOCKSTEP_LONG_DEFINES) \
    --reference-list $(LOCKSTEP_LONG)/reference/files.f --changes $(1) \
    $(if $(filter 1,$(LOCKSTEP_LONG_REGISTERS)),--registers) \
    --liberty $(LOCKSTEP_LONG_LIBERTY) \
    --work $(2)/elaborate --out $(2)/include/pcc_lockstep_signals.svh > $(2)/signals.log 2>&1 || { tail -5 $(2)/signals.log; exit 1; }; \
  grep -E '^(  [a-z0-9]|    (port|bits|unit|lane port) |PASS|FAIL)' $(2)/signals.log

lockstep-long-sources: lockstep-long-reference
	@$(call lockstep_long_signals,$(LOCKSTEP_LONG_CHANGES),$(LOCKSTEP_LONG),$(LOCKSTEP_LONG_RTL))

# File list of both designs, the lockstep bench and the probe: list, design
# files
lockstep_long_list = { echo -DFUNCTIONAL; $(foreach define,$(LOCKSTEP_LONG_DEFINES),echo -D$(define);) \
  echo +incdir+$(LOCKSTEP_LONG)/include; \
  for file in $(LOCKSTEP_LONG_MODELS) $(2) $$(cat $(LOCKSTEP_LONG)/reference/files.f) $(BENCH_SOURCES) \
    tb/pcc_lockstep_tb.sv $(LOCKSTEP_LONG_PROBE); do echo $$file; done; } > $(1)

LOCKSTEP_LONG_VERDICTS = $(foreach run,$(LOCKSTEP_LONG_RUNS),$(LOCKSTEP_LONG)/$(LOCKSTEP_LONG_GRADE)/$(run).verdict)

# One run, judged by the lockstep check alone: [CASE/]GRADE/RUN.verdict, from
# the list run.f that the goal has written beside the grade's folder
lockstep_long_grade = $(notdir $(*D))
$(LOCKSTEP_LONG)/%.verdict: SIM_THREADS := 1
$(LOCKSTEP_LONG)/%.verdict: FORCE
	@mkdir -p $(@D)
	@$(call lockstep_run,$(dir $(@D))run.f,pcc_lockstep_tb,$(*F),$(@D)/$(*F).log,+lockstep_details=$(LOCKSTEP_LONG_DETAILS),$(lockstep_long_grade),$(LOCKSTEP_LONG)/reference); \
	tclsh scripts/check_lockstep.tcl $(@D)/$(*F).log $$(cat $(@D)/$(*F).log.status) $(*F) > $@ || true; \
	$(call lockstep_grade,$(*F),$(lockstep_long_grade),$(@D)/$(*F).log) \
	  || echo "FAIL lockstep_$(*F) the log shows no run at the $(lockstep_long_grade) grade, log $(@D)/$(*F).log" >> $@; \
	grep -E '^(PASS|FAIL) ' $@ | tail -1 || echo "FAIL lockstep_$(*F) no verdict, see $@"

# Every run, then the differences of all of them against the list
check-lockstep-long: lockstep-long-sources
	@test "$(PRODUCT)" = base || { echo "FAIL check-lockstep-long runs on the base product's runs and data: give PRODUCT=base"; exit 1; }
	@$(call lockstep_long_list,$(LOCKSTEP_LONG)/run.f,$(LOCKSTEP_LONG_RTL))
	@rm -f $(LOCKSTEP_LONG_VERDICTS)
	@echo "lockstep of the long-window derivative against $$(cat $(LOCKSTEP_LONG)/reference/commit): $(words $(LOCKSTEP_LONG_RUNS)) runs at the $(LOCKSTEP_LONG_GRADE) grade, $(LOCKSTEP_LONG_JOBS) at a time"
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(LOCKSTEP_LONG_JOBS) -Otarget $(LOCKSTEP_LONG_VERDICTS) || true; \
	echo "runs took $$(( $$(date +%s) - started )) s"
	@python3 scripts/check_lockstep_long.py --differences $(LOCKSTEP_LONG_DIFFERENCES) \
	  --folder $(LOCKSTEP_LONG)/$(LOCKSTEP_LONG_GRADE) --window-bits $(LOCKSTEP_LONG_WINDOW_BITS) $(LOCKSTEP_LONG_RUNS)

# The same runs with the registers compared, in a folder of their own
check-lockstep-long-registers:
	@$(MAKE) --no-print-directory check-lockstep-long LOCKSTEP_LONG_REGISTERS=1 LOCKSTEP_LONG=$(CHECKS)/lockstep_long_registers \
	  LOCKSTEP_LONG_DIFFERENCES=$(LOCKSTEP_LONG_REGISTER_DIFFERENCES)

# Planted case: the derivative's Farrow resampler reading the window with
# release 1.6's nine address bits, so that half of the window is read at the
# wrong word. Run on reset_apb, which writes more than 512 slots, it must
# fail against the committed list and against its own list with one line
# missing, a count changed or a line added, and pass against its own list.
LOCKSTEP_LONG_CASE := $(LOCKSTEP_LONG)/case
LOCKSTEP_LONG_CASE_RUN := reset_apb
LOCKSTEP_LONG_CASE_PLANT := tests/cases/lockstep_long_read_nine_bits.sed
LOCKSTEP_LONG_CASE_LIST := tests/cases/lockstep_long_read_nine_bits.txt
LOCKSTEP_LONG_CASE_DROPPED := u_lane2.out_valid
LOCKSTEP_LONG_CASE_EXTRA := signal $(LOCKSTEP_LONG_CASE_RUN) u_lane0.snap_rdata 60000.000 pclk rise 1 a difference that the plant does not make
LOCKSTEP_LONG_CASE_RTL := $(patsubst rtl/pcc_farrow.sv,$(LOCKSTEP_LONG_CASE)/rtl/pcc_farrow.sv,$(LOCKSTEP_LONG_RTL))

# Judge the planted run against a list, as one shell command: list, PASS or
# FAIL expected, pattern of the line that must show why, what it shows
lockstep_long_case_judge = echo "planted run against $(1)"; \
  status=0; python3 scripts/check_lockstep_long.py --differences $(1) --folder $(LOCKSTEP_LONG_CASE)/$(LOCKSTEP_LONG_GRADE) \
    --window-bits $(LOCKSTEP_LONG_WINDOW_BITS) $(LOCKSTEP_LONG_CASE_RUN) > $(1).verdict || status=$$?; \
  tail -1 $(1).verdict; \
  if [ $(2) = PASS ] && [ $$status -ne 0 ]; then echo "FAIL check_lockstep_long_case $(1) should pass"; exit 1; fi; \
  if [ $(2) = FAIL ] && [ $$status -eq 0 ]; then echo "FAIL check_lockstep_long_case $(1) should fail"; exit 1; fi; \
  grep -qE '$(3)' $(1).verdict || { echo "FAIL check_lockstep_long_case the verdict on $(1) does not show $(4)"; exit 1; }; \
  echo "  $(2) as expected, with $(4)"

check-lockstep-long-case: lockstep-long-sources
	@mkdir -p $(LOCKSTEP_LONG_CASE)/rtl $(LOCKSTEP_LONG_CASE)/lists
	@sed -f $(LOCKSTEP_LONG_CASE_PLANT) rtl/pcc_farrow.sv > $(LOCKSTEP_LONG_CASE)/rtl/pcc_farrow.sv
	@if cmp -s rtl/pcc_farrow.sv $(LOCKSTEP_LONG_CASE)/rtl/pcc_farrow.sv; then \
	  echo "FAIL check_lockstep_long_case $(LOCKSTEP_LONG_CASE_PLANT) changed nothing"; exit 1; \
	fi
	@echo "rtl/pcc_farrow.sv with $(LOCKSTEP_LONG_CASE_PLANT):"; diff rtl/pcc_farrow.sv $(LOCKSTEP_LONG_CASE)/rtl/pcc_farrow.sv | grep '^>' || true
	@$(call lockstep_long_list,$(LOCKSTEP_LONG_CASE)/run.f,$(LOCKSTEP_LONG_CASE_RTL))
	@rm -f $(LOCKSTEP_LONG_CASE)/$(LOCKSTEP_LONG_GRADE)/$(LOCKSTEP_LONG_CASE_RUN).verdict
	@$(MAKE) --no-print-directory $(LOCKSTEP_LONG_CASE)/$(LOCKSTEP_LONG_GRADE)/$(LOCKSTEP_LONG_CASE_RUN).verdict \
	  SIM_THREADS=$(LOCKSTEP_LONG_JOBS)
	@grep -v " $(subst .,\.,$(LOCKSTEP_LONG_CASE_DROPPED)) " $(LOCKSTEP_LONG_CASE_LIST) > $(LOCKSTEP_LONG_CASE)/lists/missing.txt
	@awk '$$1 == "signal" && !done { $$7 = $$7 + 1; done = 1 } { print }' $(LOCKSTEP_LONG_CASE_LIST) > $(LOCKSTEP_LONG_CASE)/lists/count.txt
	@{ cat $(LOCKSTEP_LONG_CASE_LIST); echo "$(LOCKSTEP_LONG_CASE_EXTRA)"; } > $(LOCKSTEP_LONG_CASE)/lists/extra.txt
	@cp -f $(LOCKSTEP_LONG_DIFFERENCES) $(LOCKSTEP_LONG_CASE)/lists/committed.txt
	@cp -f $(LOCKSTEP_LONG_CASE_LIST) $(LOCKSTEP_LONG_CASE)/lists/planted.txt
	@$(call lockstep_long_case_judge,$(LOCKSTEP_LONG_CASE)/lists/committed.txt,FAIL,^FAIL lockstep_long_$(LOCKSTEP_LONG_CASE_RUN) .*signal $(LOCKSTEP_LONG_CASE_RUN) u_lane0\.out_data .* seen but not listed,the lane ports seen but not listed)
	@$(call lockstep_long_case_judge,$(LOCKSTEP_LONG_CASE)/lists/planted.txt,PASS,^PASS check_lockstep_long ,every difference of the plant listed)
	@$(call lockstep_long_case_judge,$(LOCKSTEP_LONG_CASE)/lists/missing.txt,FAIL,^FAIL lockstep_long_$(LOCKSTEP_LONG_CASE_RUN) signal $(LOCKSTEP_LONG_CASE_RUN) $(subst .,\.,$(LOCKSTEP_LONG_CASE_DROPPED)) [0-9.]+ [a-z_]+ (rise|fall) [0-9]+ seen but not listed$$,$(LOCKSTEP_LONG_CASE_DROPPED) alone seen but not listed)
	@$(call lockstep_long_case_judge,$(LOCKSTEP_LONG_CASE)/lists/count.txt,FAIL,seen. but .* lists signal,a count that differs from the list)
	@$(call lockstep_long_case_judge,$(LOCKSTEP_LONG_CASE)/lists/extra.txt,FAIL,^FAIL lockstep_long_$(LOCKSTEP_LONG_CASE_RUN) signal $(LOCKSTEP_LONG_CASE_RUN) u_lane0\.snap_rdata .* listed in .* but not seen$$,a listed difference that the run does not show)
	@echo "PASS check_lockstep_long_case the planted read address failed against the committed list, a missing line, a changed count and an extra line, and passed its own list"
