# ==============================================================================
# Makefile : BULLHEAD-RTU implementation flow
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS      ?= 8
# Each level's stages may run at a count of their own, so that the tile's
# routing and the top's run side by side without oversubscribing the cores
# (make -j). A stage repeats exactly only at the same count.
TILE_THREADS ?= $(THREADS)
TOP_THREADS  ?= $(THREADS)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
BUILD         = build
TILE          = $(BUILD)/box_tile
TOP           = $(BUILD)/bullhead_rtu

.PHONY: synth-tile place-tile abstract-tile check-tile image-tile
.PHONY: synth-top place-top check-top image-top pin-order FORCE

$(TILE)/%: override THREADS := $(TILE_THREADS)
$(TOP)/%:  override THREADS := $(TOP_THREADS)

synth-tile:    $(TILE)/1_synth.odb
place-tile:    $(TILE)/9_detail_place.odb $(TILE)/reports/summary.txt
abstract-tile: $(TILE)/abstract/box_tile.lef $(TILE)/abstract/box_tile.lib
synth-top:     $(TOP)/1_synth.odb
place-top:     $(TOP)/9_detail_place.odb $(TOP)/reports/summary.txt
pin-order:     $(TOP)/pin_order.txt $(TOP)/pin_list.txt

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs' content changes, so a
# stage reruns on a change of content and never on a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The platform sets DONT_USE_CELLS itself, so the full list is given on the
# command line. DFFHQx4 is added because it has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
       NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
orfs_var = $(shell $(call orfs,$(1)) print-$(2) | sed -n 's/^$(2): //p')

# $(1) level, $(2) further inputs
define synthesis
$(BUILD)/$(1)/1_synth.stamp: $(2) FORCE
	$$(call stamp,$$(call orfs_var,$(1),VERILOG_FILES) flow/$(1)/config.mk \
	  constraints/$(1)_func.sdc $(2),$(DONT_USE_CELLS))

$(BUILD)/$(1)/1_synth.odb: $(BUILD)/$(1)/1_synth.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call orfs,$(1)) clean_synth > /dev/null
	/usr/bin/time -f '1_synth: %e s, %M kB' $$(call orfs,$(1)) synth 2>&1 \
	  | tee $(BUILD)/$(1)/logs/1_synth.log
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_synth.odb $$@
endef

$(eval $(call synthesis,box_tile,))
$(eval $(call synthesis,bullhead_rtu,$(TILE)/abstract/box_tile.lef $(TILE)/abstract/box_tile.lib \
  flow/bullhead_rtu/synth_keep.tcl))

# ------------------------------------------------------------------------------
# Own stages
# ------------------------------------------------------------------------------
# $(1) level, $(2) script, $(3) input database, $(4) output
define openroad
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "openroad $(2) -> $(4)"
	@LEVEL=$(1) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
	LIB_FILES='$(or $(STAGE_LIB_FILES),$(call orfs_var,$(1),LIB_FILES))' SDC_FILE=constraints/$(1)_func.sdc \
	FAST_LIB_FILES='$(FAST_LIB_FILES)' INPUT_SPEF='$(INPUT_SPEF)' \
	INPUT_DB=$(3) OUTPUT_DB=$(4) REPORT_DIR=$(or $(STAGE_REPORT_DIR),$(BUILD)/$(1)/reports) \
	OUTPUT_LEF=$(BUILD)/$(1)/$(1).lef OUTPUT_LIB=$(BUILD)/$(1)/$(1).lib \
	PIN_ORDER=$(BUILD)/$(1)/pin_order.txt \
	/usr/bin/time -f '$(basename $(notdir $(4))): %e s, %M kB' \
	  openroad -threads $(THREADS) -no_init -no_splash -exit $(2) 2>&1 \
	  | tee $(BUILD)/$(1)/logs/$(basename $(notdir $(4))).log
endef

COMMON_TCL = flow/common/open.tcl flow/common/procs.tcl

# Views that a level's stages time against besides the kit's
VIEWS_box_tile     =
VIEWS_bullhead_rtu = $(TILE)/abstract/box_tile.lef $(TILE)/abstract/box_tile.lib

