# Oviedo-TSB design configuration for OpenROAD-flow-scripts, read from the project's root

export DESIGN_NAME = oviedo_tsb
export PLATFORM = ihp-sg13g2
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# sources
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))' 2>/dev/null))
export SDC_FILE = $(PROJECT_DIR)/constraints/oviedo_tsb.sdc
export FLOW_SDC = $(SDC_FILE)

# SRAM views, slow corner for setup and fast for hold
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_HOME)/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# no pad ring in this block
export LOAD_ADDITIONAL_FILES = 0

# the stock metric reports take minutes a stage at this size
export SKIP_REPORT_METRICS = 1

include $(PROJECT_DIR)/flow/synth.mk
include $(PROJECT_DIR)/flow/floorplan.mk
include $(PROJECT_DIR)/flow/place.mk
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/route.mk
include $(PROJECT_DIR)/flow/finish.mk
