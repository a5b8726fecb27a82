# ==============================================================================
# backend.mk : scan, clock tree, routing, ECO, GDS and views of both levels
# ==============================================================================

.PHONY: stitch-tile cts-tile route-tile eco-tile final-tile views-tile scan-check-tile image-routed-tile
.PHONY: stitch-top cts-top route-top eco-top drc-eco-top final-top views-top scan-check-top image-routed-top

stitch-tile:     $(TILE)/10_scan_stitch.odb
cts-tile:        $(TILE)/11_cts.odb
route-tile:      $(TILE)/13_detail_route.odb
eco-tile:        $(TILE)/14_eco.odb
final-tile:      $(TILE)/final.odb $(TILE)/final.gds
views-tile:      $(TILE)/box_tile_ss.lib $(TILE)/box_tile_tt.lib $(TILE)/box_tile_ff.lib

stitch-top:      $(TOP)/11_scan_stitch.odb
cts-top:         $(TOP)/12_cts.odb
route-top:       $(TOP)/14_detail_route.odb
eco-top:         $(TOP)/15_eco_round2.odb
drc-eco-top:     $(TOP)/15_eco_drc.odb
final-top:       $(TOP)/final.odb $(TOP)/final.gds
views-top:       $(TOP)/bullhead_rtu_ss.lib $(TOP)/bullhead_rtu_tt.lib $(TOP)/bullhead_rtu_ff.lib

BACKEND_INPUTS_box_tile     = $(COMMON_TCL) flow/backend/report.tcl flow/box_tile/settings.tcl \
                              flow/box_tile/backend_settings.tcl constraints/box_tile_func.sdc
BACKEND_INPUTS_bullhead_rtu = $(COMMON_TCL) flow/backend/report.tcl flow/bullhead_rtu/settings.tcl \
                              flow/bullhead_rtu/backend_settings.tcl flow/bullhead_rtu/port_budgets.tcl \
                              constraints/bullhead_rtu_func.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Timing repair at the clock tree, global routing and the routed ECO loads
# the slow and fast corners together, so that hold is repaired at both. The
# SRAM views are typical only and serve both corners under their own derate.
SRAM_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SRAM_LEFS         = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TILE_ROUTED_VIEWS = $(TILE)/box_tile.lef $(TILE)/box_tile_ss.lib $(TILE)/box_tile_ff.lib

# The top's scan, clock tree, global and detailed routing need the tile's
# pins, blockages and clock latency, not its wires. They read early views,
# written from the tile's global-routed database with estimated wires, so
# that the top need not wait for the tile's detailed routing and ECOs. The
# top's routed ECO and every later stage read the routed tile's views, and
# scripts/compare_lef_abstract.py first checks that both abstracts agree.
TILE_EARLY        = $(TILE)/early
TILE_EARLY_VIEWS  = $(TILE_EARLY)/box_tile.lef $(TILE_EARLY)/box_tile_ss.lib $(TILE_EARLY)/box_tile_ff.lib

# Tile views that each level's back-end stages read, by view set
TILE_VIEWS_box_tile           =
TILE_VIEWS_bullhead_rtu       = $(TILE_ROUTED_VIEWS)
TILE_VIEWS_bullhead_rtu_early = $(TILE_EARLY_VIEWS)

slow_libs_box_tile           = $(call orfs_var,box_tile,LIB_FILES)
fast_libs_box_tile           = $(call orfs_var,box_tile,BC_NLDM_LIB_FILES)
slow_libs_bullhead_rtu       = $(call orfs_var,box_tile,LIB_FILES) $(SRAM_LIBS) $(TILE)/box_tile_ss.lib
fast_libs_bullhead_rtu       = $(call orfs_var,box_tile,BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE)/box_tile_ff.lib
slow_libs_bullhead_rtu_early = $(call orfs_var,box_tile,LIB_FILES) $(SRAM_LIBS) $(TILE_EARLY)/box_tile_ss.lib
fast_libs_bullhead_rtu_early = $(call orfs_var,box_tile,BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_EARLY)/box_tile_ff.lib

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) previous stage, $(4) script, $(5) corners,
# $(6) tile view set: empty for the routed views, _early for the early ones
define backend_stage
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(3).odb $$(TILE_VIEWS_$(1)$(6)) FORCE
	$$(call stamp,$(BUILD)/$(1)/$(3).odb $(4) $$(BACKEND_INPUTS_$(1)) $$(TILE_VIEWS_$(1)$(6)) $$(STAMP_EXTRA))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$$(call openroad,$(1),$(4),$(BUILD)/$(1)/$(3).odb,$$@)

