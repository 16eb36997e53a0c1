# Tridymite-PCC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# Threads of every synthesis, layout and proof step
THREADS ?= 8

# Product: base, or long for the long-window derivative, whose 1024-word
# reference window sits on the two-port 1024x32 SRAM. The derivative builds
# in a folder of its own from its own design entries, and is laid out and
# signed off at the base grade only, because its window read does not fit
# the fast grade's period.
PRODUCT ?= base
ifeq ($(PRODUCT),base)
PRODUCT_BUILD := build
PRODUCT_SUFFIX :=
WINDOW_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
LAYOUT_GRADE := fast
GRADES ?= base fast
else ifeq ($(PRODUCT),long)
PRODUCT_BUILD := build/long
PRODUCT_SUFFIX := _long
WINDOW_SRAM := RM_IHPSG13_2P_1024x32_c2_bm_bist
LAYOUT_GRADE := base
GRADES ?= base
else
$(error PRODUCT is base or long, not $(PRODUCT))
endif
export FLOW_PRODUCT := $(PRODUCT)
# Sign-off configurations of the product's two levels at the base grade, and
# the folders that their whole runs write
LANE_CONFIG := pcc_lane$(PRODUCT_SUFFIX)
TOP_CONFIG := tridymite_pcc$(PRODUCT_SUFFIX)

# Speed grade that the constraints read. The base product's layout is built
# against the fast grade, and each check that judges a grade sets its own.
export PCC_GRADE := $(LAYOUT_GRADE)

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
# Cell views as sign-off reads them, from the layout platform of the kit; the
# SRAMs' from the kit itself
CELL_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LIB_slow := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ := $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAMS := $(WINDOW_SRAM) RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEF := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
SRAM_LIB_slow := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_LIB_typ := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
SRAM_LIB_fast := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Sources. TAPS=N builds every step from a copy of the package with that
# many taps, in a build folder of its own.
TAPS ?=
PACKAGE := rtl/pcc_pkg$(PRODUCT_SUFFIX).sv
ifeq ($(TAPS),)
FLOW := $(PRODUCT_BUILD)/flow
PACKAGE_BUILT := $(PACKAGE)
else
FLOW := $(PRODUCT_BUILD)/flow/taps$(TAPS)
PACKAGE_BUILT := $(FLOW)/rtl/pcc_pkg.sv
endif
design_files = $(shell python3 -c 'import json; print(*json.load(open("designs/$(1)$(PRODUCT_SUFFIX).json"))["files"])')
design_defines = $(shell python3 -c 'import json; print(*json.load(open("designs/$(1)$(PRODUCT_SUFFIX).json")).get("defines", []))')
LANE_DEFINES := $(call design_defines,pcc_lane)
TOP_DEFINES := $(call design_defines,tridymite_pcc)
LANE_RTL ?= $(call design_files,pcc_lane)
TOP_RTL ?= $(call design_files,tridymite_pcc)
built_rtl = $(patsubst $(PACKAGE),$(PACKAGE_BUILT),$(1))

LANE := $(FLOW)/pcc_lane
TOP := $(FLOW)/tridymite_pcc

include tools/tools.mk

.PHONY: all flow lane top ci FORCE
all: flow
flow: lane top images
lane: route-pcc_lane views-pcc_lane gds-pcc_lane
top: route-tridymite_pcc parasitics-tridymite_pcc gds-tridymite_pcc

# Content of a step's inputs: the stamp changes only when a file or setting does
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1) $(PCC_GRADE)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Package copy for another tap count
$(FLOW)/rtl/pcc_pkg.sv: $(PACKAGE)
	@mkdir -p $(@D)
	sed -E 's/(parameter int TAPS = )[0-9]+/\1$(TAPS)/' $< > $@
	grep -q 'parameter int TAPS = $(TAPS);' $@

# Settings that every layout script reads
export FLOW_THREADS := $(THREADS)
export FLOW_CELL_LEF := $(CELL_LEF)
export FLOW_SRAM_LEF := $(SRAM_LEF)
export FLOW_LIB_slow := $(CELL_LIB_slow) $(SRAM_LIB_slow)
export FLOW_LIB_typ := $(CELL_LIB_typ) $(SRAM_LIB_typ)
export FLOW_LIB_fast := $(CELL_LIB_fast) $(SRAM_LIB_fast)
export FLOW_RC := $(KIT_PLATFORM)/setRC.tcl
export FLOW_RCX := $(KIT_PLATFORM)/rcx_patterns.rules
export FLOW_DONT_USE := $(DONT_USE)
# Sign-off's capacitance scaling of the kit's extraction rules by corner;
# resistance stays at nominal
export FLOW_CAP_SCALE := slow 1.12 typ 1 fast 0.88

