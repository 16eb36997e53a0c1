# Area of the top's own logic by function

AREA := $(PRODUCT_BUILD)/area
# Netlist to attribute, by default the top's synthesized netlist of this
# checkout. Its synthesis stages beside it give the products' shapes.
AREA_NETLIST ?= $(FLOW)/tridymite_pcc/1_synth.v
AREA_WORDS ?= $(dir $(AREA_NETLIST))synth/stages/words.v
AREA_TITLE ?= Top's own logic by function

.PHONY: area-tridymite_pcc area-tridymite_pcc-case

area-tridymite_pcc: $(AREA_NETLIST)
	@mkdir -p $(AREA)
	@echo "area by function of $(AREA_NETLIST), tables in $(AREA)/tridymite_pcc.rst"
	@python3 scripts/area_by_function_top.py $(AREA_NETLIST) --lef $(CELL_LEF) $(SRAM_LEF) \
	  --lane-rtl rtl/pcc_lane.sv --words $(AREA_WORDS) --title "$(AREA_TITLE)" > $(AREA)/tridymite_pcc.rst

# The attribution must fail on a register that its table does not know
area-tridymite_pcc-case:
	@mkdir -p $(AREA)
	@echo "area by function of tests/cases/area_unknown_register.v"
	@if python3 scripts/area_by_function_top.py tests/cases/area_unknown_register.v --lef $(CELL_LEF) $(SRAM_LEF) \
	  --lane-rtl rtl/pcc_lane.sv > $(AREA)/case.rst 2> $(AREA)/case.log; then \
	  echo "FAIL area_case the attribution passed an unknown register"; exit 1; \
	fi
	@grep -q '^FAIL area_by_function_top: 1 register groups without a class, first u_fusion.u_loop.spare_total' $(AREA)/case.rst \
	  || { echo "FAIL area_case the attribution failed for another reason, see $(AREA)/case.rst"; exit 1; }
	@echo "PASS area_case the attribution failed the unknown register"

# Equivalence of the top's synthesized netlist with the top's RTL at an
# earlier commit, from reset, with the lanes as black boxes. Registers need
# not pair, since a change may move or remove them.
AREA_PROOF := $(AREA)/proof
AREA_PROOF_COMMIT ?= 3ba042f
AREA_PROOF_BUDGET ?= 1800
AREA_PROOF_LIBS := $(CELL_LIB_slow) $(SRAM_LIB_slow)
# Netlist to prove, with its synthesis stages beside it as hints
AREA_PROOF_NETLIST ?= $(FLOW)/tridymite_pcc/1_synth.v

.PHONY: proof-area-tridymite_pcc

$(AREA_PROOF)/golden/files.f: FORCE
	@mkdir -p $(AREA_PROOF)/golden
	@rm -rf $(AREA_PROOF)/golden/rtl
	git archive $(AREA_PROOF_COMMIT) rtl designs/tridymite_pcc.json | tar -x -C $(AREA_PROOF)/golden
	@python3 -c 'import json; print(*json.load(open("$(AREA_PROOF)/golden/designs/tridymite_pcc.json"))["files"], sep="\n")' \
	  | sed 's|^|$(AREA_PROOF)/golden/|' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(AREA_PROOF)/inputs/reference.v: $(AREA_PROOF)/golden/files.f
	@mkdir -p $(@D)
	@echo "equivalence reference of tridymite_pcc at $(AREA_PROOF_COMMIT)"
	@$(call equivalence_reference,tridymite_pcc,$@,,$(AREA_PROOF_LIBS),$$(cat $<),pcc_lane) \
	  || { tail -5 $@.log; exit 1; }

