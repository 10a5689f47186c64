# outline
export PRD_UTILIZATION = 0.53
export PRD_ASPECT_RATIO = 1.4
export PRD_DIE_MARGIN = 30
# outline fixed at RTL freeze: the core that the two lines above gave for the
# RTL of commit 2481581 (utilization 0.5296, aspect 1.399); the frozen RTL
# gives 0.5293 in it (doc/plan.rst, RTL freeze)
export PRD_CORE_WIDTH = 2104.8
export PRD_CORE_HEIGHT = 1504.44
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl

# macros, bands and scan replacement
export PRD_MACRO_INSET = 20
export PRD_MACRO_HALO = 10
export PRD_BAND_DENSITY = 0.60
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = $(PRD_MACRO_HALO) $(PRD_MACRO_HALO)

# rows, tracks and routing resources
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
