export DESIGN_NAME = fbc_top
export DESIGN_NICKNAME = fbc_top

# MACROS AND PARTITIONS
# The partitions come in as the abstracts written from their own layouts, one Liberty view a corner, from
# the build folder that the top is built in.
PARTITIONS = $(RESULTS_DIR)/..
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(SENSOR_LEF) \
  $(PARTITIONS)/fbc_slice/fbc_slice.lef $(PARTITIONS)/fbc_enc/fbc_enc.lef
export MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SENSOR_SLOW_LIB) \
  $(PARTITIONS)/fbc_slice/fbc_slice_slow.lib $(PARTITIONS)/fbc_enc/fbc_enc_slow.lib
export MACRO_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SENSOR_FAST_LIB) \
  $(PARTITIONS)/fbc_slice/fbc_slice_fast.lib $(PARTITIONS)/fbc_enc/fbc_enc_fast.lib

# The partitions' own layouts go into the GDS. The sensor is a black box without one.
export ADDITIONAL_GDS = $(PARTITIONS)/fbc_slice/6_final.gds $(PARTITIONS)/fbc_enc/6_final.gds

# ROUTING LAYERS
# M8 and M9 carry only power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(PROJECT_DIR)/flow/common/settings.mk

# GDS
export GDS_ALLOW_EMPTY = (fake.*|fbc_tsense)

# FLOORPLAN
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/fbc_top/post_floorplan.tcl

# POWER GRID AND PARTITION EDGES
# After the grid: the grid's vias onto the caches' pins, and a routing keep-out along the partitions' row
# edges, past which their rails' via stacks reach.
export POST_PDN_TCL = $(PROJECT_DIR)/flow/fbc_top/post_pdn.tcl

# PLACEMENT
# The top's flops stand in separate regions, so its chains are stitched region by region.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/fbc_top/post_global_place.tcl

# GLOBAL ROUTE
# The functional SDC holds scan_en constant, so its tree and the chain links are repaired under the shift
# SDC too once the global routes are known, as in the partitions.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/post_global_route.tcl

# SLEW MARGIN
# Long nets in the channels and the strip below the encoder came out of detailed routing up to 40% over
# their slew limit at the slow corner, so repair keeps a quarter of each limit in hand. At a fifth, two
# routed nets still ended 1 ps over.
export SLEW_MARGIN = 25

# HOLD MARGIN
# Chain links between neighbouring flops and the registers of input ports took over 11,000 hold cells at
# 15 ps, and those at the AXI read-data pins cost their setup. At 8 ps, chain links in the write path
# still missed by up to 1.8 ps after extraction and by 3.3 ps in flat timing, so 14 ps.
export HOLD_SLACK_MARGIN = 14

# HOLD REPAIR
# Only ends that miss the margin are padded. Padding the ones that met it narrowly as well took the top
# from 2,305 hold cells after the tree to 10,587 routed, on paths that then held some 60 ps over the
# margin. The global routing stage's own repair is left out. The hook after it repairs slew, load and
# fanout in both modes, but setup and hold under the functional SDC alone, where scan_en is held at 0 and
# the scan inputs are unchecked, so hold in shift mode is next repaired by the routed hold ECO below.
export HOLD_REPAIR_OPTIONS = $(HOLD_MISSED_ONLY)
export SKIP_INCREMENTAL_REPAIR = 1

# ROUTED HOLD ECO
# Ends that miss this margin on the routed extraction are padded once more (flow/common/eco_hold.tcl).
# Sign-off and flat timing read the top's worst hold within 2 ps of the routed extraction (runs/27 and
# runs/28), so 5 ps keeps every reading above zero.
export ECO_HOLD_MARGIN = 5
