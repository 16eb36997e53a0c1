# Base layers of each level's GDS against the released digest

BASE_LAYERS := $(PRODUCT_BUILD)/base_layers
BASE_LAYERS_DIGESTS := runs/base_layers$(if $(PRODUCT_SUFFIX),/$(PRODUCT))
BASE_LAYERS_LEVELS := pcc_lane tridymite_pcc
BASE_LAYERS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
BASE_LAYERS_PYTHON ?= python3
BASE_LAYERS_JOBS ?= 4
BASE_LAYERS_TIMEOUT ?= 1200

# GDS of each level that is digested or compared. Give the ECO's GDS on the
# command line to hold it to the same digest.
BASE_LAYERS_GDS_pcc_lane ?= $(LANE)/6_final.gds
BASE_LAYERS_GDS_tridymite_pcc ?= $(TOP)/6_final.gds

BASE_LAYERS_GOALS := base-layers-digest check-base-layers check-base-layers-case
.PHONY: $(BASE_LAYERS_GOALS)

# Run the script: mode, GDS, digest
base_layers = timeout $(BASE_LAYERS_TIMEOUT) $(BASE_LAYERS_PYTHON) scripts/base_layers.py $(1) $(2) $(3) \
  --kit-layers $(BASE_LAYERS_KIT) --jobs $(BASE_LAYERS_JOBS)

# Write the digest of every level, to be committed with the release
base-layers-digest: $(foreach level,$(BASE_LAYERS_LEVELS),$(BASE_LAYERS_GDS_$(level)))
	@mkdir -p $(BASE_LAYERS) $(BASE_LAYERS_DIGESTS)
	@for level in $(BASE_LAYERS_LEVELS); do \
	  case $$level in pcc_lane) gds=$(BASE_LAYERS_GDS_pcc_lane);; *) gds=$(BASE_LAYERS_GDS_tridymite_pcc);; esac; \
	  echo "base layer digest of $$level from $$gds"; \
	  $(call base_layers,digest,$$gds,$(BASE_LAYERS_DIGESTS)/$$level.txt) 2>&1 | tee $(BASE_LAYERS)/digest_$$level.log; \
	done

# Compare every level with its committed digest, all levels before the verdict
check-base-layers: $(foreach level,$(BASE_LAYERS_LEVELS),$(BASE_LAYERS_GDS_$(level)))
	@mkdir -p $(BASE_LAYERS)
	@failed=""; \
	for level in $(BASE_LAYERS_LEVELS); do \
	  case $$level in pcc_lane) gds=$(BASE_LAYERS_GDS_pcc_lane);; *) gds=$(BASE_LAYERS_GDS_tridymite_pcc);; esac; \
	  echo "base layers of $$level: $$gds against $(BASE_LAYERS_DIGESTS)/$$level.txt"; \
	  $(call base_layers,compare,$$gds,$(BASE_LAYERS_DIGESTS)/$$level.txt) > $(BASE_LAYERS)/check_$$level.log 2>&1 \
	    || failed="$$failed $$level"; \
	  grep -E '^(differs|missing) ' $(BASE_LAYERS)/check_$$level.log || true; \
	  grep -E '^(PASS|FAIL) ' $(BASE_LAYERS)/check_$$level.log || echo "FAIL base_layers $$level no verdict, log $(BASE_LAYERS)/check_$$level.log"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check_base_layers:$$failed"; exit 1; fi
	@echo "PASS check_base_layers"

