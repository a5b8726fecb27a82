# ==============================================================================
# config.mk : bullhead_rtu synthesis settings for ORFS
# ==============================================================================

export PROJECT_ROOT   ?= $(realpath $(dir $(DESIGN_CONFIG))../..)

export DESIGN_NAME     = bullhead_rtu
export DESIGN_NICKNAME = bullhead_rtu
export PLATFORM        = asap7

# box_tile is a black box that its Liberty view below defines. Its own module
# file stays out, because the frontend would keep its generate names as
# parameters that the view lacks.
export VERILOG_FILES   = $(filter-out %/box_tile.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/bullhead_rtu_func.sdc

export TILE_VIEWS      = $(PROJECT_ROOT)/build/box_tile/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(TILE_VIEWS)/box_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(TILE_VIEWS)/box_tile.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SKIP_REPORT_METRICS     = 1
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_ROOT)/flow/bullhead_rtu/synth_keep.tcl
