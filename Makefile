PRD_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

# RTL file list from design.json
PRD_RTL ?= $(addprefix $(PRD_ROOT)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))

# ORFS flow
FLOW_WORK := $(PRD_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/prd/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/prd/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/prd/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PRD_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) PRD_ROOT=$(PRD_ROOT) PRD_RTL="$(PRD_RTL)" \
	PRD_UNIT_TABLE=$(FLOW_REPORTS)/synth_units.tsv

FLOW_SETTINGS = flow/config.mk flow/synth.mk flow/floorplan.mk flow/place.mk

# A stage is redone when the content of its inputs changes: each stamp holds a
# hash of the files that the stage reads, and is rewritten only when it differs.
SYNTH_INPUTS = $(PRD_RTL) flow/config.mk flow/synth.mk flow/unit_cells.tcl scripts/unit_cells.py
CONSTRAINT_INPUTS = flow/prd.sdc constraints/func.sdc
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.mk flow/geometry.tcl flow/outline.tcl flow/floorplan.tcl flow/tracks.tcl \
	flow/fastroute.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/layer_rc.tcl flow/place.mk flow/geometry.tcl flow/scan_chains.tcl flow/pins.tcl flow/global_place.tcl \
	flow/place_repair.tcl flow/port_cells.tcl flow/port_hold.tcl flow/reset_tree.tcl flow/macro_diodes.tcl
CTS_INPUTS = flow/cts.mk flow/macro_diodes.tcl flow/clock_gates.tcl flow/clock_sizing.tcl flow/useful_skew.tcl flow/scan_reorder.tcl flow/post_cts.tcl $(CONSTRAINT_INPUTS)
ROUTE_INPUTS = flow/route.mk flow/grt_sizing.tcl flow/route_view.tcl flow/route_repair.tcl flow/useful_trim.tcl flow/skew_balance.tcl flow/eco.tcl flow/extract.tcl flow/scale_spef.py constraints/shift.sdc \
	flow/pin_corridors.tcl flow/pin_joins.py eco/views_antenna.py flow/port_hold.tcl flow/route_corridors.tcl

define stamp
$(FLOW_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@$(PYTHON) -c 'import hashlib, sys; print(hashlib.sha256(b"".join(open(f, "rb").read() for f in sys.argv[1:])).hexdigest(), *sys.argv[1:])' $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,constraints,$(CONSTRAINT_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))

.PHONY: FORCE synth floorplan place cts grt route final gds early check-floorplan check-floorplan-selftest ci-flow ci-flow-selftest \
	place-image final-image lane-image place-report final-report check-outline check-clock-tree check-hold-buffers check-tm2 check-scan-shift checks check-clock-tree-selftest \
	check-hold-buffers-selftest check-tm2-selftest checks-selftest signoff check-port-cells check-port-cells-selftest \
	check-antenna-gds check-antenna-gds-selftest

synth: $(FLOW_RESULTS)/1_synth.odb runs/synth_cells.rst

# The SRAM abstracts that the flow reads (flow/config.mk), rewritten only when
# their content changes
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SRAM_LEF_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef
MACRO_LEFS = $(addprefix $(FLOW_WORK)/macro_lef/,$(SRAM_LEF_NAMES))
$(MACRO_LEFS) &: FORCE
	$(PYTHON) scripts/macro_antenna_lef.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_WORK)/macro_lef \
	  $(addprefix $(SRAM_LEF_DIR)/,$(SRAM_LEF_NAMES))

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) $@

# the netlist read with the flow's constraints; they change without a new netlist
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/constraints.sha $(MACRO_LEFS)
	cp flow/prd.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# cells per unit, mapped as the flow maps them but with the hierarchy kept
$(FLOW_REPORTS)/synth_units.json: $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	UNIT_RTL="$(PRD_RTL)" UNIT_JSON=$@ UNIT_PERIOD_PS=8333 FLOW_HOME=$(FLOW_HOME) \
	UNIT_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib" \
	UNIT_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	$(YOSYS) -c flow/unit_cells.tcl > $(FLOW_LOGS)/1_units.log 2>&1