# The comparison must pass the lane against its own fresh digest, and fail on
# a moved flop, on a digest that lacks a layer and on a layer that the kit
# does not name
BASE_LAYERS_CASES := $(BASE_LAYERS)/cases
check-base-layers-case: $(BASE_LAYERS_GDS_pcc_lane)
	@mkdir -p $(BASE_LAYERS_CASES)
	@echo "fresh base layer digest of $(BASE_LAYERS_GDS_pcc_lane)"
	@$(call base_layers,digest,$(BASE_LAYERS_GDS_pcc_lane),$(BASE_LAYERS_CASES)/pcc_lane.txt) > $(BASE_LAYERS_CASES)/digest.log 2>&1 \
	  || { tail -5 $(BASE_LAYERS_CASES)/digest.log; exit 1; }
	@$(call base_layers,compare,$(BASE_LAYERS_GDS_pcc_lane),$(BASE_LAYERS_CASES)/pcc_lane.txt) > $(BASE_LAYERS_CASES)/same.log 2>&1 \
	  || { grep -E '^(differs|missing|FAIL) ' $(BASE_LAYERS_CASES)/same.log; echo "FAIL check_base_layers_case the lane differs from its own digest"; exit 1; }
	@grep '^PASS ' $(BASE_LAYERS_CASES)/same.log
	@echo "base layers on tests/cases/base_layers_moved_cell.py"
	@$(BASE_LAYERS_PYTHON) tests/cases/base_layers_moved_cell.py $(BASE_LAYERS_GDS_pcc_lane) $(BASE_LAYERS_CASES)/moved_cell.gds
	@if $(call base_layers,compare,$(BASE_LAYERS_CASES)/moved_cell.gds,$(BASE_LAYERS_CASES)/pcc_lane.txt) > $(BASE_LAYERS_CASES)/moved_cell.log 2>&1; then \
	  echo "FAIL check_base_layers_case the comparison passed a moved flop"; exit 1; \
	fi
	@grep -E '^(differs|FAIL) ' $(BASE_LAYERS_CASES)/moved_cell.log
	@for layer in Activ GatPoly Cont; do \
	  grep -q "^differs $$layer.drawing:" $(BASE_LAYERS_CASES)/moved_cell.log \
	    || { echo "FAIL check_base_layers_case the moved flop left $$layer as it was"; exit 1; }; \
	done
	@echo "base layers against a digest without Cont"
	@grep -v '^layer Cont.drawing ' $(BASE_LAYERS_CASES)/pcc_lane.txt > $(BASE_LAYERS_CASES)/without_cont.txt
	@if $(call base_layers,compare,$(BASE_LAYERS_GDS_pcc_lane),$(BASE_LAYERS_CASES)/without_cont.txt) > $(BASE_LAYERS_CASES)/without_cont.log 2>&1; then \
	  echo "FAIL check_base_layers_case the comparison passed a digest without Cont"; exit 1; \
	fi
	@grep -E '^missing Cont.drawing: in the GDS, not in the digest' $(BASE_LAYERS_CASES)/without_cont.log \
	  || { echo "FAIL check_base_layers_case the comparison missed the lost layer"; exit 1; }
	@echo "base layers on tests/cases/base_layers_unknown_layer.py"
	@rm -f $(BASE_LAYERS_CASES)/unknown_layer.txt
	@$(BASE_LAYERS_PYTHON) tests/cases/base_layers_unknown_layer.py $(BASE_LAYERS_GDS_pcc_lane) $(BASE_LAYERS_CASES)/unknown_layer.gds
	@if $(call base_layers,digest,$(BASE_LAYERS_CASES)/unknown_layer.gds,$(BASE_LAYERS_CASES)/unknown_layer.txt) > $(BASE_LAYERS_CASES)/unknown_layer.log 2>&1; then \
	  echo "FAIL check_base_layers_case the digest passed a layer outside the kit"; exit 1; \
	fi
	@grep -E '^FAIL base_layers layers that are neither base, back end nor marker: unnamed 255/0' $(BASE_LAYERS_CASES)/unknown_layer.log \
	  || { echo "FAIL check_base_layers_case the digest missed the unknown layer"; exit 1; }
	@echo "PASS check_base_layers_case the comparison failed each planted fault"

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(BASE_LAYERS_GOALS)),)
.DEFAULT_GOAL :=
endif
