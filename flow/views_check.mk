# ==============================================================================
# views_check.mk : Liberty views against flat routed timing
# ==============================================================================

.PHONY: compare-views-tile compare-views-top

VIEW_CHECK_DIR = $(BUILD)/checks/views

# The targets check the views and databases already in build/ and rebuild
# nothing, so that a check never starts the flow. A missing file fails.
#
# The reference is each level timed flat from its own netlist and SPEF, the
# tiles of the block included, at the view's corner. It never reads a
# Liberty view of either level.
compare_inputs_box_tile     = --netlist $(TILE)/final.v --spef $(TILE)/final.spef
compare_inputs_bullhead_rtu = --netlist $(TOP)/final.v --spef $(TOP)/final.spef \
                              --tile-netlist $(TILE)/final.v --tile-spef $(TILE)/final.spef
compare_libs_box_tile       =
compare_libs_bullhead_rtu   = $(SRAM_LIBS)

# Each corner writes its report and exit status, and runs even after
# another corner's failure; the level's target then fails. Under make -j
# the corners run side by side.
# $(1) level, $(2) short name, $(3) corner
define compare_views_corner
.PHONY: compare-views-$(2)-$(3)
compare-views-$(2)-$(3):
	@mkdir -p $(VIEW_CHECK_DIR)/$(1)
	@echo "compare_views $(1) $(3) -> $(VIEW_CHECK_DIR)/$(1)_$(3).rpt"
	@rm -f $(VIEW_CHECK_DIR)/$(1)_$(3).status
	@status=0; /usr/bin/time -f 'compare_views $(1) $(3): %e s, %M kB' \
	  scripts/compare_views --corner $(3) --view $(BUILD)/$(1)/$(1)_$(3).lib --level $(1) \
	  $(compare_inputs_$(1)) --sdc $(BUILD)/$(1)/$(1)_views.sdc --work $(VIEW_CHECK_DIR)/$(1) \
	  $$(check_libs_$(3)) $$(compare_libs_$(1)) > $(VIEW_CHECK_DIR)/$(1)_$(3).rpt 2> $(VIEW_CHECK_DIR)/$(1)_$(3).time \
	  || status=$$$$?; echo $$$$status > $(VIEW_CHECK_DIR)/$(1)_$(3).status
endef

# $(1) level, $(2) short name
define compare_views_level
compare-views-$(2): $(addprefix compare-views-$(2)-,$(CORNERS))
	@failed=0; \
	for corner in $(CORNERS); do \
	  report=$(VIEW_CHECK_DIR)/$(1)_$$$$corner.rpt; \
	  tail -n 2 $$$$report; \
	  read status < $(VIEW_CHECK_DIR)/$(1)_$$$$corner.status || status=2; \
	  [ $$$$status -eq 0 ] || failed=1; \
	done; \
	exit $$$$failed
endef

$(foreach corner,$(CORNERS),$(eval $(call compare_views_corner,box_tile,tile,$(corner))))
$(foreach corner,$(CORNERS),$(eval $(call compare_views_corner,bullhead_rtu,top,$(corner))))
$(eval $(call compare_views_level,box_tile,tile))
$(eval $(call compare_views_level,bullhead_rtu,top))