$(FLOW_REPORTS)/synth_units.tsv runs/synth_cells.rst &: $(FLOW_REPORTS)/synth_units.json
	$(PYTHON) scripts/unit_cells.py $< $(FLOW_REPORTS)/synth_units.tsv runs/synth_cells.rst

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_REPORTS)/synth_units.tsv $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-cts

grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sha
	$(ORFS) do-5_1_grt

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route

# fill
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# final database, extraction and netlist
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# sign-off's constraint checks on the placed database, every mode
early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/prd.toml --early $(FLOW_RESULTS)/3_place.odb

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	CHECK_SETTINGS="$(FLOW_SETTINGS)" $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# the bad case turns two macros, moves a pin and a cell, and raises the top routing layer
check-floorplan-selftest: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p build
	@if CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	  CHECK_SETTINGS="$(FLOW_SETTINGS) tests/cases/floorplan_bad/settings.mk" CHECK_PLACEMENT=tests/cases/floorplan_bad/moves.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > build/check_floorplan_selftest.log 2>&1; then \
	  echo "check_floorplan passed the bad case"; exit 1; \
	fi
	@for check in macro pin_edge pins keep_out routing_layers; do \
	  grep "^FAIL $$check:" build/check_floorplan_selftest.log || { echo "no $$check failure on the bad case"; exit 1; }; \
	done
	@echo "check_floorplan failed the bad case on every planted fault"

# own checks of the final layout, of the base or (CHECK_VARIANT=eco) of the ECO
CHECK_VARIANT ?= base
CHECK_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/prd/$(CHECK_VARIANT)
FINAL_ODB = $(CHECK_RESULTS)/6_final.odb
FINAL_GDS = $(CHECK_RESULTS)/6_final.gds
FINAL_SPEF = $(CHECK_RESULTS)/6_final.spef
CHECK_LOGS = $(PRD_ROOT)/build/checks/$(CHECK_VARIANT)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

check-outline: $(FINAL_ODB)
	@mkdir -p $(CHECK_LOGS)
	CHECK_ODB=$(FINAL_ODB) CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_SETTINGS="$(FLOW_SETTINGS)" \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_LOGS)/outline.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|^utilization|^check_floorplan" $(CHECK_LOGS)/outline.log; exit $$status

# one corner a session, on the extracted parasitics of the final report
check-clock-tree: $(FINAL_ODB)
	@mkdir -p $(CHECK_LOGS)
	@status=0; for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -exit scripts/check_clock_tree.tcl > $(CHECK_LOGS)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -v -E "^\[WARNING STA-1|^(OpenROAD|Features|This program|Components) " $(CHECK_LOGS)/clock_tree_$$corner.log; \
	done; exit $$status

# every reset tree, one corner and one mode a session
.PHONY: check-resets check-resets-selftest
check-resets: $(FINAL_ODB)
	@mkdir -p $(CHECK_LOGS)
	@status=0; for corner in slow fast; do for mode in func shift; do \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -exit scripts/check_resets.tcl > $(CHECK_LOGS)/resets_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -v -E "^\[WARNING STA-1|^(OpenROAD|Features|This program|Components) " $(CHECK_LOGS)/resets_$${corner}_$$mode.log; \
	done; done; exit $$status

check-hold-buffers: $(FINAL_ODB)
	@mkdir -p $(CHECK_LOGS)
	CHECK_ODB=$(FINAL_ODB) $(OPENROAD) -no_init -exit scripts/check_hold_buffers.tcl > $(CHECK_LOGS)/hold_buffers.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|^  " $(CHECK_LOGS)/hold_buffers.log; exit $$status

check-tm2: $(FINAL_GDS)
	$(KLAYOUT_PYTHON) scripts/check_tm2.py $(FINAL_GDS) prd

# every chain of the final netlist shifted with a pattern, failing on a wrong bit
check-scan-shift: $(FINAL_ODB)
	@mkdir -p build/scansim $(CHECK_LOGS)
	$(PYTHON) scripts/scan_shift.py $(CHECK_RESULTS)/6_final.v --work build/scansim/$(CHECK_VARIANT) > $(CHECK_LOGS)/scan_shift.log 2>&1; \
	  status=$$?; grep -E "^(SCAN SHIFT|FAIL|CHAIN)" $(CHECK_LOGS)/scan_shift.log; exit $$status

