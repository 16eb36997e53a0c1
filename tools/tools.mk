# Tool bindings for the flow

# Commands
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Synthesis of one level. The caller exports the SYNTH_* variables.
synthesize = { $(SYNTHESIS) --run-record $(1).run.json tools/synth.tcl > $(1).log 2>&1 \
  || { tail -20 $(1).log; echo "failed: synthesis, log $(1).log"; exit 1; }; }

# Synthesis of one unit for its proof. The caller exports the SYNTH_* variables.
synthesize_unit = { $(SYNTHESIS) tools/unit_synth.tcl > $(1).log 2>&1 \
  || { tail -20 $(1).log; echo "failed: synthesis of a unit, log $(1).log"; exit 1; }; }

# Equivalence job of one unit against an older one: top, libraries, clocks,
# reference findings, reset input or nothing, relations file or nothing
unit_proof_job = tclsh tools/unit_proof_job.tcl $(1) "$(2)" "$(3)" $(THREADS) $(4) "$(5)" $(6)

# Relations of the Farrow's accumulator of release 1.4 and release 1.5: reference, netlist
farrow_relations = python3 tools/farrow_relations.py $(1) $(2)

# Equivalence reference of one level, without the ports that scan adds:
# top, output, ports, libraries, sources, black boxes and defines if any
equivalence_reference = $(SYNTHESIS) ref --top $(1) --threads $(THREADS) \
  $(foreach port,$(3),--remove-port $(port)) $(foreach lib,$(4),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) \
  $(foreach define,$(7),-D $(define)) \
  --findings $(2).findings -o $(2) $(5) > $(2).log 2>&1

# Equivalence job file: top, libraries, clocks, reference findings
equivalence_job = tclsh tools/proof_job.tcl $(1) "$(2)" "$(3)" $(THREADS) $(4)

# Job file of a proof from reset between two versions of a level whose
# registers need not pair: top, libraries, clocks, resets, reference
# findings, budget in seconds
sequential_job = tclsh tools/sequential_proof_job.tcl $(1) "$(2)" "$(3)" "$(4)" $(THREADS) $(5) $(6)

# A layout script in batch, which may fail. The caller exports the FLOW_* variables.
layout_run = mkdir -p $(dir $(2)) && $(LAYOUT) -exit -threads $(THREADS) $(1) > $(2) 2>&1

# A layout script that stops the recipe when it fails
layout = { $(call layout_run,$(1),$(2)) || { tail -20 $(2); echo "failed: $(1), log $(2)"; exit 1; }; }

# The same, with its log held to the flow's rules
layout_checked = $(call layout,$(1),$(2)) && { tools/check_layout_log.sh $(2) || exit 1; }

# A four-state simulation: file list, top, plusargs, log
SIM_THREADS ?= 4
simulate_bench = $(SIMULATOR) sim -f $(1) --top $(2) --threads $(SIM_THREADS) $(3) > $(4) 2>&1

# Equivalence proof from a job file. The tool refuses paths through links, so
# it runs in the job's real folder.
equivalence = (cd $$(realpath $(1)) && $(EQUIVALENCE) --config $(2) > $(3) 2>&1)

# The lines of a proof's log that give its verdict and where it found a
# difference or no partner: log
equivalence_summary = grep -E 'Verdict|Found difference|registers without partner' $(1) | sed 's/^.*\] //'

# Whether a proof's log ends on a difference found, rather than another failure: log
equivalence_differs = grep -q 'Verdict: NOT-EQUIVALENT' $(1)

# A netlist run with the kit's cell models and without their timing: file
# list, top, plusargs, log, start of the cells' flops (unknown, ones or random)
netlist_start_unknown :=
netlist_start_ones := -initreg 1
netlist_start_random := -initreg random:1
simulate_netlist = $(SIMULATOR) sim -f $(1) --top $(2) --threads $(SIM_THREADS) -nospecify $(netlist_start_$(5)) $(3) > $(4) 2>&1

# Job of a proof from reset that writes its witness: base job, trace file
witness_job = { cat $(1); echo "report_json: report.json"; echo "trace_vcd: $(2)"; }

# Job of a proof from reset with relations between the changed registers:
# base job, relations file (in the job's folder), trace file
related_job = tclsh tools/related_proof_job.tcl $(1) $(2) $(3)

# Name of a relations file in a proof's inputs folder
RELATIONS_FILE := relations.lec

# Relations of the fusion datapath of release 1.4 and release 1.5: reference, netlist
fusion_relations = python3 tools/fusion_relations.py $(1) $(2)

# A witness of the top's proof as replay columns: waves, folder, memory order
witness_columns = python3 tools/witness_replay.py convert $(1) --out $(2) --memory-order $(3)

# Two replays of a witness compared tick by tick: traces
witness_compare = python3 tools/witness_replay.py compare $(1) $(2)
