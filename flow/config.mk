# ==========================================================================
# config.mk
# OpenROAD-flow-scripts synthesis settings for bagan_rcm
# ==========================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ==========================================================================
# Design
# ==========================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = bagan_rcm
export DESIGN_NICKNAME = bagan_rcm

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/func.sdc

# ==========================================================================
# Table memory views
# ==========================================================================

SRAM_NAME  = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds

# ==========================================================================
# Corners
# ==========================================================================

export CORNERS = slow fast

export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, where the block is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# ==========================================================================
# Synthesis
# ==========================================================================

export SYNTH_HDL_FRONTEND = slang

# Every module is kept, so each cell carries its unit's instance path and
# the cells can be counted by unit. The layout flow reads it flat.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The area script gives faster logic on this kit than the delay script.
# The buffers that ABC adds are removed by flow/floorplan.tcl before the
# outline is sized, as the stock floorplan step does with this setting.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
