export DESIGN_NAME = prd
export DESIGN_NICKNAME = prd
export PLATFORM = ihp-sg13g2

# PRD_ROOT and PRD_RTL come from the project Makefile
export PRD_ROOT
export FLOW_DIR = $(PRD_ROOT)/flow
export NUM_CORES = 8

# sources and constraints
export VERILOG_FILES = $(PRD_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/prd.sdc
export PRD_SDC_FUNC = $(PRD_ROOT)/constraints/func.sdc

# SRAM views by path, since the platform lacks the two-port macro
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
# The macros' abstracts as the project Makefile writes them into the work
# folder (scripts/macro_antenna_lef.py): each input pin's antenna gate area
# carries the macro's own wire, which the router's antenna check leaves out.
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(WORK_HOME)/macro_lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# timing corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export HOLD_SLACK_MARGIN = 0.1
# layer parasitics fitted to this block's extraction, at sign-off's corners
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
# Setup is repaired to 0.3 ns above zero after the tree and after global
# routing. Extraction of the routed runs 9 to 11 read the long nets 1.3 to 1.7
# times the capacitance that the global routes gave, and setup then 1 to 2 ns
# worse than the flow's estimate; flow/layer_rc.tcl now fits the layers'
# capacitance to that extraction, and the margin stays for the detours that
# detailed routing adds round the macros.
export SETUP_SLACK_MARGIN = 0.3
# Drivers are sized for the routes that detailed routing will give: repair
# keeps slew and capacitance 20% under their limits and buffers with drive 2
# or more. With sg13g2_buf_1, 4,935 of the fanout buffers after placement
# were drive 1, and after routing such chains drove up to 197 fF at 1.2 ns of
# slew on the worst paths (run 16).
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export DONT_USE_CELLS = sg13g2_buf_1

# signals on Metal1 to Metal5; the grid takes TopMetal1 and TopMetal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