$(AREA_PROOF)/inputs/netlist.v: $(AREA_PROOF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
	rm -rf $(@D)/stages && cp -r $(dir $<)synth/stages $(@D)/stages

$(AREA_PROOF)/job.yaml: tools/sequential_proof_job.tcl $(AREA_PROOF)/inputs/reference.v
	$(call sequential_job,tridymite_pcc,$(AREA_PROOF_LIBS),clk_dsp clk_ref pclk,rst_dsp_n rst_ref_n presetn,$(AREA_PROOF)/inputs/reference.v.findings,$(AREA_PROOF_BUDGET)) > $@

proof-area-tridymite_pcc: $(AREA_PROOF)/inputs/reference.v $(AREA_PROOF)/inputs/netlist.v $(AREA_PROOF)/job.yaml
	@echo "equivalence of the synthesized tridymite_pcc with its RTL at $(AREA_PROOF_COMMIT), log $(AREA_PROOF)/proof.log"
	@status=0; $(call equivalence,$(AREA_PROOF),job.yaml,proof.log) || status=$$?; \
	grep -E 'Verdict|diagnosis' $(AREA_PROOF)/proof.log | cut -c1-400 | tail -8; \
	exit $$status

# The changed units in lockstep with the same units at AREA_PROOF_COMMIT, on
# random inputs at the ends of their ranges, compared before every rising
# edge. Each bench fails on its planted fault, a sed script on a copy of the
# design's unit.
UNIT_LOCKSTEP := $(AREA)/unit_lockstep
UNIT_LOCKSTEP_SEEDS ?= 1 2 3 4
UNIT_LOCKSTEP_CYCLES ?= 500000
UNIT_MODULES_fusion := pcc_fusion pcc_fusion_correlator pcc_fusion_combiner pcc_fusion_power pcc_fusion_loop
UNIT_MODULES_control := pcc_clock_reset pcc_lane_control
UNIT_SHARED := rtl/pcc_pkg.sv rtl/pcc_clock_gate.sv rtl/pcc_reset_sync.sv rtl/pcc_sram_1p256x32.sv
UNIT_FAULT_FILE_fusion := pcc_fusion_correlator
UNIT_FAULT_FILE_control := pcc_clock_reset

.PHONY: check-unit-lockstep check-unit-lockstep-case

# Reference copy of one unit's modules, renamed: unit
define unit_reference
	@mkdir -p $(UNIT_LOCKSTEP)/$(1)/reference
	git archive $(AREA_PROOF_COMMIT) $(foreach module,$(UNIT_MODULES_$(1)),rtl/$(module).sv) | tar -x -C $(UNIT_LOCKSTEP)/$(1)/reference
	@for module in $(UNIT_MODULES_$(1)); do \
	  sed -E 's/\b($(subst $(space),|,$(UNIT_MODULES_$(1))))\b/\1_reference/g' $(UNIT_LOCKSTEP)/$(1)/reference/rtl/$$module.sv \
	    > $(UNIT_LOCKSTEP)/$(1)/reference/$${module}_reference.sv; \
	done
endef
space := $(subst ,, )

# Build one bench: unit, folder, design files
define unit_build
	@mkdir -p $(2)
	@echo "verilator: building $(2)/Vunit, log $(2)/build.log"
	@verilator --binary --timing -j $(BENCH_THREADS) --quiet-stats --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-SPECIFYIGN \
	  --top-module unit_lockstep_$(1) -Mdir $(2)/obj -o Vunit $(BENCH_MODELS) $(UNIT_SHARED) $(3) \
	  $(foreach module,$(UNIT_MODULES_$(1)),$(UNIT_LOCKSTEP)/$(1)/reference/$(module)_reference.sv) \
	  tests/cases/unit_lockstep_$(1).sv > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# Run one unit's bench over every seed: unit
define unit_run
	$(call unit_reference,$(1))
	$(call unit_build,$(1),$(UNIT_LOCKSTEP)/$(1)/design,$(foreach module,$(UNIT_MODULES_$(1)),rtl/$(module).sv))
	@rm -f $(UNIT_LOCKSTEP)/$(1)/design/seed*.log
	@failed=0; for seed in $(UNIT_LOCKSTEP_SEEDS); do \
	  log=$(UNIT_LOCKSTEP)/$(1)/design/seed$$seed.log; \
	  $(UNIT_LOCKSTEP)/$(1)/design/obj/Vunit +seed=$$seed +cycles=$(UNIT_LOCKSTEP_CYCLES) > $$log 2>&1 || true; \
	  grep -E '^(lockstep|PASS|FAIL)' $$log || echo "FAIL unit_lockstep_$(1) seed $$seed no verdict, log $$log"; \
	  grep -q "^PASS unit_lockstep_$(1) seed $$seed$$" $$log || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "FAIL unit_lockstep_$(1) $$failed of $(words $(UNIT_LOCKSTEP_SEEDS)) seeds"; exit 1; }
endef

.PHONY: unit-lockstep-fusion unit-lockstep-control unit-lockstep-case-fusion unit-lockstep-case-control

unit-lockstep-fusion:
	$(call unit_run,fusion)

unit-lockstep-control:
	$(call unit_run,control)

check-unit-lockstep: unit-lockstep-fusion unit-lockstep-control
	@echo "PASS check_unit_lockstep fusion and control, seeds $(UNIT_LOCKSTEP_SEEDS), $(UNIT_LOCKSTEP_CYCLES) cycles each"

# Each bench must fail on a copy of its unit with the planted fault
check-unit-lockstep-case: unit-lockstep-case-fusion unit-lockstep-case-control
	@echo "PASS check_unit_lockstep_case both benches failed their planted faults"

# A copy of one unit with its planted fault: unit
define unit_case
	$(call unit_reference,$(1))
	@mkdir -p $(UNIT_LOCKSTEP)/$(1)/case
	@sed -f tests/cases/unit_lockstep_$(1)_fault.sed rtl/$(UNIT_FAULT_FILE_$(1)).sv > $(UNIT_LOCKSTEP)/$(1)/case/$(UNIT_FAULT_FILE_$(1)).sv
	@if cmp -s rtl/$(UNIT_FAULT_FILE_$(1)).sv $(UNIT_LOCKSTEP)/$(1)/case/$(UNIT_FAULT_FILE_$(1)).sv; then \
	  echo "FAIL unit_lockstep_case_$(1) the fault was never planted"; exit 1; \
	fi
	$(call unit_build,$(1),$(UNIT_LOCKSTEP)/$(1)/case,$(foreach module,$(UNIT_MODULES_$(1)),\
	  $(if $(filter $(module),$(UNIT_FAULT_FILE_$(1))),$(UNIT_LOCKSTEP)/$(1)/case/$(module).sv,rtl/$(module).sv)))
	@log=$(UNIT_LOCKSTEP)/$(1)/case/seed1.log; rm -f $$log; \
	$(UNIT_LOCKSTEP)/$(1)/case/obj/Vunit +seed=1 +cycles=100000 > $$log 2>&1 || true; \
	grep -q '^FAIL unit_lockstep_$(1) seed 1, [1-9]' $$log \
	  || { echo "FAIL unit_lockstep_case_$(1) the bench passed the planted fault, log $$log"; exit 1; }; \
	grep -E '^FAIL' $$log; echo "  $(1): the planted fault differs, as expected"
endef

unit-lockstep-case-fusion:
	$(call unit_case,fusion)

unit-lockstep-case-control:
	$(call unit_case,control)