# Parasitics of a routed level, one file a corner
level_spefs = $(foreach corner,slow typ fast,$(1)/parasitics/$(2)_$(corner).spef)
LANE_SPEFS = $(call level_spefs,$(LANE),pcc_lane)
TOP_SPEFS = $(call level_spefs,$(TOP),tridymite_pcc)

# Kit files that every step reads
KIT_VIEWS := $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_slow) $(SRAM_LIB_slow)
# Both corners, which repair behind the tree reads
LIBS_BOTH := $(CELL_LIB_slow) $(SRAM_LIB_slow) $(CELL_LIB_fast) $(SRAM_LIB_fast)

# Synthesis ------------------------------------------------------------------

SYNTH_SETTINGS = $(THREADS) $(DONT_USE) $(TAPS)

$(LANE)/1_synth.inputs: $(call built_rtl,$(LANE_RTL)) constraints/pcc_lane_func.sdc tools/synth.tcl $(KIT_VIEWS) FORCE
	$(call stamp,$(strip $(SYNTH_SETTINGS) $(LANE_DEFINES)))

$(FLOW)/tridymite_pcc/1_synth.inputs: $(call built_rtl,$(TOP_RTL)) constraints/tridymite_pcc_func.sdc tools/synth.tcl $(KIT_VIEWS) FORCE
	$(call stamp,$(strip $(SYNTH_SETTINGS) $(TOP_DEFINES)))

$(FLOW)/%/1_synth.v: $(FLOW)/%/1_synth.inputs
	@echo "synthesis of $*"
	rm -rf $(@D)/synth && mkdir -p $(@D)/reports $(@D)/synth
	@export SYNTH_TOP=$* SYNTH_OUT=$(@D)/synth SYNTH_THREADS=$(THREADS) \
	  SYNTH_LIBERTY="$(CELL_LIB_slow) $(SRAM_LIB_slow)" SYNTH_LEF="$(CELL_LEF) $(SRAM_LEF)" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_FILES="$(call built_rtl,$(SYNTH_RTL_$*))" \
	  SYNTH_SDC=constraints/$*_func.sdc SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_$*)" SYNTH_FLAT_NAMES="$(SYNTH_FLAT_NAMES_$*)" SYNTH_DEFINES="$(SYNTH_DEFINES_$*)"; \
	$(call synthesize,$(@D)/synth/synth)
	cp $(@D)/synth/$*.v $@
	tclsh flow/cell_counts.tcl $@ $* > $(@D)/reports/1_synth_cells.txt
	@sed -n '1,40p' $(@D)/reports/1_synth_cells.txt

SYNTH_RTL_pcc_lane = $(LANE_RTL)
SYNTH_RTL_tridymite_pcc = $(TOP_RTL)
SYNTH_DEFINES_pcc_lane = $(LANE_DEFINES)
SYNTH_DEFINES_tridymite_pcc = $(TOP_DEFINES)
SYNTH_BLACKBOX_tridymite_pcc := pcc_lane
SYNTH_FLAT_NAMES_tridymite_pcc := $(foreach lane,0 1 2 3,u_clock_reset.u_lane_gate$(lane).u_cell)

.PHONY: synth-pcc_lane synth-tridymite_pcc
synth-pcc_lane: $(LANE)/1_synth.v
synth-tridymite_pcc: $(FLOW)/tridymite_pcc/1_synth.v

# Lane layout ----------------------------------------------------------------

LANE_FLOW := flow/lib.tcl flow/scan.tcl flow/buffer_trees.tcl flow/spares.tcl flow/pcc_lane/setup.tcl

$(LANE)/2_floorplan.inputs: $(LANE)/1_synth.v $(LANE_FLOW) flow/floorplan.tcl flow/pcc_lane/floorplan.tcl \
  flow/pcc_lane/grid.tcl flow/tracks.tcl constraints/pcc_lane_func.sdc $(KIT_VIEWS) FORCE
	$(call stamp,$(THREADS))

$(LANE)/2_floorplan.odb $(LANE)/2_floorplan.def &: $(LANE)/2_floorplan.inputs
	@echo "floorplan of pcc_lane"
	@export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE) FLOW_NETLIST=$(LANE)/1_synth.v; \
	  $(call layout_checked,flow/floorplan.tcl,$(LANE)/logs/2_floorplan.log)

