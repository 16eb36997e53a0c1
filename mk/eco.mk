# Metal-only ECO of the routed lane, and its spare map

# Folder, start and edit file of the ECO. A later ECO on an ECO lane gives
# that lane's database as its start and a folder of its own.
ECO_LANE ?= $(FLOW)/pcc_lane_eco
ECO_START ?= $(LANE)/6_final.odb
ECO_EDITS ?=
ECO_LANE_FLOW := flow/lib.tcl flow/scan.tcl flow/spares.tcl flow/pcc_lane/setup.tcl flow/pcc_lane/eco.tcl \
  constraints/pcc_lane_func.sdc
# The lane's released base-layer digest, which an ECO's GDS must equal
ECO_DIGEST ?= $(BASE_LAYERS_DIGESTS)/pcc_lane.txt

ECO_GOALS := eco-lane eco-lane-check eco-read-first spare-map eco-lane-case
.PHONY: $(ECO_GOALS)

# The ECO in a folder of its own: folder, start database, edit file, log
eco_route = mkdir -p $(1)/logs && export FLOW_LEVEL=pcc_lane FLOW_DIR=$(1) ECO_START=$(2) ECO_EDITS=$(3); \
  $(call layout_checked,flow/pcc_lane/eco.tcl,$(4))

# The ECO's figures from its log
eco_summary = grep -E '^(start timing|ECO timing|edits|nets touched|spares used|router violations|antenna violations|chain changed|worst slack)' $(1) | cut -c1-300

# Comparison of an ECO's DEF with its start's: start database, ECO folder
eco_compare = python3 scripts/check_eco.py $(1:.odb=.def) $(2)/6_final.def $(2)/reports \
  $$(test ! -f $(dir $(1))reports/spares_used.tsv || echo --start-map $(dir $(1))reports/spares_used.tsv)

# The ECO of ECO_EDITS on the routed lane ---------------------------------------

$(ECO_LANE)/6_eco.inputs: $(ECO_START) $(ECO_EDITS) $(ECO_LANE_FLOW) $(LIBS_BOTH) FORCE
	@test -n "$(ECO_EDITS)" || { echo "FAIL eco: name the edit file, as in make eco-lane ECO_EDITS=FILE"; exit 1; }
	$(call stamp,$(THREADS) $(ECO_START))

$(ECO_LANE)/6_final.odb $(ECO_LANE)/6_final.def $(ECO_LANE)/6_final.v &: $(ECO_LANE)/6_eco.inputs
	@echo "ECO of pcc_lane with $(ECO_EDITS) on $(ECO_START)"
	@$(call eco_route,$(ECO_LANE),$(ECO_START),$(ECO_EDITS),$(ECO_LANE)/logs/6_eco.log)
	@$(call eco_summary,$(ECO_LANE)/logs/6_eco.log)

$(ECO_LANE)/6_final.gds: $(ECO_LANE)/6_final.def flow/gds.py
	@echo "GDS of the ECO lane"
	@$(call merge_gds,$(ECO_LANE)/6_final.def,$@,$(ECO_LANE)/logs/8_gds.log,)

eco-lane: $(ECO_LANE)/6_final.gds

# The ECO against its start and the released digest, and the floorplan and
# scan check of the ECO lane with its map
eco-lane-check: $(ECO_LANE)/6_final.gds
	@status=0; \
	  $(call eco_compare,$(ECO_START),$(ECO_LANE)) || status=1; \
	  echo "base layers of $(ECO_LANE)/6_final.gds against $(ECO_DIGEST)"; \
	  $(call base_layers,compare,$(ECO_LANE)/6_final.gds,$(ECO_DIGEST)) > $(ECO_LANE)/logs/base_layers.log 2>&1 || status=1; \
	  grep -E '^(differs|missing|PASS|FAIL) ' $(ECO_LANE)/logs/base_layers.log || { echo "FAIL base_layers no verdict"; status=1; }; \
	  $(MAKE) --no-print-directory check-floorplan-routed-pcc_lane LANE=$(ECO_LANE) || status=1; \
	  exit $$status

# Read-first report on the start: every cluster, the spares near each of
# ECO_NEAR, the leaves below each of ECO_CLOCK_NETS and the slack at ECO_PINS
eco-read-first: $(ECO_START)
	@export FLOW_LEVEL=pcc_lane FLOW_DIR=$(ECO_LANE) ECO_START=$(ECO_START) ECO_NEAR="$(ECO_NEAR)" \
	  ECO_CLOCK_NETS="$(ECO_CLOCK_NETS)" ECO_PINS="$(ECO_PINS)"; \
	  $(call layout,flow/pcc_lane/eco_plan.tcl,$(ECO_LANE)/logs/read_first.log)
	@grep -E '^(read first|cluster|near|  |clock net|slack)' $(ECO_LANE)/logs/read_first.log

