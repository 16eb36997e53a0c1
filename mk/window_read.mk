# Window SRAM read path of the lane at each stage

WINDOW_READ_STAGES ?= 4_place 6_final
.PHONY: window-read

window-read: $(foreach stage,$(WINDOW_READ_STAGES),$(LANE)/$(stage).odb)
	@for stage in $(WINDOW_READ_STAGES); do \
	  export FLOW_LEVEL=pcc_lane FLOW_DIR=$(LANE) CHECK_STAGE=$$stage CHECK_REPORT=$(LANE)/reports/window_read_$$stage.txt; \
	  $(call layout,scripts/window_read_path.tcl,$(LANE)/logs/window_read_$$stage.log); \
	  grep -E '^(FIGURE|PASS|FAIL|  )' $(LANE)/logs/window_read_$$stage.log; \
	done