$(LANE)/3_place_global.inputs: $(LANE)/2_floorplan.odb $(LANE_FLOW) flow/place_global.tcl FORCE
	$(call stamp,$(THREADS))

$(LANE)/3_place_global.odb $(LANE)/3_place_global.def $(LANE)/3_place_global.v &: $(LANE)/3_place_global.inputs
	@echo "global placement of pcc_lane"
	@export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE); $(call layout_checked,flow/place_global.tcl,$(LANE)/logs/3_place_global.log)

$(LANE)/4_place.inputs: $(LANE)/3_place_global.odb $(LANE_FLOW) flow/place_detail.tcl FORCE
	$(call stamp,$(THREADS))

$(LANE)/4_place.odb $(LANE)/4_place.def $(LANE)/4_place.v &: $(LANE)/4_place.inputs
	@echo "detailed placement of pcc_lane"
	@export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE); $(call layout_checked,flow/place_detail.tcl,$(LANE)/logs/4_place.log)

$(LANE)/5_cts.inputs: $(LANE)/4_place.odb $(LANE_FLOW) flow/cts.tcl flow/pcc_lane/clock.tcl \
  constraints/pcc_lane_func.sdc $(LIBS_BOTH) FORCE
	$(call stamp,$(THREADS))

$(LANE)/5_cts.odb $(LANE)/5_cts.def $(LANE)/5_cts.v &: $(LANE)/5_cts.inputs
	@echo "clock trees of pcc_lane"
	@export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE); $(call layout_checked,flow/cts.tcl,$(LANE)/logs/5_cts.log)

$(LANE)/5_1_shift_hold.inputs: $(LANE)/5_cts.odb $(LANE_FLOW) flow/shift_hold.tcl constraints/pcc_lane_shift.sdc $(LIBS_BOTH) FORCE
	$(call stamp,$(THREADS))

$(LANE)/5_1_shift_hold.odb $(LANE)/5_1_shift_hold.def $(LANE)/5_1_shift_hold.v &: $(LANE)/5_1_shift_hold.inputs
	@echo "shift hold repair of pcc_lane"
	@export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE); $(call layout_checked,flow/shift_hold.tcl,$(LANE)/logs/5_1_shift_hold.log)

$(LANE)/6_route.inputs: $(LANE)/5_1_shift_hold.odb $(LANE_FLOW) flow/route.tcl constraints/pcc_lane_func.sdc $(LIBS_BOTH) FORCE
	$(call stamp,$(THREADS))

$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.v &: $(LANE)/6_route.inputs
	@echo "routing of pcc_lane"
	@export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE); $(call layout_checked,flow/route.tcl,$(LANE)/logs/6_route.log)

# Parasitics of the routed lane at each corner, extracted as sign-off
# extracts them
$(LANE)/parasitics.inputs: $(LANE)/6_final.def flow/parasitics.tcl $(CELL_LEF) $(SRAM_LEF) $(FLOW_RCX) FORCE
	$(call stamp,$(THREADS) $(FLOW_CAP_SCALE))

$(LANE_SPEFS) &: $(LANE)/parasitics.inputs
	@echo "parasitics of pcc_lane"
	@export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE); $(call extract,$(LANE)/logs/7_parasitics.log)

# The lane's views for the top, from the routed lane and its parasitics, one
# corner a session
LANE_VIEWS := $(LANE)/abstract/pcc_lane.lef $(foreach corner,slow typ fast,$(LANE)/abstract/pcc_lane_$(corner).lib)

$(LANE)/views.inputs: $(LANE)/6_final.odb $(LANE_SPEFS) flow/lib.tcl flow/abstract.tcl constraints/pcc_lane_func.sdc \
  $(CELL_LIB_typ) $(SRAM_LIB_typ) $(CELL_LIB_fast) $(SRAM_LIB_fast) FORCE
	$(call stamp,$(THREADS))

$(LANE_VIEWS) &: $(LANE)/views.inputs
	@echo "views of pcc_lane"
	@for corner in slow typ fast; do \
	  export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE) FLOW_CORNER=$$corner; \
	    $(call layout_checked,flow/abstract.tcl,$(LANE)/logs/7_views_$$corner.log); \
	done

$(LANE)/6_final.gds: $(LANE)/6_final.def flow/gds.py
	@echo "GDS of pcc_lane"
	@$(call merge_gds,$(LANE)/6_final.def,$@,$(LANE)/logs/8_gds.log,)

