export DESIGN_NAME = fbc_slice

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(PROJECT_DIR)/flow/common/settings.mk
