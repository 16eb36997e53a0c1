# ECO of a change on the routed top

# The frozen sources stay as they are. Each patch in eco/ is applied to a copy
# in the build folder, from which the ECO's synthesis runs. Release 1.1 was
# built this way, and its patches are now part of the sources.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(wildcard rtl/*.sv)

ECO_GOALS := eco-src eco-synth eco-cones eco-route eco
.PHONY: $(ECO_GOALS)

# Patched copy of the sources -------------------------------------------------

$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_COPIED)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "FAIL eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-src: $(ECO_SRC)/patched

# Synthesis of the patched top -------------------------------------------------

ECO_TOP := $(ECO)/tridymite_pcc
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
$(ECO_RTL): $(ECO_SRC)/patched ;

$(ECO_TOP)/1_synth.inputs: $(ECO_RTL) constraints/tridymite_pcc_func.sdc tools/synth.tcl $(KIT_VIEWS) FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.inputs
	@echo "synthesis of the patched tridymite_pcc"
	rm -rf $(@D)/synth && mkdir -p $(@D)/reports $(@D)/synth
	@export SYNTH_TOP=tridymite_pcc SYNTH_OUT=$(@D)/synth SYNTH_THREADS=$(THREADS) \
	  SYNTH_LIBERTY="$(CELL_LIB_slow) $(SRAM_LIB_slow)" SYNTH_LEF="$(CELL_LEF) $(SRAM_LEF)" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_FILES="$(ECO_RTL)" \
	  SYNTH_SDC=constraints/tridymite_pcc_func.sdc SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_tridymite_pcc)" SYNTH_FLAT_NAMES="$(SYNTH_FLAT_NAMES_tridymite_pcc)"; \
	$(call synthesize,$(@D)/synth/synth)
	cp $(@D)/synth/tridymite_pcc.v $@
	tclsh flow/cell_counts.tcl $@ tridymite_pcc > $(@D)/reports/1_synth_cells.txt

eco-synth: $(ECO_TOP)/1_synth.v

# ECO on the released routed top ------------------------------------------------

# Fan-in cones of the changed registers in the patched netlist
$(ECO_TOP)/cones.inputs: $(ECO_TOP)/1_synth.v flow/eco_cones.tcl flow/tridymite_pcc/eco_setup.tcl $(LANE_VIEWS) FORCE
	$(call stamp,$(THREADS))

$(ECO_TOP)/cones.tcl: $(ECO_TOP)/cones.inputs
	@echo "fan-in cones of the patched registers"
	@export FLOW_LEVEL=tridymite_pcc FLOW_DIR=$(ECO_TOP) FLOW_LANE_VIEWS=$(LANE)/abstract \
	  ECO_NETLIST=$(ECO_TOP)/1_synth.v ECO_CONES=$@; \
	  $(call layout_checked,flow/eco_cones.tcl,$(ECO_TOP)/logs/eco_cones.log)
	@grep '^cones:' $(ECO_TOP)/logs/eco_cones.log

# The cones copied into the released database, placed, routed and filled
ECO_FLOW := flow/lib.tcl flow/eco.tcl flow/tridymite_pcc/eco.tcl flow/tridymite_pcc/setup.tcl flow/tridymite_pcc/eco_setup.tcl

$(ECO_TOP)/6_eco.inputs: $(ECO_TOP)/cones.tcl $(TOP)/6_final.odb $(TOP)/reports/scan_chains.txt $(ECO_FLOW) \
  constraints/tridymite_pcc_func.sdc \
  $(LIBS_BOTH) $(LANE_VIEWS) FORCE
	$(call stamp,$(THREADS))

$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v &: $(ECO_TOP)/6_eco.inputs
	@echo "ECO of tridymite_pcc"
	@export FLOW_LEVEL=tridymite_pcc FLOW_DIR=$(ECO_TOP) FLOW_LANE_VIEWS=$(LANE)/abstract \
	  ECO_START=$(TOP)/6_final.odb ECO_CONES=$(ECO_TOP)/cones.tcl; \
	  $(call layout_checked,flow/tridymite_pcc/eco.tcl,$(ECO_TOP)/logs/6_eco.log)
	@grep -E '^(added register|copied|removed|rerouted|router violations|antenna violations|cells:)' $(ECO_TOP)/logs/6_eco.log

# GDS with the lanes' own, and parasitics at each corner as for the released top
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(LANE)/6_final.gds $(LANE)/abstract/pcc_lane.lef flow/gds.py
	@echo "GDS of the ECO"
	@$(call merge_gds,$(ECO_TOP)/6_final.def,$@,$(ECO_TOP)/logs/8_gds.log,$(LANE)/abstract/pcc_lane.lef,$(LANE)/6_final.gds)

ECO_SPEFS := $(foreach corner,slow typ fast,$(ECO_TOP)/parasitics/tridymite_pcc_$(corner).spef)

$(ECO_TOP)/parasitics.inputs: $(ECO_TOP)/6_final.def $(LANE)/abstract/pcc_lane.lef flow/parasitics.tcl $(CELL_LEF) \
  $(SRAM_LEF) $(FLOW_RCX) FORCE
	$(call stamp,$(THREADS) $(FLOW_CAP_SCALE))

$(ECO_SPEFS) &: $(ECO_TOP)/parasitics.inputs
	@echo "parasitics of the ECO"
	@export FLOW_LEVEL=tridymite_pcc FLOW_DIR=$(ECO_TOP) FLOW_LANE_VIEWS=$(LANE)/abstract; \
	  $(call extract,$(ECO_TOP)/logs/7_parasitics.log)

.PHONY: eco-cones eco-route eco
eco-cones: $(ECO_TOP)/cones.tcl
eco-route: $(ECO_TOP)/6_final.odb
eco: $(ECO_TOP)/6_final.gds $(ECO_SPEFS)

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(ECO_GOALS)),)
.DEFAULT_GOAL :=
endif