doc/images/pcc_lane$(PRODUCT_SUFFIX).png: $(LANE)/6_final.def flow/image.tcl
	@echo "picture of $@"
	@$(call draw_layout,$<,$@,$(LANE)/logs/9_image.log)

.PHONY: floorplan-pcc_lane place_global-pcc_lane place-pcc_lane cts-pcc_lane route-pcc_lane views-pcc_lane gds-pcc_lane
floorplan-pcc_lane: $(LANE)/2_floorplan.odb
place_global-pcc_lane: $(LANE)/3_place_global.odb
place-pcc_lane: $(LANE)/4_place.odb
cts-pcc_lane: $(LANE)/5_cts.odb
route-pcc_lane: $(LANE)/6_final.odb
views-pcc_lane: $(LANE_VIEWS)
gds-pcc_lane: $(LANE)/6_final.gds

# Top layout -----------------------------------------------------------------

TOP_FLOW := flow/lib.tcl flow/scan.tcl flow/buffer_trees.tcl flow/spares.tcl flow/tridymite_pcc/setup.tcl \
  flow/tridymite_pcc/crossings.tcl tools/wire_estimates.tcl

$(TOP)/2_floorplan.inputs: $(FLOW)/tridymite_pcc/1_synth.v $(LANE_VIEWS) $(TOP_FLOW) flow/floorplan.tcl \
  flow/tridymite_pcc/floorplan.tcl flow/tridymite_pcc/grid.tcl flow/tridymite_pcc/segments.tcl flow/tracks.tcl \
  constraints/tridymite_pcc_func.sdc $(KIT_VIEWS) FORCE
	$(call stamp,$(THREADS))

