# ==============================================================================
# checks.mk : own checks of the final and placed databases
# ==============================================================================

.PHONY: checks-tile checks-top
.PHONY: flat-timing-tile flat-timing-top clock-tree-tile clock-tree-top
.PHONY: four-state-tile four-state-top pin-report-tile pin-report-top
.PHONY: slvt-tile slvt-top utilization-tile

CHECKS        = $(BUILD)/checks
CHECK_THREADS = 2
CORNERS       = ss tt ff

# Databases judged by pin-report and slvt; a placed database may be named
# instead, for example TOP_DB=$(TOP)/9_detail_place.odb.
TILE_DB ?= $(TILE)/final.odb
TOP_DB  ?= $(TOP)/final.odb

checks-tile: flat-timing-tile clock-tree-tile four-state-tile pin-report-tile slvt-tile utilization-tile
checks-top:  flat-timing-top clock-tree-top four-state-top pin-report-top slvt-top macro-instances-top

# ------------------------------------------------------------------------------
# Inputs of the flat sessions
# ------------------------------------------------------------------------------
check_libs_ss = $(call orfs_var,box_tile,WC_NLDM_LIB_FILES)
check_libs_tt = $(call orfs_var,box_tile,TC_NLDM_LIB_FILES)
check_libs_ff = $(call orfs_var,box_tile,BC_NLDM_LIB_FILES)
macro_libs    = $(filter %/fakeram7_256x256.lib %/fakeram_256x128.lib, \
                  $(call orfs_var,bullhead_rtu,ADDITIONAL_LIBS))

flat_inputs_box_tile     = NETLIST=$(TILE)/final.v SPEF=$(TILE)/final.spef \
                           SDC_FILE=constraints/box_tile_func.sdc
flat_inputs_bullhead_rtu = NETLIST=$(TOP)/final.v SPEF=$(TOP)/final.spef \
                           TILE_NETLIST=$(TILE)/final.v TILE_SPEF=$(TILE)/final.spef \
                           MACRO_LIBS='$(macro_libs)' SDC_FILE=constraints/bullhead_rtu_func.sdc

# A check passes only when its tool exits cleanly and prints a PASS line.
# $(1) log, $(2) command
define verdict
	@mkdir -p $(CHECKS)
	@echo "$(1) -> $(CHECKS)/$(1).log"
	@$(2) 2>&1 | tee $(CHECKS)/$(1).log | grep -E '^(PASS|FAIL|Error)|^(setup|hold) |sinks|^unknown|^mismatch|^cycles'
	@grep -q '^PASS' $(CHECKS)/$(1).log
endef

# $(1) level, $(2) short name, $(3) corner, $(4) script, $(5) check name
define flat_check
.PHONY: $(5)-$(2)-$(3)
$(5)-$(2)-$(3): $(BUILD)/$(1)/final.odb $(TILE)/final.odb
	$$(call verdict,$(1)_$(5)_$(3),LEVEL=$(1) CORNER=$(3) LIB_FILES='$$(check_libs_$(3))' \
	  $$(flat_inputs_$(1)) REPORT_DIR=$(CHECKS) sta -no_init -no_splash -exit $(4))
endef

$(foreach corner,$(CORNERS),$(eval $(call flat_check,box_tile,tile,$(corner),scripts/flat_timing.tcl,flat-timing)))
$(foreach corner,$(CORNERS),$(eval $(call flat_check,bullhead_rtu,top,$(corner),scripts/flat_timing.tcl,flat-timing)))
$(foreach corner,$(CORNERS),$(eval $(call flat_check,box_tile,tile,$(corner),scripts/clock_tree_report.tcl,clock-tree)))
$(foreach corner,$(CORNERS),$(eval $(call flat_check,bullhead_rtu,top,$(corner),scripts/clock_tree_report.tcl,clock-tree)))

flat-timing-tile: $(addprefix flat-timing-tile-,$(CORNERS))
flat-timing-top:  $(addprefix flat-timing-top-,$(CORNERS))
clock-tree-tile:  $(addprefix clock-tree-tile-,$(CORNERS))
clock-tree-top:   $(addprefix clock-tree-top-,$(CORNERS))

# ------------------------------------------------------------------------------
# Four-state simulation after reset
# ------------------------------------------------------------------------------
four-state-tile: $(TILE)/final.odb
	$(call verdict,box_tile_four_state,scripts/four_state_check box_tile \
	  --netlist $(TILE)/final.v --work $(CHECKS)/four_state_box_tile)

four-state-top: $(TOP)/final.odb $(TILE)/final.odb
	$(call verdict,bullhead_rtu_four_state,scripts/four_state_check bullhead_rtu \
	  --netlist $(TOP)/final.v --tile-netlist $(TILE)/final.v --work $(CHECKS)/four_state_bullhead_rtu)

# ------------------------------------------------------------------------------
# SRAM macros of the final netlist against the synthesized one
# ------------------------------------------------------------------------------
# Stands in for the sign-off command's comparison of macros with the RTL,
# which leaves out the write-only macros (signoff/pending, bullhead_rtu:rtl).
.PHONY: macro-instances-top
macro-instances-top: $(TOP)/final.odb
	$(call verdict,bullhead_rtu_macro_instances,python3 scripts/macro_instances.py \
	  $(TOP)/orfs/results/asap7/bullhead_rtu/base/1_2_yosys.v $(TOP)/final.v bullhead_rtu)

# ------------------------------------------------------------------------------
# Database reports
# ------------------------------------------------------------------------------
# $(1) level, $(2) script, $(3) database, $(4) log
define database_check
	$(call verdict,$(4),LEVEL=$(1) INPUT_DB=$(3) REPORT_DIR=$(CHECKS) PIN_ORDER=$(TOP)/pin_list.txt \
	  openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit $(2))
endef

pin-report-tile: $(TILE_DB)
	$(call database_check,box_tile,scripts/pin_report.tcl,$<,box_tile_pin_report)

pin-report-top: $(TOP_DB) $(TOP)/pin_list.txt
	$(call database_check,bullhead_rtu,scripts/pin_report.tcl,$<,bullhead_rtu_pin_report)

slvt-tile: $(TILE_DB)
	$(call database_check,box_tile,scripts/slvt_share.tcl,$<,box_tile_slvt_share)

slvt-top: $(TOP_DB)
	$(call database_check,bullhead_rtu,scripts/slvt_share.tcl,$<,bullhead_rtu_slvt_share)

utilization-tile: $(TILE)/final.odb
	$(call database_check,box_tile,scripts/core_utilization.tcl,$<,box_tile_core_utilization)
