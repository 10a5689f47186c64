# kit-update ECO on the routed base database, as FLOW_VARIANT eco of the flow
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/prd/eco
ECO_BASE := $(FLOW_RESULTS)/6_final.odb
ECO_MANIFEST := $(KIT_UPDATE)/manifest.json
ECO_CORES ?= 8
ECO_PASSES ?= 4
ECO_INPUTS = eco/eco.tcl flow/route_view.tcl flow/extract.tcl flow/scale_spef.py flow/prd.sdc constraints/func.sdc \
	constraints/shift.sdc flow/pin_corridors.tcl flow/pin_joins.py eco/views_antenna.py flow/port_hold.tcl

.PHONY: eco eco-checks eco-checks-selftest eco-image

# one entry of the kit update's manifest, read when a recipe runs
eco_view = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))$(1))' $(ECO_MANIFEST))

# The flow's make with the updated views. The $$(...) terms are expanded in
# that make, so the SRAM views stay the ones that flow/config.mk names.
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) \
	TECH_LEF=$(call eco_view,["platform"]["tech_lef"]) SC_LEF=$(call eco_view,["platform"]["cell_lef"]) \
	SLOW_LIB_FILES='$(call eco_view,["platform"]["lib"]["slow_1p08V_125C"]) $$(ADDITIONAL_SLOW_LIBS)' \
	FAST_LIB_FILES='$(call eco_view,["platform"]["lib"]["fast_1p32V_m40C"]) $$(ADDITIONAL_FAST_LIBS)' \
	LIB_FILES='$(call eco_view,["platform"]["lib"]["typ_1p20V_25C"]) $$(ADDITIONAL_TYP_LIBS)' \
	GDS_FILES='$(call eco_view,["platform"]["gds"]) $$(ADDITIONAL_GDS)' \
	LAYER_PARASITICS_FILE=$(call eco_view,["project"]["layer_rc"]) RCX_RULES=$(call eco_view,["platform"]["rcx_rules"])

eco: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/1_2_yosys.v

# The synthesized netlist with the same swaps, for the ECO's sign-off: the
# updated Liberty has no model of the cells that synthesis used (12 delay
# gates as buffers and 55 sg13g2_mux2_1 in run 34's netlist).
$(ECO_RESULTS)/1_2_yosys.v: $(FLOW_RESULTS)/1_2_yosys.v $(ECO_MANIFEST) eco/swap_netlist.py
	@mkdir -p $(ECO_RESULTS)
	$(PYTHON) eco/swap_netlist.py $< $@ --manifest $(ECO_MANIFEST)

# swaps, repair and routing again, one openroad session a pass, then a
# session that measures the result and fills it
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BASE) $(ECO_MANIFEST) $(ECO_INPUTS)
	@mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	for pass in $$(seq 1 $$(($(ECO_PASSES) + 1))); do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(PRD_ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco_$$pass \
	    ECO_BASE_ODB=$(ECO_BASE) ECO_MANIFEST=$(ECO_MANIFEST) ECO_PASS=$$pass ECO_PASSES=$(ECO_PASSES) || exit 1; \
	done

# final database, extraction, netlist and GDS as the flow writes them
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# withdrawn cells, changed instances and macros against the base
eco-checks: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(CHECK_LOGS)
	CHECK_ODB=$< CHECK_BASE_ODB=$(ECO_BASE) CHECK_MANIFEST=$(ECO_MANIFEST) \
	  $(OPENROAD) -no_init -exit eco/checks.tcl > $(CHECK_LOGS)/eco.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|^  " $(CHECK_LOGS)/eco.log; \
	  test $$status -eq 0 -a $$(grep -c "^PASS" $(CHECK_LOGS)/eco.log) -eq 3

# The first bad case plants a withdrawn cell, a moved macro and moves to one
# in eight instances into the ECO database in memory. The second gives a base
# database that does not exist and a manifest that can't be parsed.
eco-checks-selftest: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(CHECK_LOGS)
	@if CHECK_ODB=$< CHECK_BASE_ODB=$(ECO_BASE) CHECK_MANIFEST=$(ECO_MANIFEST) CHECK_CHANGE=tests/cases/eco_bad/planted.tcl \
	  $(OPENROAD) -no_init -exit eco/checks.tcl > $(CHECK_LOGS)/eco_selftest.log 2>&1; then \
	  echo "eco checks passed the planted faults"; exit 1; \
	fi
	@for check in withdrawn changed macros; do \
	  grep "^FAIL $$check:" $(CHECK_LOGS)/eco_selftest.log || { echo "no $$check failure on the planted faults"; exit 1; }; \
	done
	@if CHECK_ODB=$< CHECK_BASE_ODB=tests/cases/eco_bad/missing.odb CHECK_MANIFEST=tests/cases/eco_bad/manifest.json \
	  $(OPENROAD) -no_init -exit eco/checks.tcl > $(CHECK_LOGS)/eco_selftest_inputs.log 2>&1; then \
	  echo "eco checks passed without their inputs"; exit 1; \
	fi
	@for check in withdrawn changed macros; do \
	  grep "^FAIL $$check: can't run" $(CHECK_LOGS)/eco_selftest_inputs.log || { echo "no $$check failure without its inputs"; exit 1; }; \
	done
	@echo "eco checks failed both bad cases on every check"

# picture of the ECO's final layout for the run record
eco-image: $(ECO_RESULTS)/6_final.odb
	klayout -zz -r scripts/layout_image.py -rd layout=$(ECO_RESULTS)/6_final.def -rd out=runs/eco.png \
	  -rd lefs="$(call eco_view,["platform"]["tech_lef"]) $(call eco_view,["platform"]["cell_lef"]) \
	  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef)"