$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(TOP)/2_floorplan.inputs
	@echo "floorplan of tridymite_pcc"
	@export FLOW_LEVEL=tridymite_pcc FLOW_DIR=$(TOP) FLOW_LANE_VIEWS=$(LANE)/abstract FLOW_NETLIST=$(FLOW)/tridymite_pcc/1_synth.v; \
	  $(call layout_checked,flow/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

$(TOP)/3_place_global.inputs: $(TOP)/2_floorplan.odb $(TOP_FLOW) $(LANE_VIEWS) flow/place_global.tcl FORCE
	$(call stamp,$(THREADS))

$(TOP)/3_place_global.odb $(TOP)/3_place_global.def $(TOP)/3_place_global.v &: $(TOP)/3_place_global.inputs
	@echo "global placement of tridymite_pcc"
	@export FLOW_LEVEL=tridymite_pcc FLOW_DIR=$(TOP) FLOW_LANE_VIEWS=$(LANE)/abstract; \
	  $(call layout_checked,flow/place_global.tcl,$(TOP)/logs/3_place_global.log)

$(TOP)/4_place.inputs: $(TOP)/3_place_global.odb $(TOP_FLOW) $(LANE_VIEWS) flow/place_detail.tcl FORCE
	$(call stamp,$(THREADS))

$(TOP)/4_place.odb $(TOP)/4_place.def $(TOP)/4_place.v &: $(TOP)/4_place.inputs
	@echo "detailed placement of tridymite_pcc"
	@export FLOW_LEVEL=tridymite_pcc FLOW_DIR=$(TOP) FLOW_LANE_VIEWS=$(LANE)/abstract; \
	  $(call layout_checked,flow/place_detail.tcl,$(TOP)/logs/4_place.log)

$(TOP)/5_cts.inputs: $(TOP)/4_place.odb $(TOP_FLOW) $(LANE_VIEWS) flow/cts.tcl flow/tridymite_pcc/clock.tcl \
  constraints/tridymite_pcc_func.sdc $(LIBS_BOTH) FORCE
	$(call stamp,$(THREADS))

$(TOP)/5_cts.odb $(TOP)/5_cts.def $(TOP)/5_cts.v &: $(TOP)/5_cts.inputs
	@echo "clock trees of tridymite_pcc"
	@export FLOW_LEVEL=tridymite_pcc FLOW_DIR=$(TOP) FLOW_LANE_VIEWS=$(LANE)/abstract; \
	  $(call layout_checked,flow/cts.tcl,$(TOP)/logs/5_cts.log)

$(TOP)/5_1_shift_hold.inputs: $(TOP)/5_cts.odb $(TOP_FLOW) $(LANE_VIEWS) flow/shift_hold.tcl constraints/tridymite_pcc_shift.sdc \
  $(LIBS_BOTH) FORCE
	$(call stamp,$(THREADS))

$(TOP)/5_1_shift_hold.odb $(TOP)/5_1_shift_hold.def $(TOP)/5_1_shift_hold.v &: $(TOP)/5_1_shift_hold.inputs
	@echo "shift hold repair of tridymite_pcc"
	@export FLOW_LEVEL=tridymite_pcc FLOW_DIR=$(TOP) FLOW_LANE_VIEWS=$(LANE)/abstract; $(call layout_checked,flow/shift_hold.tcl,$(TOP)/logs/5_1_shift_hold.log)

$(TOP)/6_route.inputs: $(TOP)/5_1_shift_hold.odb $(TOP_FLOW) $(LANE_VIEWS) flow/route.tcl constraints/tridymite_pcc_func.sdc \
  $(LIBS_BOTH) FORCE
	$(call stamp,$(THREADS))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(TOP)/6_route.inputs
	@echo "routing of tridymite_pcc"
	@export FLOW_LEVEL=tridymite_pcc FLOW_DIR=$(TOP) FLOW_LANE_VIEWS=$(LANE)/abstract; \
	  $(call layout_checked,flow/route.tcl,$(TOP)/logs/6_route.log)

# Parasitics of the routed top at each corner, as for the lane
$(TOP)/parasitics.inputs: $(TOP)/6_final.def $(LANE)/abstract/pcc_lane.lef flow/parasitics.tcl $(CELL_LEF) $(SRAM_LEF) \
  $(FLOW_RCX) FORCE
	$(call stamp,$(THREADS) $(FLOW_CAP_SCALE))

$(TOP_SPEFS) &: $(TOP)/parasitics.inputs
	@echo "parasitics of tridymite_pcc"
	@export FLOW_LEVEL=tridymite_pcc FLOW_DIR=$(TOP) FLOW_LANE_VIEWS=$(LANE)/abstract; \
	  $(call extract,$(TOP)/logs/7_parasitics.log)

# The lanes' GDS goes into the top's
$(TOP)/6_final.gds: $(TOP)/6_final.def $(LANE)/6_final.gds $(LANE)/abstract/pcc_lane.lef flow/gds.py
	@echo "GDS of tridymite_pcc"
	@$(call merge_gds,$(TOP)/6_final.def,$@,$(TOP)/logs/8_gds.log,$(LANE)/abstract/pcc_lane.lef,$(LANE)/6_final.gds)

doc/images/tridymite_pcc$(PRODUCT_SUFFIX).png: $(TOP)/6_final.def flow/image.tcl $(LANE)/abstract/pcc_lane.lef
	@echo "picture of $@"
	@$(call draw_layout,$<,$@,$(TOP)/logs/9_image.log,$(LANE)/abstract/pcc_lane.lef)

.PHONY: floorplan-tridymite_pcc place_global-tridymite_pcc place-tridymite_pcc cts-tridymite_pcc route-tridymite_pcc \
  parasitics-tridymite_pcc gds-tridymite_pcc images
floorplan-tridymite_pcc: $(TOP)/2_floorplan.odb
place_global-tridymite_pcc: $(TOP)/3_place_global.odb
place-tridymite_pcc: $(TOP)/4_place.odb
cts-tridymite_pcc: $(TOP)/5_cts.odb
route-tridymite_pcc: $(TOP)/6_final.odb
gds-tridymite_pcc: $(TOP)/6_final.gds
parasitics-tridymite_pcc: $(TOP_SPEFS)
images: doc/images/pcc_lane$(PRODUCT_SUFFIX).png doc/images/tridymite_pcc$(PRODUCT_SUFFIX).png doc/images/pcc_lane$(PRODUCT_SUFFIX)_spares.png doc/images/tridymite_pcc$(PRODUCT_SUFFIX)_spares.png

# Pictures of both levels with their spare clusters in green
spares_picture = IMAGE_GDS=$(1) IMAGE_DEF=$(2) IMAGE_USED= IMAGE_OUT=$(3) IMAGE_WIDTH=$(4) IMAGE_HEIGHT=$(5) \
  IMAGE_CELL_LEF=$(KIT_PLATFORM)/lef/sg13g2_stdcell.lef klayout -zz -r flow/image_spares.py

doc/images/pcc_lane$(PRODUCT_SUFFIX)_spares.png: $(LANE)/6_final.gds $(LANE)/6_final.def flow/image_spares.py
	@$(call spares_picture,$<,$(LANE)/6_final.def,$@,640,600)

doc/images/tridymite_pcc$(PRODUCT_SUFFIX)_spares.png: $(TOP)/6_final.gds $(TOP)/6_final.def flow/image_spares.py
	@$(call spares_picture,$<,$(TOP)/6_final.def,$@,300,800)

# Checks for CI --------------------------------------------------------------

# The base product and the long-window derivative side by side, each with
# its own log; the derivative's log follows the base's.
.PHONY: ci ci-base ci-long
ci:
	@mkdir -p build/long
	@echo "the long-window derivative's checks run beside the base's, log build/long/ci.log"
	@$(MAKE) --no-print-directory PRODUCT=long ci-long > build/long/ci.log 2>&1 & long=$$!; \
	  status=0; $(MAKE) --no-print-directory PRODUCT=base ci-base || status=1; \
	  wait $$long || { echo "FAIL ci-long, log build/long/ci.log"; status=1; }; \
	  cat build/long/ci.log; exit $$status

# The lane through global placement, its floorplan check and its proof,
# and the top through global placement with its floorplan check. The early
# sign-off checks run at both grades.
ci-base: place_global-pcc_lane check-floorplan-pcc_lane check-floorplan-cases check-layout-log-case equivalence-pcc_lane \
  early-pcc_lane early-tridymite_pcc early-pcc_lane_fast early-tridymite_pcc_fast \
  check-floorplan-tridymite_pcc check-floorplan-top-case

# The derivative's lane through global placement, its floorplan check and
# its proof, the top through global placement with its floorplan check, and
# the early checks of both levels at the base grade
ci-long: place_global-pcc_lane check-floorplan-pcc_lane equivalence-pcc_lane early-pcc_lane early-tridymite_pcc \
  check-floorplan-tridymite_pcc

.PHONY: check-floorplan-pcc_lane check-floorplan-tridymite_pcc
check-floorplan-pcc_lane: $(LANE)/3_place_global.odb
	@echo "floorplan check of pcc_lane"
	@export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE); \
	  $(call layout,scripts/check_floorplan.tcl,$(LANE)/logs/check_floorplan.log)
	@grep -E '^(PASS|FAIL)' $(LANE)/logs/check_floorplan.log