# every port cell at its spot in each stage's database, from the placement on
# (flow/port_hold.tcl); the ECO's stages count from the base's placement
PORT_CELL_ODBS_base = $(foreach stage,4_1_cts 5_1_grt 5_2_route 5_route 6_final,$(stage)=$(FLOW_RESULTS)/$(stage).odb)
PORT_CELL_ODBS_eco = $(foreach db,$(sort $(wildcard $(CHECK_RESULTS)/5_eco_*.odb)),$(notdir $(basename $(db)))=$(db)) \
	6_final=$(FINAL_ODB)
check-port-cells: $(FINAL_ODB)
	@mkdir -p $(CHECK_LOGS)
	CHECK_ODBS="3_place=$(FLOW_RESULTS)/3_place.odb $(PORT_CELL_ODBS_$(CHECK_VARIANT))" \
	  $(OPENROAD) -no_init -exit scripts/check_port_cells.tcl > $(CHECK_LOGS)/port_cells.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|: [0-9]+ port cells" $(CHECK_LOGS)/port_cells.log; exit $$status

# antenna ratios on the GDS, the macros' own metal and gates included
ANTENNA_THREADS ?= 4
check-antenna-gds: $(FINAL_GDS)
	@mkdir -p $(CHECK_LOGS)
	$(PYTHON) scripts/check_antenna_gds.py $(FINAL_GDS) prd $(CHECK_LOGS)/antenna_gds $(ANTENNA_THREADS)

CHECKS = check-outline check-clock-tree check-resets check-hold-buffers check-tm2 check-scan-shift check-port-cells
checks: $(CHECKS) check-antenna-gds

# Each self-test plants faults in a copy held in memory, or in a layout of its
# own, and passes only when the check fails on every planted fault.
check-clock-tree-selftest: $(FLOW_RESULTS)/4_cts.odb
	@mkdir -p $(CHECK_LOGS)
	@if CHECK_CORNER=slow CHECK_ODB=$< CHECK_CHANGE=tests/cases/clock_tree_bad/late_branch.tcl FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -exit scripts/check_clock_tree.tcl > $(CHECK_LOGS)/clock_tree_selftest.log 2>&1; then \
	  echo "check_clock_tree passed the bad case"; exit 1; \
	fi
	@grep "^FAIL core_clk_slow" $(CHECK_LOGS)/clock_tree_selftest.log
	@grep -q "latest .*g_lane.2..u_lane.u_acc.u_macro/A_CLK" $(CHECK_LOGS)/clock_tree_selftest.log || \
	  { echo "the late branch is not the latest sink"; exit 1; }
	@echo "check_clock_tree failed the bad case on the late branch"
	@if CHECK_CORNER=slow CHECK_ODB=$< CHECK_CHANGE=tests/cases/clock_tree_bad/late_useful.tcl FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -exit scripts/check_clock_tree.tcl > $(CHECK_LOGS)/clock_tree_useful_selftest.log 2>&1; then \
	  echo "check_clock_tree passed the late useful-skew branch"; exit 1; \
	fi
	@grep "^FAIL core_clk_slow_useful:" $(CHECK_LOGS)/clock_tree_useful_selftest.log || \
	  { echo "no failure for the late useful-skew branch"; exit 1; }
	@echo "check_clock_tree failed the bad case on the late useful-skew branch"

# The bad case overloads one leaf of the largest tree with a second cluster,
# puts a chain of unnamed buffers under another and leaves one reset open.
check-resets-selftest: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(CHECK_LOGS)
	@if CHECK_CORNER=slow CHECK_MODE=func CHECK_ODB=$< CHECK_CHANGE=tests/cases/resets_bad/spoilt_tree.tcl FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -exit scripts/check_resets.tcl > $(CHECK_LOGS)/resets_selftest.log 2>&1; then \
	  echo "check_resets passed the bad case"; exit 1; \
	fi
	@grep "^FAIL reset_tree .*resets_bad_chain_0" $(CHECK_LOGS)/resets_selftest.log || { echo "no reset_tree failure on the chain"; exit 1; }
	@for check in reset_fanout reset_slew reset_sinks; do \
	  grep "^FAIL $$check " $(CHECK_LOGS)/resets_selftest.log || { echo "no $$check failure on the bad case"; exit 1; }; \
	done
	@test `grep -c "^FAIL" $(CHECK_LOGS)/resets_selftest.log` -eq 4 || { echo "check_resets failed beyond the planted faults"; exit 1; }
	@echo "check_resets failed the bad case on every planted fault alone"

