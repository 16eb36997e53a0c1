# Speed grades: fast design descriptions and failing endpoints by class

.PHONY: grade-designs timing-classes

# Design descriptions of the fast grade, which the fast sign-off reads
GRADE_DESIGNS := build/designs/pcc_lane_fast.json build/designs/tridymite_pcc_fast.json

build/designs/%_fast.json: designs/%.json scripts/grade_design.py
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py $< $@

grade-designs: $(GRADE_DESIGNS)

# Failing endpoints by level, grade, mode, corner and class, on a sign-off
# run's netlist and parasitics: CLASSES_RUN names the sign-off output folder of
# each level (CLASSES_RUN_pcc_lane, CLASSES_RUN_tridymite_pcc).
CLASSES := build/checks/classes
CLASSES_RUN_pcc_lane ?= build/signoff/pcc_lane
CLASSES_RUN_tridymite_pcc ?= build/signoff/tridymite_pcc
CLASSES_VIEWS ?= $(LANE)/abstract
CLASSES_GRADES ?= base fast

timing-classes: private THREADS := 4
timing-classes:
	@mkdir -p $(CLASSES)
	@failed=0; \
	for grade in $(CLASSES_GRADES); do \
	  for level in pcc_lane tridymite_pcc; do \
	    case $$level in \
	      pcc_lane) routed=$(CLASSES_RUN_pcc_lane);; \
	      *) routed=$(CLASSES_RUN_tridymite_pcc);; \
	    esac; \
	    for mode in func shift; do \
	      for corner in slow fast; do \
	        out=$(CLASSES)/$${level}_$${grade}_$${mode}_$$corner; \
	        views=""; [ $$level = pcc_lane ] || views="$(CLASSES_VIEWS)/pcc_lane_$$corner.lib"; \
	        export PCC_GRADE=$$grade CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	          CHECK_NETLIST=$$routed/layout/final.v CHECK_SPEF="$$routed/parasitics/$$corner*.spef" \
	          CHECK_SDC=constraints/$${level}_$$mode.sdc CHECK_VIEWS="$$views" CHECK_REPORT=$$out.txt; \
	        if $(call layout_run,scripts/timing_classes.tcl,$$out.log); then \
	          grep -E "^$$level $$mode $$corner " $$out.log | sed "s/^/$$grade /"; \
	        else \
	          failed=1; grep -E '^FAIL' $$out.log || tail -3 $$out.log; \
	        fi; \
	      done; \
	    done; \
	  done; \
	done; \
	exit $$failed