$(BUILD)/$(1)/$(2).odb: private STAGE_LIB_FILES = $$(slow_libs_$(1)$(6))
ifeq ($(5),both)
$(BUILD)/$(1)/$(2).odb: private FAST_LIB_FILES = $$(fast_libs_$(1)$(6))
endif
endef

$(eval $(call backend_stage,box_tile,10_scan_stitch,9_detail_place,flow/backend/scan_stitch.tcl,slow))
$(eval $(call backend_stage,box_tile,11_cts,10_scan_stitch,flow/backend/cts.tcl,both))
$(eval $(call backend_stage,box_tile,12_global_route,11_cts,flow/backend/global_route.tcl,both))
$(eval $(call backend_stage,box_tile,13_detail_route,12_global_route,flow/backend/detail_route.tcl,slow))
$(eval $(call backend_stage,box_tile,14_eco,13_detail_route,flow/backend/eco.tcl,both))
$(eval $(call backend_stage,box_tile,15_vt_eco,14_eco,flow/backend/vt_eco.tcl,both))
$(eval $(call backend_stage,box_tile,final,15_vt_eco,flow/backend/final.tcl,slow))
$(TILE)/14_eco.odb: private INPUT_SPEF = $(TILE)/13_detail_route.spef
$(TILE)/14_eco.stamp: flow/backend/flat_names.tcl flow/backend/eco_buffers.tcl
$(TILE)/14_eco.stamp: private STAMP_EXTRA = flow/backend/flat_names.tcl flow/backend/eco_buffers.tcl
$(TILE)/15_vt_eco.odb: private INPUT_SPEF = $(TILE)/14_eco.spef

# Early views of the tile for the top, one corner a session, from the
# global-routed database with the placement estimate of its wires
.PRECIOUS: $(TILE_EARLY)/box_tile_%.stamp

$(TILE_EARLY)/box_tile_%.stamp: $(TILE)/12_global_route.odb $(TILE)/box_tile_views.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/backend/views.tcl $(BACKEND_INPUTS_box_tile),$*)

$(TILE_EARLY)/box_tile_%.lib: $(TILE_EARLY)/box_tile_%.stamp
	@mkdir -p $(TILE_EARLY)/reports
	@echo "openroad flow/backend/views.tcl -> $@"
	LEVEL=box_tile FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
	LIB_FILES='$(view_libs_box_tile_$*)' FAST_LIB_FILES= SDC_FILE=$(TILE)/box_tile_views.sdc CORNER_NAME=$* \
	INPUT_DB=$(TILE)/12_global_route.odb INPUT_SPEF= \
	OUTPUT_LIB=$@ OUTPUT_LEF=$(TILE_EARLY)/box_tile.lef REPORT_DIR=$(TILE_EARLY)/reports \
	/usr/bin/time -f 'early_views_$*: %e s, %M kB' \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/backend/views.tcl 2>&1 \
	  | tee $(TILE)/logs/early_views_$*.log

$(TILE_EARLY)/box_tile.lef: $(TILE_EARLY)/box_tile_ss.lib

.PHONY: early-views-tile
early-views-tile: $(TILE_EARLY_VIEWS)

# The abstract that the top was routed with against the routed tile's
$(TOP)/tile_abstract_check.txt: $(TILE_EARLY)/box_tile.lef $(TILE)/box_tile.lef scripts/compare_lef_abstract.py
	@mkdir -p $(@D)
	python3 scripts/compare_lef_abstract.py $(TILE_EARLY)/box_tile.lef $(TILE)/box_tile.lef box_tile \
	  > $@.part || { cat $@.part; exit 1; }
	cat $@.part
	mv $@.part $@

# The top's placed database is read again with the routed tile's views.
$(TOP)/9_detail_place.def: $(TOP)/9_detail_place.odb flow/common/write_def.tcl
	INPUT_DB=$< OUTPUT_DEF=$@.part openroad -no_init -no_splash -exit flow/common/write_def.tcl \
	  > $(TOP)/logs/9_detail_place_def.log
	mv $@.part $@