check-hold-buffers-selftest: $(FLOW_RESULTS)/4_cts.odb
	@mkdir -p $(CHECK_LOGS)
	@if CHECK_ODB=$< CHECK_CHANGE=tests/cases/hold_buffers_bad/planted.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_hold_buffers.tcl > $(CHECK_LOGS)/hold_buffers_selftest.log 2>&1; then \
	  echo "check_hold_buffers passed the bad case"; exit 1; \
	fi
	@for check in hold_area macro_delay_gates macro_hold_buffers; do \
	  grep "^FAIL $$check:" $(CHECK_LOGS)/hold_buffers_selftest.log || { echo "no $$check failure on the bad case"; exit 1; }; \
	done
	@echo "check_hold_buffers failed the bad case on every planted fault"

check-tm2-selftest:
	@mkdir -p $(CHECK_LOGS)
	$(KLAYOUT_PYTHON) tests/cases/tm2_bad/make_layout.py $(CHECK_LOGS)/tm2_bad.gds
	@if $(KLAYOUT_PYTHON) scripts/check_tm2.py $(CHECK_LOGS)/tm2_bad.gds > $(CHECK_LOGS)/tm2_selftest.log 2>&1; then \
	  echo "check_tm2 passed the bad case"; exit 1; \
	fi
	@grep "^FAIL tm2_wide_space: 1 places" $(CHECK_LOGS)/tm2_selftest.log || { echo "not exactly the planted fault"; exit 1; }
	@echo "check_tm2 failed the bad case on the planted pair alone"

# The bad case pushes scan_out[2]'s port buffer 5.76 um along its row and
# takes the recorded spot off scan_in[2]'s diode.
check-port-cells-selftest: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(CHECK_LOGS)
	@if CHECK_ODBS="3_place=$(FLOW_RESULTS)/3_place.odb 6_final=$<" CHECK_CHANGE=tests/cases/port_cells_bad/moved.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_port_cells.tcl > $(CHECK_LOGS)/port_cells_selftest.log 2>&1; then \
	  echo "check_port_cells passed the bad case"; exit 1; \
	fi
	@grep "^FAIL port_cell_moved: 6_final: output[0-9]* at " $(CHECK_LOGS)/port_cells_selftest.log || { echo "no failure for the moved buffer"; exit 1; }
	@grep "^FAIL port_cell_status: 6_final: .* is PLACED" $(CHECK_LOGS)/port_cells_selftest.log || { echo "no failure for the PLACED buffer"; exit 1; }
	@grep "^FAIL port_cell_spot: 6_final: port_diode_scan_in_2_ has lost" $(CHECK_LOGS)/port_cells_selftest.log || { echo "no failure for the lost spot"; exit 1; }
	@test `grep -c "^FAIL port_cell_" $(CHECK_LOGS)/port_cells_selftest.log` -eq 3 || { echo "check_port_cells failed beyond the planted faults"; exit 1; }
	@echo "check_port_cells failed the bad case on every planted fault alone"

