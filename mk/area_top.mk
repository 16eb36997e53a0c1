# Area of the top's own logic by function

AREA := build/area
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
