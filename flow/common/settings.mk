# PLATFORM
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).func.sdc
export FLOW_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).shift.sdc

# FLOORPLAN
# Later stages must still see FOOTPRINT_TCL, or pin placement runs again without the floorplan's pin
# constraints.
export KEEP_VARS = 1
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/$(DESIGN_NAME)/pdn.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/$(DESIGN_NAME)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/$(DESIGN_NAME)/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/common/edge_blockages.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/post_global_place.tcl
export PLACE_DENSITY_LB_ADDON = 0.20

# Settings of the clock tree and later stages, kept apart so that a change there restarts the flow at the tree
include $(PROJECT_DIR)/flow/common/late_stages.mk
