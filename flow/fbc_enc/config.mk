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