check-floorplan-tridymite_pcc: $(TOP)/3_place_global.odb
	@echo "floorplan check of tridymite_pcc"
	@export FLOW_LEVEL=tridymite_pcc FLOW_DIR=$(TOP) FLOW_LANE_VIEWS=$(LANE)/abstract; \
	  $(call layout,scripts/check_floorplan.tcl,$(TOP)/logs/check_floorplan.log)
	@grep -E '^(PASS|FAIL)' $(TOP)/logs/check_floorplan.log

# The floorplan check must fail on the bad case, at each fault planted in it
.PHONY: check-floorplan-cases
check-floorplan-cases: $(LANE)/3_place_global.odb
	@echo "floorplan check on tests/cases/floorplan_bad_lane.tcl"
	@if (export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE) FLOW_CASE=tests/cases/floorplan_bad_lane.tcl; \
	  $(call layout_run,scripts/check_floorplan.tcl,$(LANE)/logs/floorplan_bad_lane.log)); then \
	  echo "the check passed a bad floorplan"; exit 1; \
	fi
	@for check in snapshot_sram rows_under_macros pin_sides 'chain_scan_in\[1\]' outline; do \
	  grep -E "^FAIL $$check:" $(LANE)/logs/floorplan_bad_lane.log || { echo "the check missed the fault in $$check"; exit 1; }; \
	done
	@echo "the check failed the bad floorplan at each fault"

# The top's floorplan check must fail on a die of the wrong shape, an SRAM
# outside the spine and a channel over 25 um
.PHONY: check-floorplan-top-case
check-floorplan-top-case: $(TOP)/3_place_global.odb
	@echo "floorplan check on tests/cases/floorplan_bad_top.tcl"
	@if (export FLOW_LEVEL=tridymite_pcc FLOW_DIR=$(TOP) FLOW_LANE_VIEWS=$(LANE)/abstract FLOW_CASE=tests/cases/floorplan_bad_top.tcl; \
	  $(call layout_run,scripts/check_floorplan.tcl,$(TOP)/logs/floorplan_bad_top.log)); then \
	  echo "the check passed a bad floorplan"; exit 1; \
	fi
	@for check in outline_aspect srams_in_spine channels; do \
	  grep -E "^FAIL $$check:" $(TOP)/logs/floorplan_bad_top.log || { echo "the check missed the fault in $$check"; exit 1; }; \
	done
	@echo "the check failed the bad floorplan at each fault"

