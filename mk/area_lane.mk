# Lane area by function, placed slack by register group and unit proofs

.PHONY: area-pcc_lane slack-groups-pcc_lane

# Cells of the synthesized lane by function, from the register cones
area-pcc_lane: $(LANE)/1_synth.v
	@echo "lane area by function, report $(LANE)/reports/1_synth_functions.txt"
	@python3 scripts/lane_area.py --netlist $< --lef $(CELL_LEF) $(SRAM_LEF) \
	  --liberty $(CELL_LIB_slow) $(SRAM_LIB_slow) --stage $(LANE)/synth/stages/sums.v \
	  > $(LANE)/reports/1_synth_functions.txt
	@sed -n '/^UNITS/,/^$$/p' $(LANE)/reports/1_synth_functions.txt

# Worst setup slack of each register group after detailed placement
slack-groups-pcc_lane: $(LANE)/4_place.odb
	@echo "placed slack by register group, report $(LANE)/reports/4_place_groups.txt"
	@export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE) CHECK_STAGE=4_place CHECK_REPORT=$(LANE)/reports/4_place_groups.txt; \
	  $(call layout,scripts/endpoint_slack.tcl,$(LANE)/logs/4_place_groups.log)
	@head -25 $(LANE)/reports/4_place_groups.txt

# Equivalence of a changed unit with the same unit at the reference commit,
# whose RTL is release 1.4.1's. The reference is the old unit's RTL, the
# candidate the new unit synthesized alone. UNIT_PLANT names a sed script
# that plants a fault in the candidate's copy.
UNIT_REFERENCE_COMMIT ?= 3ba042f
UNIT_PROOF ?= $(FLOW)/unit_proof
UNIT_PERIOD := 7.716
UNIT_PLANT ?=
unit_sources_pcc_farrow := rtl/pcc_pkg.sv rtl/pcc_clock_gate.sv rtl/pcc_farrow.sv
unit_sources_pcc_rotator := rtl/pcc_pkg.sv rtl/pcc_clock_gate.sv rtl/pcc_sine_rom.sv rtl/pcc_rotator.sv
unit_sources_pcc_lms := rtl/pcc_pkg.sv rtl/pcc_clock_gate.sv rtl/pcc_lms.sv
unit_sources_pcc_subtract := rtl/pcc_pkg.sv rtl/pcc_clock_gate.sv rtl/pcc_subtract.sv
unit_sources_pcc_snapshot := rtl/pcc_pkg.sv rtl/pcc_clock_gate.sv rtl/pcc_sram_1p512x32.sv rtl/pcc_snapshot.sv
unit_libraries_pcc_snapshot := $(CELL_LIB_slow) $(SRAM_LIB_slow)
unit_sources_pcc_lane = $(LANE_RTL)
# Units that the lane feeds only in a certain way are proved inside an
# envelope that does the same, from tests/cases
unit_envelope_pcc_farrow := tests/cases/pcc_farrow_envelope.sv
unit_reset_pcc_farrow := rst_n
# Relations between the registers that a change replaces, as proof hints
unit_relations_pcc_farrow := farrow_relations
unit_reset_pcc_lms := rst_n
unit_clocks_pcc_lane := clk_lane clk_ref
unit_libraries_pcc_lane := $(CELL_LIB_slow) $(SRAM_LIB_slow)

UNIT_PROOFS := proof-unit-pcc_farrow proof-unit-pcc_rotator proof-unit-pcc_lms proof-unit-pcc_subtract \
  proof-unit-pcc_snapshot proof-unit-pcc_lane

.PHONY: $(UNIT_PROOFS) proof-unit-case
$(UNIT_PROOFS): proof-unit-%:
	@dir=$(UNIT_PROOF)/$*; rm -rf $$dir; mkdir -p $$dir/reference $$dir/candidate $$dir/inputs $$dir/synth; \
	echo "proof of $* against commit $(UNIT_REFERENCE_COMMIT), folder $$dir"; \
	for file in $(unit_sources_$*); do \
	  git show $(UNIT_REFERENCE_COMMIT):$$file > $$dir/reference/$$(basename $$file) || exit 1; \
	  cp $$file $$dir/candidate/; \
	done; \
	$(if $(UNIT_PLANT),echo "planting $(UNIT_PLANT) in the candidate"; sed -i -f $(UNIT_PLANT) $$dir/candidate/*.sv;) \
	top=$(if $(unit_envelope_$*),$(basename $(notdir $(unit_envelope_$*))),$*); \
	echo "reference of the old $* as $$top"; \
	$(call equivalence_reference,$$top,$$dir/inputs/reference.v,,$(or $(unit_libraries_$*),$(CELL_LIB_slow)),$(addprefix $$dir/reference/,$(notdir $(unit_sources_$*))) $(unit_envelope_$*)) \
	  || { tail -5 $$dir/inputs/reference.v.log; exit 1; }; \
	echo "synthesis of the new $* as $$top"; \
	export SYNTH_TOP=$$top SYNTH_OUT=$$dir/synth SYNTH_THREADS=$(THREADS) SYNTH_LIBERTY="$(or $(unit_libraries_$*),$(CELL_LIB_slow))" \
	  SYNTH_LEF="$(CELL_LEF) $(SRAM_LEF)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_PERIOD=$(UNIT_PERIOD) \
	  SYNTH_FILES="$(addprefix $$dir/candidate/,$(notdir $(unit_sources_$*))) $(unit_envelope_$*)"; \
	$(call synthesize_unit,$$dir/synth/synth); \
	cp $$dir/synth/$$top.v $$dir/inputs/netlist.v; cp -r $$dir/synth/stages $$dir/inputs/stages; \
	$(if $(unit_relations_$*),echo "relations of the changed registers in $$dir/inputs/$(RELATIONS_FILE)"; \
	  $(call $(unit_relations_$*),$$dir/inputs/reference.v,$$dir/inputs/netlist.v) > $$dir/inputs/$(RELATIONS_FILE) || exit 1;) \
	$(call unit_proof_job,$$top,$(or $(unit_libraries_$*),$(CELL_LIB_slow)),$(or $(unit_clocks_$*),clk),$$dir/inputs/reference.v.findings,$(unit_reset_$*),$(if $(unit_relations_$*),inputs/$(RELATIONS_FILE))) \
	  > $$dir/job.yaml; \
	echo "proof, log $$dir/proof.log"; \
	status=0; $(call equivalence,$$dir,job.yaml,proof.log) || status=$$?; \
	$(call equivalence_summary,$$dir/proof.log) || true; \
	exit $$status

# The proof must find a read acknowledged a cycle early in the snapshot unit,
# which no change of release 1.5 touches
proof-unit-case:
	@if $(MAKE) --no-print-directory proof-unit-pcc_snapshot UNIT_PROOF=$(UNIT_PROOF)/case \
	  UNIT_PLANT=tests/cases/unit_proof_early_ack.sed; then \
	  echo "FAIL proof_unit_case the proof passed the early acknowledge"; exit 1; \
	fi
	@$(call equivalence_differs,$(UNIT_PROOF)/case/pcc_snapshot/proof.log) \
	  || { echo "FAIL proof_unit_case the proof failed for another reason"; exit 1; }
	@echo "PASS proof_unit_case the proof found the early acknowledge"
