export DESIGN_NAME = fbc_enc
export DESIGN_NICKNAME = fbc_enc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export MACRO_FAST_LIBS = $(MACRO_SLOW_LIBS)

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(PROJECT_DIR)/flow/common/settings.mk

# SCAN CHAINS
# The scan ports lie on the short west edge, so each chain runs out along a strip of rows and back.
export SCAN_ORDER = strips

# POWER GRID
export POST_PDN_TCL = $(PDN_RAIL_ENDS)

# REPAIR
# Slew is held 15% under its limits at placement and global routing, as room for the detailed routes,
# and the limits are repaired again after the timing repair on the global routes.
export SLEW_MARGIN = 15
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/pin_cut_keepout.tcl