# An inverter's input with 400 um of Metal2: alone, and with a diode joined
# only through Metal3, the check must fail on the planted gate; with the diode
# joined on Metal2 it must pass.
check-antenna-gds-selftest:
	@mkdir -p build/checks/antenna_bad
	@for kind in bare diode above; do \
	  $(KLAYOUT_PYTHON) tests/cases/antenna_bad/make_layout.py $$kind build/checks/antenna_bad/$$kind.gds || exit 1; \
	  $(PYTHON) scripts/check_antenna_gds.py build/checks/antenna_bad/$$kind.gds antenna_bad build/checks/antenna_bad/$$kind 2 \
	    > build/checks/antenna_bad/$$kind.log 2>&1; echo $$? > build/checks/antenna_bad/$$kind.rc; \
	done
	@for kind in bare above; do \
	  test `cat build/checks/antenna_bad/$$kind.rc` -eq 1 || { echo "check_antenna_gds passed the $$kind case"; exit 1; }; \
	  grep -q "^FAIL antenna_gds: Ant.b_Metal2: 2 markers" build/checks/antenna_bad/$$kind.log || { echo "no Metal2 failure on the $$kind case's gates"; exit 1; }; \
	done
	@test `cat build/checks/antenna_bad/diode.rc` -eq 0 && grep -q "^PASS antenna_gds" build/checks/antenna_bad/diode.log \
	  || { echo "check_antenna_gds failed the diode joined on Metal2"; cat build/checks/antenna_bad/diode.log; exit 1; }
	@echo "check_antenna_gds failed the bare gate and the diode joined above the gate's layer, and passed the diode joined on Metal2"

checks-selftest: check-port-cells-selftest check-floorplan-selftest check-clock-tree-selftest check-resets-selftest check-hold-buffers-selftest check-tm2-selftest \
	check-antenna-gds-selftest

# Everything from a clean build folder: the base to GDS, its sign-off and own
# checks, then the kit-update ECO, its sign-off and own checks, and the
# hand-off views. The base's sign-off runs beside the ECO, which only reads
# the base's database, with its output in build/signoff_base.log; the own
# checks run after both, one make at a time, since two makes side by side
# would both rewrite the stage stamps. Every step runs, and the target fails
# if any of them failed.
# SIGNOFF_ARGS=--record writes both configurations' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
# the antenna check of each GDS runs beside the sign-offs (check-antenna-gds
# is the same command)
ANTENNA_GDS = run_antenna() { $(PYTHON) scripts/check_antenna_gds.py $$2 prd $(PRD_ROOT)/build/checks/$$1/antenna_gds $(ANTENNA_THREADS) \
	> $(PRD_ROOT)/build/checks/$$1/antenna_gds.log 2>&1; }; run_antenna
SIGNOFF_BASE_LOG = $(PRD_ROOT)/build/signoff_base.log
signoff:
	rm -rf $(FLOW_WORK) $(KIT_UPDATE) $(PRD_ROOT)/build/checks $(SIGNOFF_BASE_LOG)
	$(MAKE) gds
	@mkdir -p $(PRD_ROOT)/build/checks/base $(PRD_ROOT)/build/checks/eco; \
	$(ANTENNA_GDS) base $(FLOW_RESULTS)/6_final.gds & antenna_base=$$!; \
	signoff run signoff/prd.toml -j 8 $(SIGNOFF_ARGS) > $(SIGNOFF_BASE_LOG) 2>&1 & base_job=$$!; \
	status=0; eco=1; antenna_eco=; \
	$(MAKE) eco || { status=1; eco=0; }; \
	if [ $$eco -eq 1 ]; then \
	  $(ANTENNA_GDS) eco $(FLOW_WORK)/results/ihp-sg13g2/prd/eco/6_final.gds & antenna_eco=$$!; \
	  signoff run signoff/prd_eco.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	fi; \
	wait $$base_job || status=1; \
	echo "sign-off of the base, from $(SIGNOFF_BASE_LOG):"; cat $(SIGNOFF_BASE_LOG); \
	$(MAKE) -k check-floorplan $(CHECKS) checks-selftest fourstate ingress-reset shift-mode || status=1; \
	if [ $$eco -eq 1 ]; then \
	  $(MAKE) -k eco-checks eco-checks-selftest $(CHECKS) CHECK_VARIANT=eco || status=1; \
	  $(MAKE) views || status=1; \
	fi; \
	for variant in base eco; do \
	  job=$$antenna_base; [ $$variant = eco ] && job=$$antenna_eco; \
	  if [ -z "$$job" ]; then echo "FAIL antenna_gds: no $$variant GDS"; status=1; continue; fi; \
	  wait $$job || status=1; \
	  echo "antenna ratios on the $$variant GDS:"; cat $(PRD_ROOT)/build/checks/$$variant/antenna_gds.log; \
	done; \
	exit $$status

