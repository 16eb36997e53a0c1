# Witness of the top's change 1 and its replay

WITNESS := build/witness

# Change 1 of the top's area recovery alone: the RTL of commit 3ba042f with
# the fusion files of commit 8b39ccd, which holds all three changes
WITNESS_CHANGE_COMMIT := 8b39ccd
WITNESS_CHANGE_FILES := pcc_fusion_correlator pcc_fusion_combiner pcc_fusion pcc_fusion_power
WITNESS_CHANGE := $(WITNESS)/change1
WITNESS_CHANGE_NETLIST := $(WITNESS_CHANGE)/flow/tridymite_pcc/1_synth.v

# Top files of the replay, without the lanes, which the proof boxes
WITNESS_TOP_FILES := pcc_pkg pcc_regs_pkg pcc_sync pcc_reset_sync pcc_clock_gate pcc_sram_1p256x32 \
  pcc_fusion_correlator pcc_fusion_power pcc_fusion_combiner pcc_fusion_loop pcc_fusion pcc_refin \
  pcc_lane_control pcc_clock_reset pcc_regs_dsp pcc_apb_regs tridymite_pcc
WITNESS_CELLS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
WITNESS_STUBS := tests/cases/witness_lane_stub.sv tests/cases/witness_memory_stub.sv tests/cases/witness_replay_tb.sv

.PHONY: synth-witness-change proof-witness witness-replay witness-replay-case proof-related

$(WITNESS_CHANGE)/rtl/files.f: FORCE
	@mkdir -p $(WITNESS_CHANGE)
	@rm -rf $(WITNESS_CHANGE)/rtl
	git archive $(AREA_PROOF_COMMIT) rtl | tar -x -C $(WITNESS_CHANGE)
	@for file in $(WITNESS_CHANGE_FILES); do \
	  git show $(WITNESS_CHANGE_COMMIT):rtl/$$file.sv > $(WITNESS_CHANGE)/rtl/$$file.sv; \
	done
	@python3 -c 'import json; print(*json.load(open("designs/tridymite_pcc.json"))["files"], sep="\n")' \
	  | sed 's|^rtl/|$(WITNESS_CHANGE)/rtl/|' > $@

# Synthesize change 1 alone with the top's own goal, in a flow folder of its own
synth-witness-change: $(WITNESS_CHANGE)/rtl/files.f
	@echo "synthesis of change 1 alone, netlist $(WITNESS_CHANGE_NETLIST)"
	@$(MAKE) --no-print-directory synth-tridymite_pcc FLOW=$(WITNESS_CHANGE)/flow TOP_RTL="$$(paste -sd' ' $<)"

# Prove change 1 against commit 3ba042f and keep the witness's waves
WITNESS_PROOF := $(WITNESS)/proof

proof-witness: synth-witness-change
	@$(MAKE) --no-print-directory $(AREA_PROOF)/inputs/reference.v $(AREA_PROOF)/job.yaml
	@rm -rf $(WITNESS_PROOF) && mkdir -p $(WITNESS_PROOF)/inputs
	cp $(AREA_PROOF)/inputs/reference.v* $(WITNESS_PROOF)/inputs/
	cp $(WITNESS_CHANGE_NETLIST) $(WITNESS_PROOF)/inputs/netlist.v
	cp -r $(dir $(WITNESS_CHANGE_NETLIST))synth/stages $(WITNESS_PROOF)/inputs/stages
	@$(call witness_job,$(AREA_PROOF)/job.yaml,witness.vcd) > $(WITNESS_PROOF)/job.yaml
	@echo "proof of change 1 from reset, log $(WITNESS_PROOF)/proof.log"
	@status=0; $(call equivalence,$(WITNESS_PROOF),job.yaml,proof.log) || status=$$?; \
	$(call equivalence_summary,$(WITNESS_PROOF)/proof.log) | cut -c1-300; \
	test -s $(WITNESS_PROOF)/witness.vcd || { echo "FAIL proof_witness no witness written (exit $$status)"; exit 1; }

# Replay one design on the witness: name, RTL folder, memory order, clock
# order (inputs or clocks first in a tick), all shell words
witness_run = { \
  list=$(WITNESS)/replay/$(1).$(3).f; trace=$(WITNESS)/replay/$(1).$(3).$(4).trace; \
  { echo -DFUNCTIONAL; printf '%s\n' $(WITNESS_CELLS); echo +incdir+$(WITNESS)/columns_$(3); \
    for file in $(WITNESS_TOP_FILES); do echo $(2)/$$file.sv; done; printf '%s\n' $(WITNESS_STUBS); } > $$list; \
  echo "replay of $(1), memories in $(3) order, $(4) first"; \
  $(call simulate_bench,$$list,witness_replay_tb,+trace=$$trace $$(test $(4) = clocks && echo +clocks_first),$${trace%.trace}.log) \
    || { tail -5 $${trace%.trace}.log; echo "FAIL witness_replay $(1) did not run"; exit 1; }; }