$(TOP)/10_tile_views.stamp: $(TOP)/9_detail_place.def $(TILE_EARLY_VIEWS) FORCE
	$(call stamp,$(TOP)/9_detail_place.def flow/bullhead_rtu/tile_views.tcl $(BACKEND_INPUTS_bullhead_rtu) \
	  $(TILE_EARLY_VIEWS))

$(TOP)/10_tile_views.odb: $(TOP)/10_tile_views.stamp
	@echo "openroad flow/bullhead_rtu/tile_views.tcl -> $@"
	FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
	LEF_FILES='$(LEFS_box_tile) $(SRAM_LEFS) $(TILE_EARLY)/box_tile.lef' \
	LIB_FILES='$(slow_libs_bullhead_rtu_early)' SDC_FILE=constraints/bullhead_rtu_func.sdc \
	INPUT_DEF=$(TOP)/9_detail_place.def OUTPUT_DB=$@ \
	/usr/bin/time -f '10_tile_views: %e s, %M kB' \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/bullhead_rtu/tile_views.tcl 2>&1 \
	  | tee $(TOP)/logs/10_tile_views.log

$(eval $(call backend_stage,bullhead_rtu,11_scan_stitch,10_tile_views,flow/bullhead_rtu/scan_stitch.tcl,slow,_early))
$(eval $(call backend_stage,bullhead_rtu,12_cts,11_scan_stitch,flow/backend/cts.tcl,both,_early))
$(eval $(call backend_stage,bullhead_rtu,13_global_route,12_cts,flow/backend/global_route.tcl,both,_early))
$(eval $(call backend_stage,bullhead_rtu,13_route_repair,13_global_route,flow/bullhead_rtu/route_repair.tcl,both,_early))
$(eval $(call backend_stage,bullhead_rtu,14_detail_route,13_route_repair,flow/backend/detail_route.tcl,slow,_early))
$(eval $(call backend_stage,bullhead_rtu,15_eco,14_detail_route,flow/backend/eco.tcl,both))
$(eval $(call backend_stage,bullhead_rtu,15_eco_round2,15_eco,flow/backend/eco.tcl,both))
$(eval $(call backend_stage,bullhead_rtu,15_eco_drc,15_eco_round2,flow/bullhead_rtu/eco_drc.tcl,both))
$(eval $(call backend_stage,bullhead_rtu,16_vt_eco,15_eco_round2,flow/backend/vt_eco.tcl,both))
$(eval $(call backend_stage,bullhead_rtu,final,16_vt_eco,flow/backend/final.tcl,slow))
$(TOP)/15_eco.odb: private INPUT_SPEF = $(TOP)/14_detail_route.spef
$(TOP)/final.odb: private INPUT_SPEF = $(TOP)/15_eco_round2.spef

# The routed ECO's second round. The first round judges the nets of its own
# buffers on wire-load estimates, and a second repair in the same session
# stops on EST-0104 (run top-eco-02), while a fresh session's resizer takes
# routed parasitics. The second round is therefore the same ECO script in a
# stage of its own, on the extraction of the first round's routes; it
# changes nothing where the first round left no slew, capacitance, fanout or
# hold miss and no marker. Its reports go to a folder of their own, since
# the script names them after the first round.
$(TOP)/15_eco_round2.odb: private INPUT_SPEF = $(TOP)/15_eco.spef
$(TOP)/15_eco_round2.odb: private STAGE_REPORT_DIR = $(TOP)/reports/eco_round2

# The top's clock tree stage sources its hooks, and its routed ECO its own
# repair and router around the shared buffer repair.
TOP_ECO_FILES = flow/bullhead_rtu/eco_repair.tcl flow/bullhead_rtu/eco_route.tcl \
                flow/backend/eco_buffers.tcl flow/backend/flat_names.tcl