# The layout log check must fail on constraints that match nothing
.PHONY: check-layout-log-case
check-layout-log-case:
	@if tools/check_layout_log.sh tools/log_excerpts/unmatched_constraints.log; then \
	  echo "the log check passed unmatched constraints"; exit 1; \
	fi
	@echo "the log check failed the unmatched constraints"

# Equivalence of the stitched lane netlist with its RTL
LANE_PROOF := $(LANE)/proof
$(LANE_PROOF)/inputs/reference.v: $(call built_rtl,$(LANE_RTL)) $(LANE)/1_synth.inputs
	@mkdir -p $(@D)
	@echo "equivalence reference of pcc_lane"
	@$(call equivalence_reference,pcc_lane,$@,scan_out,$(CELL_LIB_slow) $(SRAM_LIB_slow),$(call built_rtl,$(LANE_RTL)),,$(LANE_DEFINES))

$(LANE_PROOF)/inputs/netlist.v: $(LANE)/3_place_global.v
	@mkdir -p $(@D)
	tclsh flow/scan_outputs.tcl $< $@
	rm -rf $(@D)/stages && cp -r $(LANE)/synth/stages $(@D)/stages

$(LANE_PROOF)/job.yaml: tools/proof_job.tcl $(LANE_PROOF)/inputs/reference.v
	$(call equivalence_job,pcc_lane,$(CELL_LIB_slow) $(SRAM_LIB_slow),clk_lane clk_ref,$(LANE_PROOF)/inputs/reference.v.findings) > $@

.PHONY: equivalence-pcc_lane
equivalence-pcc_lane: $(LANE_PROOF)/inputs/reference.v $(LANE_PROOF)/inputs/netlist.v $(LANE_PROOF)/job.yaml
	@echo "equivalence of the stitched pcc_lane netlist with its RTL"
	@$(call equivalence,$(LANE_PROOF),job.yaml,proof.log) || { tail -12 $(LANE_PROOF)/proof.log; exit 1; }
	tail -5 $(LANE_PROOF)/proof.log

# Sign-off's early checks on each level's placed or synthesized design, at
# each grade. The fast configurations read the design descriptions that
# make grade-designs writes.
.PHONY: early-pcc_lane early-tridymite_pcc early-pcc_lane_fast early-tridymite_pcc_fast
early-pcc_lane: $(LANE)/3_place_global.def
	signoff run signoff/$(LANE_CONFIG).toml --early $<

early-tridymite_pcc: $(FLOW)/tridymite_pcc/1_synth.v $(LANE_VIEWS)
	signoff run signoff/$(TOP_CONFIG).toml --early $<

early-pcc_lane_fast: $(LANE)/3_place_global.def build/designs/pcc_lane_fast.json
	signoff run signoff/pcc_lane_fast.toml --early $<

early-tridymite_pcc_fast: $(FLOW)/tridymite_pcc/1_synth.v $(LANE_VIEWS) build/designs/tridymite_pcc_fast.json
	signoff run signoff/tridymite_pcc_fast.toml --early $<

# Measurements -----------------------------------------------------------------

# Clock insertion and skew at both corners, the lane first, whose figures the
# top adds to its own; the lane's utilization at global placement and routed
.PHONY: measure measure-clocks measure-utilization check-measure-cases
measure: measure-clocks measure-utilization

measure-clocks: $(LANE)/6_final.odb $(TOP)/6_final.odb
	@for corner in slow fast; do \
	  echo "clock insertion of pcc_lane at the $$corner corner"; \
	  export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE) FLOW_CORNER=$$corner; \
	  $(call layout,scripts/clock_insertion.tcl,$(LANE)/logs/clock_insertion_$$corner.log); \
	  grep -E '^(FIGURE|PASS|FAIL)' $(LANE)/logs/clock_insertion_$$corner.log; \
	done
	@for corner in slow fast; do \
	  echo "clock insertion of tridymite_pcc at the $$corner corner"; \
	  export FLOW_LEVEL=tridymite_pcc FLOW_DIR=$(TOP) FLOW_LANE_VIEWS=$(LANE)/abstract FLOW_CORNER=$$corner; \
	  $(call layout,scripts/clock_insertion.tcl,$(TOP)/logs/clock_insertion_$$corner.log); \
	  grep -E '^(FIGURE|PASS|FAIL)' $(TOP)/logs/clock_insertion_$$corner.log; \
	done

