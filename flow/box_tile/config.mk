# ==============================================================================
# config.mk : box_tile synthesis settings for ORFS
# ==============================================================================

export PROJECT_ROOT   ?= $(realpath $(dir $(DESIGN_CONFIG))../..)

export DESIGN_NAME     = box_tile
export DESIGN_NICKNAME = box_tile
export PLATFORM        = asap7

export VERILOG_FILES   = $(addprefix $(PROJECT_ROOT)/rtl/, \
                           box_tile.sv \
                           fp24_mac.sv \
                           carry_save_tree.sv \
                           compound_adder.sv \
                           leading_zero_count.sv \
                           round_fp24.sv \
                           interval_test.sv \
                           fp24_order_key.sv \
                           clock_gate.sv)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/box_tile_func.sdc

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