$(TOP)/12_cts.stamp: flow/bullhead_rtu/clock_hooks.tcl
$(TOP)/12_cts.stamp: private STAMP_EXTRA = flow/bullhead_rtu/clock_hooks.tcl
$(TOP)/15_eco.stamp: $(TOP_ECO_FILES)
$(TOP)/15_eco.stamp: private STAMP_EXTRA = $(TOP_ECO_FILES)
$(TOP)/15_eco.stamp: $(TOP)/tile_abstract_check.txt
$(TOP)/15_eco_round2.stamp: $(TOP_ECO_FILES)
$(TOP)/15_eco_round2.stamp: private STAMP_EXTRA = $(TOP_ECO_FILES)
# Corner spacing that the router does not see in its own cells is searched
# and routed again in wider cells (flow/bullhead_rtu/eco_drc.tcl). The
# stage is kept out of the chain to the final database, since on the block
# its rounds left more corner spacing than they found (run top-route-11);
# make drc-eco-top runs it.
$(TOP)/15_eco_drc.odb: private INPUT_SPEF = $(TOP)/15_eco_round2.spef
$(TOP)/15_eco_drc.odb: private STAGE_REPORT_DIR = $(TOP)/reports/eco_drc
$(TOP)/15_eco_drc.stamp: flow/bullhead_rtu/eco_route.tcl flow/bullhead_rtu/eco_drc_procs.tcl flow/backend/flat_names.tcl
$(TOP)/15_eco_drc.stamp: private STAMP_EXTRA = flow/bullhead_rtu/eco_route.tcl flow/bullhead_rtu/eco_drc_procs.tcl \
  flow/backend/flat_names.tcl
$(TOP)/16_vt_eco.odb: private INPUT_SPEF = $(TOP)/15_eco_round2.spef

# Files that the routed and final stages write beside their databases
$(TILE)/13_detail_route.spef: $(TILE)/13_detail_route.odb
$(TILE)/14_eco.spef: $(TILE)/14_eco.odb
$(TOP)/14_detail_route.spef: $(TOP)/14_detail_route.odb
$(TOP)/15_eco.spef: $(TOP)/15_eco.odb
$(TOP)/15_eco_round2.spef: $(TOP)/15_eco_round2.odb
$(TOP)/15_eco_drc.spef: $(TOP)/15_eco_drc.odb
$(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef: $(TILE)/final.odb
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# ------------------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------------------
# The layer map is the one in the platform's technology file. Its LEF paths
# are written relative to the DEF's folder, or the vias are lost. The top
# merges the tile's own GDS.
LEFS_box_tile     = $(call orfs_var,box_tile,TECH_LEF) $(call orfs_var,box_tile,SC_LEF) \
                    $(call orfs_var,box_tile,ADDITIONAL_LEFS)
LEFS_bullhead_rtu = $(LEFS_box_tile) $(SRAM_LEFS) $(TILE)/box_tile.lef
GDS_box_tile      = $(call orfs_var,box_tile,GDS_FILES)
GDS_bullhead_rtu  = $(call orfs_var,bullhead_rtu,GDS_FILES) $(TILE)/final.gds

# The kit's SRAMs have an abstract only, and stay empty cells in the stream.
GDS_EMPTY_bullhead_rtu = fakeram.*

# $(1) level
define stream
$(BUILD)/$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $$(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $$< --output $$@ --lef-files $(LEFS_$(1)) --reference-dir $(BUILD)/$(1)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_$(1))' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
	  -rd in_files="$(GDS_$(1))" -rd seal_file="" \
	  -rd out_file=$(BUILD)/$(1)/final.part.gds -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$(1)/logs/final_gds.log
	mv $(BUILD)/$(1)/final.part.gds $$@
endef

$(eval $(call stream,box_tile))
$(eval $(call stream,bullhead_rtu))
$(TOP)/final.gds: $(TILE)/final.gds

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The views are timed without the clock port's driving cell, which
# write_timing_model would otherwise add to every arc. One corner a session:
# with several loaded, every view gets the slow clock-to-output.
view_libs_box_tile_ss     = $(call orfs_var,box_tile,WC_NLDM_LIB_FILES)
view_libs_box_tile_tt     = $(call orfs_var,box_tile,TC_NLDM_LIB_FILES)
view_libs_box_tile_ff     = $(call orfs_var,box_tile,BC_NLDM_LIB_FILES)
view_libs_bullhead_rtu_ss = $(view_libs_box_tile_ss) $(SRAM_LIBS) $(TILE)/box_tile_ss.lib
view_libs_bullhead_rtu_tt = $(view_libs_box_tile_tt) $(SRAM_LIBS) $(TILE)/box_tile_tt.lib
view_libs_bullhead_rtu_ff = $(view_libs_box_tile_ff) $(SRAM_LIBS) $(TILE)/box_tile_ff.lib

# $(1) level
define views
$(BUILD)/$(1)/$(1)_views.sdc: constraints/$(1)_func.sdc
	@mkdir -p $$(@D)
	{ echo '# Generated by flow/backend.mk from $$<: no driving cell on the clock.'; \
	  sed '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' $$<; } > $$@

.PRECIOUS: $(BUILD)/$(1)/$(1)_%.stamp

$(BUILD)/$(1)/$(1)_%.stamp: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/$(1)_views.sdc FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/backend/views.tcl $$(BACKEND_INPUTS_$(1)) \
	  $$(TILE_VIEWS_$(1)) $$(view_libs_$(1)_$$*),$$*)

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(1)_%.stamp
	@echo "openroad flow/backend/views.tcl -> $$@"
	LEVEL=$(1) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
	LIB_FILES='$$(view_libs_$(1)_$$*)' FAST_LIB_FILES= SDC_FILE=$(BUILD)/$(1)/$(1)_views.sdc CORNER_NAME=$$* \
	INPUT_DB=$(BUILD)/$(1)/final.odb INPUT_SPEF=$(BUILD)/$(1)/final.spef \
	OUTPUT_LIB=$$@ OUTPUT_LEF=$(BUILD)/$(1)/$(1).lef REPORT_DIR=$(BUILD)/$(1)/reports \
	/usr/bin/time -f 'views_$$*: %e s, %M kB' \
	  openroad -threads $$(THREADS) -no_init -no_splash -exit flow/backend/views.tcl 2>&1 \
	  | tee $(BUILD)/$(1)/logs/views_$$*.log

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_ss.lib
endef