WITNESS_VCD ?= $(WITNESS_PROOF)/witness.vcd
WITNESS_ORDERS := source.inputs source.clocks name.inputs name.clocks

# Replay the witness on release 1.4.1's top, change 1 alone and this
# checkout's top, with both orders of the memories' outputs in the witness
# and both orders of clocks and inputs in a tick
witness-replay: $(WITNESS_CHANGE)/rtl/files.f
	@test -s $(WITNESS_VCD) || { echo "FAIL witness_replay no witness at $(WITNESS_VCD), run make proof-witness"; exit 1; }
	@rm -rf $(WITNESS)/replay $(WITNESS)/golden && mkdir -p $(WITNESS)/replay $(WITNESS)/golden
	@git archive $(AREA_PROOF_COMMIT) rtl | tar -x -C $(WITNESS)/golden
	@$(call witness_columns,$(WITNESS_VCD),$(WITNESS)/columns_source,source)
	@$(call witness_columns,$(WITNESS_VCD),$(WITNESS)/columns_name,name) > /dev/null
	@for design in golden:$(WITNESS)/golden/rtl change:$(WITNESS_CHANGE)/rtl release:rtl; do \
	  for memories in source name; do for clocks in inputs clocks; do \
	    $(call witness_run,$${design%%:*},$${design#*:},$$memories,$$clocks); \
	  done; done; \
	done
	@failed=0; for order in $(WITNESS_ORDERS); do for design in change release; do \
	  echo "golden against $$design, $$order"; \
	  $(call witness_compare,$(WITNESS)/replay/golden.$$order.trace,$(WITNESS)/replay/$$design.$$order.trace) \
	    || failed=$$((failed + 1)); \
	done; done; \
	test $$failed -eq 0 && echo "PASS witness_replay no difference on the witness's inputs" \
	  || { echo "FAIL witness_replay $$failed replays differ"; exit 1; }

# The replay must see a fault planted in a copy of change 1
witness-replay-case: $(WITNESS_CHANGE)/rtl/files.f
	@test -s $(WITNESS_VCD) || { echo "FAIL witness_replay_case no witness at $(WITNESS_VCD)"; exit 1; }
	@rm -rf $(WITNESS)/replay_case && mkdir -p $(WITNESS)/replay_case $(WITNESS)/replay
	@cp -r $(WITNESS_CHANGE)/rtl $(WITNESS)/replay_case/rtl
	@sed -i -f tests/cases/witness_replay_fault.sed $(WITNESS)/replay_case/rtl/pcc_fusion_power.sv
	@if cmp -s $(WITNESS_CHANGE)/rtl/pcc_fusion_power.sv $(WITNESS)/replay_case/rtl/pcc_fusion_power.sv; then \
	  echo "FAIL witness_replay_case the fault was never planted"; exit 1; \
	fi
	@test -d $(WITNESS)/golden/rtl || { mkdir -p $(WITNESS)/golden && git archive $(AREA_PROOF_COMMIT) rtl | tar -x -C $(WITNESS)/golden; }
	@$(call witness_columns,$(WITNESS_VCD),$(WITNESS)/columns_source,source)
	@$(call witness_run,golden,$(WITNESS)/golden/rtl,source,inputs)
	@$(call witness_run,case,$(WITNESS)/replay_case/rtl,source,inputs)
	@if $(call witness_compare,$(WITNESS)/replay/golden.source.inputs.trace,$(WITNESS)/replay/case.source.inputs.trace); then \
	  echo "FAIL witness_replay_case the replay missed the planted fault"; exit 1; \
	fi
	@echo "PASS witness_replay_case the replay found the planted fault"

# Prove change 1 again with the relations of the changed fusion registers
WITNESS_RELATED := $(WITNESS)/related

proof-related: synth-witness-change
	@$(MAKE) --no-print-directory $(AREA_PROOF)/inputs/reference.v $(AREA_PROOF)/job.yaml
	@rm -rf $(WITNESS_RELATED) && mkdir -p $(WITNESS_RELATED)/inputs
	cp $(AREA_PROOF)/inputs/reference.v* $(WITNESS_RELATED)/inputs/
	cp $(WITNESS_CHANGE_NETLIST) $(WITNESS_RELATED)/inputs/netlist.v
	cp -r $(dir $(WITNESS_CHANGE_NETLIST))synth/stages $(WITNESS_RELATED)/inputs/stages
	@$(call fusion_relations,$(WITNESS_RELATED)/inputs/reference.v,$(WITNESS_RELATED)/inputs/netlist.v) \
	  > $(WITNESS_RELATED)/inputs/$(RELATIONS_FILE)
	@$(call related_job,$(AREA_PROOF)/job.yaml,inputs/$(RELATIONS_FILE),related.vcd) > $(WITNESS_RELATED)/job.yaml
	@echo "proof of change 1 with the relations, log $(WITNESS_RELATED)/proof.log"
	@status=0; $(call equivalence,$(WITNESS_RELATED),job.yaml,proof.log) || status=$$?; \
	$(call equivalence_summary,$(WITNESS_RELATED)/proof.log) | cut -c1-300; \
	exit $$status