measure-utilization: $(LANE)/3_place_global.odb $(LANE)/6_final.odb
	@for stage in 3_place_global 6_final; do \
	  export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE) FLOW_STAGE=$$stage; \
	  $(call layout,scripts/lane_utilization.tcl,$(LANE)/logs/utilization_$$stage.log); \
	  grep -E '^(FIGURE|PASS|FAIL)' $(LANE)/logs/utilization_$$stage.log; \
	done

# Each measurement must fail on its bad case
check-measure-cases: $(LANE)/6_final.odb $(TOP)/6_final.odb
	@echo "clock insertion on tests/cases/clock_bad_lane.tcl"
	@if (export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE) FLOW_CORNER=slow FLOW_CASE=tests/cases/clock_bad_lane.tcl; \
	  $(call layout_run,scripts/clock_insertion.tcl,$(LANE)/logs/clock_bad_lane.log)); then \
	  echo "the measurement passed a bad clock tree"; exit 1; \
	fi
	@grep -E '^FAIL lane_share:' $(LANE)/logs/clock_bad_lane.log || { echo "the measurement missed the late tree"; exit 1; }
	@echo "clock insertion on tests/cases/clock_bad_top.tcl"
	@if (export FLOW_LEVEL=tridymite_pcc FLOW_DIR=$(TOP) FLOW_LANE_VIEWS=$(LANE)/abstract FLOW_CORNER=slow \
	  FLOW_CASE=tests/cases/clock_bad_top.tcl; \
	  $(call layout_run,scripts/clock_insertion.tcl,$(TOP)/logs/clock_bad_top.log)); then \
	  echo "the measurement passed a late lane clock"; exit 1; \
	fi
	@for check in insertion skew_clk_dsp; do \
	  grep -E "^FAIL $$check:" $(TOP)/logs/clock_bad_top.log || { echo "the measurement missed the fault in $$check"; exit 1; }; \
	done
	@echo "utilization on tests/cases/utilization_bad_lane.tcl"
	@if (export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE) FLOW_STAGE=6_final FLOW_CASE=tests/cases/utilization_bad_lane.tcl; \
	  $(call layout_run,scripts/lane_utilization.tcl,$(LANE)/logs/utilization_bad_lane.log)); then \
	  echo "the measurement passed an overfull lane"; exit 1; \
	fi
	@grep -E '^FAIL lane_utilization:' $(LANE)/logs/utilization_bad_lane.log || { echo "the measurement missed the overfull lane"; exit 1; }
	@echo "each measurement failed its bad case"

# GDS of a level: DEF, output, log, extra LEF and GDS (a hardened block's)
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
merge_gds = GDS_DEF=$(1) GDS_OUT=$(2) GDS_MAP=$(KIT_PLATFORM)/sg13g2.map \
  GDS_LEF="$(CELL_LEF) $(SRAM_LEF) $(4)" GDS_CELLS="$(CELL_GDS) $(SRAM_GDS) $(5)" \
  klayout -zz -r flow/gds.py > $(3) 2>&1 || { tail -5 $(3); exit 1; }; tail -1 $(3)

# Layout picture of a level: DEF, output, log, extra LEF
draw_layout = mkdir -p $(dir $(2)) && IMAGE_DEF=$(1) IMAGE_OUT=$(2) IMAGE_LEF="$(CELL_LEF) $(SRAM_LEF) $(4)" \
  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl > $(3) 2>&1 || { tail -5 $(3); exit 1; }

# Tap counts for the size record
SYNTH_TAPS := 16 24 32
.PHONY: synth-taps
synth-taps:
	for taps in $(SYNTH_TAPS); do $(MAKE) TAPS=$$taps synth-pcc_lane; done
	for taps in $(SYNTH_TAPS); do \
	  echo "TAPS=$$taps"; grep -E '^(level|total)' build/flow/taps$$taps/pcc_lane/reports/1_synth_cells.txt; \
	done

FORCE:

# Parasitics of a routed level, extracted by OpenROAD as sign-off extracts
# them: log. The caller exports FLOW_LEVEL and FLOW_DIR.
extract = mkdir -p $(dir $(1)) && openroad -exit -no_splash -threads $(THREADS) flow/parasitics.tcl > $(1) 2>&1 \
  || { tail -5 $(1); echo "failed: flow/parasitics.tcl, log $(1)"; exit 1; }; grep '^wrote' $(1)

# Goals of their own, read once every list above is set
-include mk/*.mk