$(eval $(call views,box_tile))
$(eval $(call views,bullhead_rtu))

# Each of the block's views reads the tile's view of its own corner.
$(foreach corner,ss tt ff,$(eval $(TOP)/bullhead_rtu_$(corner).stamp: $(TILE)/box_tile_$(corner).lib))

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------
scan-check-tile: $(TILE)/final.odb
	scripts/scan_shift_check $< $(BUILD)/checks/scan/box_tile

scan-check-top: $(TOP)/final.odb $(TILE)/final.odb
	scripts/scan_shift_check $< $(BUILD)/checks/scan/bullhead_rtu

# ------------------------------------------------------------------------------
# Sign-off of both levels
# ------------------------------------------------------------------------------
# Every level is built to GDS and views, then the sign-off command runs on
# each and the own checks follow. Each step is a target of its own, so that
# under make -j a tile's steps run while the top is still being routed, and
# the top's side by side. A step always runs, even after another's failure;
# it writes its exit status and time to build/signoff/steps/STEP and its
# output to STEP.log, and `signoff` then prints them all and fails if any
# step failed.
#
# A step that runs make again names the finished databases with -o, so that
# the inner make rebuilds nothing and leaves the stamps, which another step's
# inner make may be reading at the same time, alone.
SIGNOFF_STEPS_DIR = $(BUILD)/signoff/steps
SIGNOFF_MAKE      = $(MAKE) --no-print-directory -k \
                    $(addprefix -o ,$(TILE)/final.odb $(TOP)/final.odb $(TOP)/pin_order.txt)

# $(1) step, $(2) prerequisites, $(3) command
define signoff_step
$(SIGNOFF_STEPS_DIR)/$(1): $(2) FORCE
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@echo "==== $(1): $(3)"
	@start=$$$$SECONDS; status=0; \
	( $(3) ) > $(SIGNOFF_STEPS_DIR)/$(1).log 2>&1 || status=$$$$?; \
	echo "$$$$status $$$$((SECONDS - start))" > $$@; \
	echo "==== exit $$$$status after $$$$((SECONDS - start)) s: $(1)"
endef

$(eval $(call signoff_step,run-tile,final-tile views-tile,\
  signoff run signoff/box_tile.toml -j $(TILE_THREADS) --out $(BUILD)/signoff/box_tile))
$(eval $(call signoff_step,run-top,final-tile views-tile final-top views-top,\
  signoff run signoff/bullhead_rtu.toml -j $(TOP_THREADS) --out $(BUILD)/signoff/bullhead_rtu))