# flow to global placement, held to constraints, macros and supplies
ci-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	-CHECK_WHAT=design CHECK_ODB=$< PRD_ROOT=$(PRD_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -exit scripts/flow_checks.tcl > $(FLOW_REPORTS)/3_3_flow_checks.log 2>&1
	-CHECK_WHAT=grid CHECK_ODB=$(FLOW_RESULTS)/2_floorplan.odb PRD_ROOT=$(PRD_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -exit scripts/flow_checks.tcl > $(FLOW_REPORTS)/2_grid_checks.log 2>&1
	$(PYTHON) scripts/flow_checks.py $(FLOW_REPORTS)/3_3_flow_checks.log $(FLOW_REPORTS)/2_grid_checks.log

# a log with a name that matches nothing, unconstrained outputs, a macro off its
# grid, an unconnected supply pin, a broken grid and missing sections
ci-flow-selftest:
	@if $(PYTHON) scripts/flow_checks.py tests/cases/flow_checks_bad.log > build/flow_checks_selftest.log; then \
	  echo "flow_checks passed the bad log"; exit 1; \
	fi
	@for fault in "sdc func" "unconstrained func" "unconstrained shift: section missing" "illegal" "supply:" \
	  "grid VDD" "grid VSS: section missing"; do \
	  grep -q "^FAIL .*$$fault" build/flow_checks_selftest.log || { echo "no failure for $$fault"; exit 1; }; \
	done
	@echo "flow_checks failed the bad log on every planted fault"

# picture of the placed block for the run record
place-image: $(FLOW_RESULTS)/3_place.odb
	echo "read_db $<; write_def $(FLOW_RESULTS)/3_place.def" > $(FLOW_RESULTS)/write_def.tcl
	$(OPENROAD) -no_init -exit $(FLOW_RESULTS)/write_def.tcl > $(FLOW_LOGS)/3_place_def.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd layout=$(FLOW_RESULTS)/3_place.def -rd out=runs/place.png \
	  -rd lefs="$(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef) \
	  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef)"

# timing and cell figures of the final layout on its extracted parasitics
final-report: $(FINAL_ODB)
	for corner in slow fast; do \
	  REPORT_CORNER=$$corner REPORT_ODB=$< REPORT_TREE=1 REPORT_SDC=flow/prd.sdc PRD_SDC_FUNC=constraints/func.sdc \
	    REPORT_PARASITICS=$(FINAL_SPEF) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -exit scripts/stage_report.tcl > $(FLOW_REPORTS)/6_final_$$corner.rpt 2>&1 || exit 1; \
	  sed -n '/^== summary/,/^== worst core_clk/p' $(FLOW_REPORTS)/6_final_$$corner.rpt | grep -v STA-1010; \
	done

# picture of the final layout for the run record
final-image: $(FINAL_ODB)
	klayout -zz -r scripts/layout_image.py -rd layout=$(FLOW_RESULTS)/6_final.def -rd out=runs/final.png \
	  -rd lefs="$(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef) \
	  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef)"

# placed block with each unit in its own colour
lane-image: $(FLOW_RESULTS)/3_place.odb
	PICTURE_ODB=$< PICTURE_DUMP=$(FLOW_REPORTS)/3_place_cells.txt $(OPENROAD) -no_init -exit scripts/lane_picture.tcl
	$(PYTHON) scripts/lane_picture.py $(FLOW_REPORTS)/3_place_cells.txt runs/lanes.png

# timing and cell figures of the placed block, one corner a session
place-report: $(FLOW_RESULTS)/3_place.odb
	for corner in slow fast; do \
	  REPORT_CORNER=$$corner REPORT_ODB=$< REPORT_SDC=$(FLOW_RESULTS)/3_place.sdc FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -exit scripts/stage_report.tcl > $(FLOW_REPORTS)/3_place_$$corner.rpt 2>&1 || exit 1; \
	  sed -n '/^== summary/,/^== worst core_clk/p' $(FLOW_REPORTS)/3_place_$$corner.rpt | grep -v STA-1010; \
	done

include ci.mk
include eco/kit.mk
include eco/eco.mk
include eco/views.mk
include flow/power.mk