# $(1) level, $(2) stage, $(3) previous stage, $(4) script, $(5) further inputs
define stage
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(3).odb $(5) $(VIEWS_$(1)) FORCE
	$$(call stamp,$(BUILD)/$(1)/$(3).odb $(4) $(5) $(VIEWS_$(1)) $(COMMON_TCL) \
	  flow/$(1)/settings.tcl constraints/$(1)_func.sdc)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$$(call openroad,$(1),$(4),$(BUILD)/$(1)/$(3).odb,$$@)
endef

define stages
$(eval $(call stage,$(1),2_floorplan,1_synth,flow/$(1)/floorplan.tcl,$(2)))
$(eval $(call stage,$(1),3_scan,2_floorplan,flow/common/scan.tcl))
$(eval $(call stage,$(1),4_tapcell,3_scan,flow/common/tapcell.tcl))
$(eval $(call stage,$(1),5_pdn,4_tapcell,flow/$(1)/pdn.tcl))
$(eval $(call stage,$(1),6_global_place,5_pdn,flow/common/global_place.tcl))
$(eval $(call stage,$(1),7_repair_design,6_global_place,flow/common/repair_design.tcl))
$(eval $(call stage,$(1),8_vt_recovery,7_repair_design,flow/common/vt_recovery.tcl))
$(eval $(call stage,$(1),9_detail_place,8_vt_recovery,flow/common/detail_place.tcl))

$(BUILD)/$(1)/reports/summary.stamp: $(BUILD)/$(1)/9_detail_place.odb $(VIEWS_$(1)) FORCE
	$$(call stamp,$$< $(VIEWS_$(1)) flow/common/report_placed.tcl $(COMMON_TCL) \
	  flow/$(1)/settings.tcl constraints/$(1)_func.sdc)

$(BUILD)/$(1)/reports/summary.txt: $(BUILD)/$(1)/reports/summary.stamp
	$$(call openroad,$(1),flow/common/report_placed.tcl,$(BUILD)/$(1)/9_detail_place.odb,$$@)
endef

$(eval $(call stages,box_tile,))
$(eval $(call stages,bullhead_rtu,$(TOP)/pin_order.txt))

# ------------------------------------------------------------------------------
# Tile abstract
# ------------------------------------------------------------------------------
# The top is synthesized and placed against views written from the tile's
# placement, so that it need not wait for the tile's routing. From the clock
# tree on, it reads the routed tile's views (flow/backend.mk).
$(TILE)/abstract.stamp: $(TILE)/9_detail_place.odb FORCE
	$(call stamp,$< flow/box_tile/abstract.tcl $(COMMON_TCL) flow/box_tile/settings.tcl \
	  constraints/box_tile_func.sdc)

$(TILE)/abstract/box_tile.lef $(TILE)/abstract/box_tile.lib &: $(TILE)/abstract.stamp
	@mkdir -p $(TILE)/abstract
	$(call openroad,box_tile,flow/box_tile/abstract.tcl,$(TILE)/9_detail_place.odb,$(TILE)/abstract/box_tile)

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------
$(TOP)/pin_order.stamp: FORCE
	$(call stamp,rtl/bullhead_rtu.sv scripts/write_pin_order.py)

$(TOP)/pin_order.txt: $(TOP)/pin_order.stamp
	python3 scripts/write_pin_order.py rtl/bullhead_rtu.sv > $@

# Every pin by name, which the pin report holds the placed pins to
$(TOP)/pin_list.txt: rtl/bullhead_rtu.sv scripts/write_pin_order.py
	@mkdir -p $(@D)
	python3 scripts/write_pin_order.py --pins rtl/bullhead_rtu.sv > $@.part
	mv $@.part $@

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------
# $(1) level, $(2) short name
define checks
check-$(2): $(BUILD)/$(1)/9_detail_place.odb
	$$(call openroad,$(1),scripts/check_floorplan.tcl,$$<,$(BUILD)/$(1)/check)

image-$(2): $(BUILD)/$(1)/9_detail_place.odb
	LEVEL=$(1) FLOW_DIR=$(CURDIR)/flow INPUT_DB=$$< IMAGE_DIR=$(BUILD)/$(1)/images QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/common/save_image.tcl
endef

$(eval $(call checks,box_tile,tile))
$(eval $(call checks,bullhead_rtu,top))

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------
.PHONY: ci cases

ci:
	THREADS=$(THREADS) scripts/ci.sh

cases:
	python3 model/gen_cases.py

include flow/backend.mk
include flow/checks.mk
include flow/views_check.mk