$(eval $(call signoff_step,checks-tile,final-tile,$(SIGNOFF_MAKE) checks-tile))
$(eval $(call signoff_step,checks-top,final-tile final-top $(TOP)/pin_order.txt,$(SIGNOFF_MAKE) checks-top))
$(eval $(call signoff_step,compare-views-tile,views-tile,$(SIGNOFF_MAKE) compare-views-tile))
$(eval $(call signoff_step,compare-views-top,views-tile views-top,$(SIGNOFF_MAKE) compare-views-top))
$(eval $(call signoff_step,scan-check-tile,final-tile,$(SIGNOFF_MAKE) scan-check-tile))
$(eval $(call signoff_step,scan-check-top,final-tile final-top,$(SIGNOFF_MAKE) scan-check-top))

SIGNOFF_STEPS = run-tile run-top checks-tile checks-top compare-views-tile compare-views-top \
                scan-check-tile scan-check-top

.PHONY: signoff
signoff: views $(addprefix $(SIGNOFF_STEPS_DIR)/,$(SIGNOFF_STEPS))
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  read status seconds < $(SIGNOFF_STEPS_DIR)/$$step; \
	  printf '%-20s exit %-3s %6s s   %s\n' $$step $$status $$seconds $(SIGNOFF_STEPS_DIR)/$$step.log; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	grep -h '^SIGNOFF ' $(SIGNOFF_STEPS_DIR)/run-tile.log $(SIGNOFF_STEPS_DIR)/run-top.log || true; \
	exit $$failed

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# $(1) level, $(2) short name
define routed_image
image-routed-$(2): $(BUILD)/$(1)/final.odb
	@mkdir -p runs/images
	INPUT_DB=$$< IMAGE_FILE=runs/images/$(1)_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/backend/route_image.tcl
endef

$(eval $(call routed_image,box_tile,tile))
$(eval $(call routed_image,bullhead_rtu,top))

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------
# $(1) level
define handoff
$(1)_HANDOFF = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/$(1).lef \
               $(BUILD)/$(1)/$(1)_ss.lib $(BUILD)/$(1)/$(1)_tt.lib $(BUILD)/$(1)/$(1)_ff.lib \
               $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef \
               constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
endef

$(eval $(call handoff,box_tile))
$(eval $(call handoff,bullhead_rtu))

# The manifest names the run and commit that made each file. The databases
# may come from an earlier run than the views, so both are given, for
# example TOP_RUN=top-signoff-03 TOP_COMMIT=3780205; a commit defaults to
# the checkout's, marked when it has changes, and a run to "unnamed".
CHECKOUT_COMMIT  = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),-modified)
VIEWS_RUN       ?= unnamed
VIEWS_COMMIT    ?= $(CHECKOUT_COMMIT)
TILE_RUN        ?= unnamed
TILE_COMMIT     ?= $(CHECKOUT_COMMIT)
TOP_RUN         ?= unnamed
TOP_COMMIT      ?= $(CHECKOUT_COMMIT)

.PHONY: views
views: $(box_tile_HANDOFF) $(bullhead_rtu_HANDOFF) $(TOP)/pin_order.txt scripts/write_manifest.py
	rm -rf views
	@mkdir -p views
	for level in box_tile bullhead_rtu; do \
	  cp $(BUILD)/$$level/final.gds views/$$level.gds; \
	  cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$$level\_{ss,tt,ff}.lib views/; \
	  cp $(BUILD)/$$level/final.v views/$$level.v; \
	  cp $(BUILD)/$$level/final.spef views/$$level.spef; \
	  cp constraints/$$level\_func.sdc constraints/$$level\_shift.sdc views/; \
	done
	cp $(TOP)/pin_order.txt views/bullhead_rtu.pinorder
	python3 scripts/write_manifest.py views --source-commit $(CHECKOUT_COMMIT) \
	  --views-run '$(VIEWS_RUN)' --views-commit '$(VIEWS_COMMIT)' \
	  --box_tile-run '$(TILE_RUN)' --box_tile-commit '$(TILE_COMMIT)' \
	  --bullhead_rtu-run '$(TOP_RUN)' --bullhead_rtu-commit '$(TOP_COMMIT)'

# ------------------------------------------------------------------------------
# Bump model
# ------------------------------------------------------------------------------
# The IR feed points of the block's bumps, read from its M9 straps. The file
# is committed, because the sign-off configuration includes it.
.PHONY: bumps
bumps: $(TOP)/final.odb scripts/bump_sources.tcl
	INPUT_DB=$< OUTPUT_FILE=signoff/bullhead_rtu.bumps.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl
