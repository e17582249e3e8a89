export DESIGN_NAME = fbc_top
export DESIGN_NICKNAME = fbc_top

# MACROS AND PARTITIONS
# The partitions come in as the abstracts written from their own layouts, one Liberty view a corner.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(SENSOR_LEF) \
  $(PROJECT_DIR)/build/fbc_slice/fbc_slice.lef $(PROJECT_DIR)/build/fbc_enc/fbc_enc.lef
export MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SENSOR_SLOW_LIB) \
  $(PROJECT_DIR)/build/fbc_slice/fbc_slice_slow.lib $(PROJECT_DIR)/build/fbc_enc/fbc_enc_slow.lib
export MACRO_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SENSOR_FAST_LIB) \
  $(PROJECT_DIR)/build/fbc_slice/fbc_slice_fast.lib $(PROJECT_DIR)/build/fbc_enc/fbc_enc_fast.lib

# ROUTING LAYERS
# M8 and M9 carry only power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(PROJECT_DIR)/flow/common/settings.mk