# Spare map of the routed lane, for runs/spares/; SPARE_MAP_DIR=$(ECO_LANE)
# writes the ECO lane's
SPARE_MAP_DIR ?= $(LANE)
SPARE_MAP_RUNS := runs/spares$(if $(PRODUCT_SUFFIX),/$(PRODUCT))
spare-map: $(SPARE_MAP_DIR)/6_final.odb scripts/spare_map.py
	@mkdir -p $(SPARE_MAP_RUNS)
	python3 scripts/spare_map.py pcc_lane $(SPARE_MAP_DIR) $(SPARE_MAP_RUNS)/pcc_lane.tsv

# Planted case -------------------------------------------------------------------

# tests/cases/eco_lane_repeat.tcl on the routed lane: the ECO must pass the
# comparison with its start, keep the start's base layers and pass the
# floorplan and scan check with its map; the comparison must fail the planted
# DEF faults, and the ECO must refuse tests/cases/eco_lane_bad.tcl on the
# case's database with nothing written
ECO_CASE := $(FLOW)/pcc_lane_eco_case
eco-lane-case: $(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.gds
	@rm -rf $(ECO_CASE) $(ECO_CASE)_bad
	@echo "ECO of pcc_lane with tests/cases/eco_lane_repeat.tcl"
	@$(call eco_route,$(ECO_CASE),$(LANE)/6_final.odb,tests/cases/eco_lane_repeat.tcl,$(ECO_CASE)/logs/6_eco.log)
	@$(call eco_summary,$(ECO_CASE)/logs/6_eco.log)
	@$(call merge_gds,$(ECO_CASE)/6_final.def,$(ECO_CASE)/6_final.gds,$(ECO_CASE)/logs/8_gds.log,)
	@$(call eco_compare,$(LANE)/6_final.odb,$(ECO_CASE)) \
	  || { echo "FAIL eco_lane_case the ECO does not keep to its edits"; exit 1; }
	@echo "base layers of the case against the start's own digest"
	@$(call base_layers,digest,$(LANE)/6_final.gds,$(ECO_CASE)/base_layers_start.txt) > $(ECO_CASE)/logs/digest.log 2>&1 \
	  || { tail -5 $(ECO_CASE)/logs/digest.log; exit 1; }
	@$(call base_layers,compare,$(ECO_CASE)/6_final.gds,$(ECO_CASE)/base_layers_start.txt) > $(ECO_CASE)/logs/base_layers.log 2>&1 \
	  || { grep -E '^(differs|missing|FAIL) ' $(ECO_CASE)/logs/base_layers.log; echo "FAIL eco_lane_case base layers changed"; exit 1; }
	@grep '^PASS ' $(ECO_CASE)/logs/base_layers.log
	@$(MAKE) --no-print-directory check-floorplan-routed-pcc_lane LANE=$(ECO_CASE) \
	  || { echo "FAIL eco_lane_case the floorplan and scan check failed the case"; exit 1; }
	@echo "ECO comparison on tests/cases/eco_def_faults.py"
	@python3 tests/cases/eco_def_faults.py $(ECO_CASE)/6_final.def $(ECO_CASE)/reports/eco_nets.txt $(ECO_CASE)/faults.def
	@if python3 scripts/check_eco.py $(LANE)/6_final.def $(ECO_CASE)/faults.def $(ECO_CASE)/reports > $(ECO_CASE)/logs/faults.log; then \
	  echo "FAIL eco_lane_case the comparison passed the planted faults"; exit 1; \
	fi
	@for check in eco_frame eco_cells eco_nets eco_pins eco_spares; do \
	  grep -E "^FAIL $$check:" $(ECO_CASE)/logs/faults.log || { echo "FAIL eco_lane_case the comparison missed the fault in $$check"; exit 1; }; \
	done
	@echo "ECO of the case's lane with tests/cases/eco_lane_bad.tcl"
	@log=$(ECO_CASE)_bad/logs/6_eco.log; \
	if ($(call eco_route,$(ECO_CASE)_bad,$(ECO_CASE)/6_final.odb,tests/cases/eco_lane_bad.tcl,$$log)) > /dev/null; then \
	  echo "FAIL eco_lane_case the ECO took the bad edits"; exit 1; \
	fi; \
	grep -E '^(ECO fault|FLOW ERROR)' $$log; \
	for fault in '^ECO fault: spare spare_r[0-9]+c[0-9]+_inv_1_[01] is not free: A on ' \
	  '^ECO fault: no spare spare_r99c99_inv_1_0 in the start$$' '^FLOW ERROR: ECO: [0-9]+ faults in .*, nothing edited$$'; do \
	  grep -qE "$$fault" $$log || { echo "FAIL eco_lane_case the ECO missed '$$fault'"; exit 1; }; \
	done; \
	test ! -f $(ECO_CASE)_bad/6_final.odb || { echo "FAIL eco_lane_case the bad ECO wrote a database"; exit 1; }
	@echo "PASS eco_lane_case: the ECO kept to its edits and its base layers, and failed the planted faults and the bad edits"

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(ECO_GOALS)),)
.DEFAULT_GOAL :=
endif
