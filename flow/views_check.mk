# ==============================================================================
# views_check.mk : Liberty views against routed timing
# ==============================================================================

.PHONY: compare-views-tile compare-views-top

VIEW_CHECK_DIR = $(BUILD)/checks/views

# The targets check the views and databases already in build/ and rebuild
# nothing, so that a check never starts the flow. A missing file fails.

# Each corner is timed with the libraries its view was written with.
# $(1) level, $(2) corner
define compare_views
status=0; scripts/compare_views --corner $(2) --view $(BUILD)/$(1)/$(1)_$(2).lib \
  --database $(BUILD)/$(1)/final.odb --spef $(BUILD)/$(1)/final.spef \
  --sdc $(BUILD)/$(1)/$(1)_views.sdc --work $(VIEW_CHECK_DIR)/$(1) \
  $(view_libs_$(1)_$(2)) \
  > $(VIEW_CHECK_DIR)/$(1)_$(2).rpt || status=$$?; tail -n 2 $(VIEW_CHECK_DIR)/$(1)_$(2).rpt; \
  [ $$status -eq 0 ] || failed=1
endef

# Every corner runs even after a failure, and the target then fails.
# $(1) level
define compare_views_all
	@mkdir -p $(VIEW_CHECK_DIR)/$(1)
	@failed=0; \
	$(call compare_views,$(1),ss); \
	$(call compare_views,$(1),tt); \
	$(call compare_views,$(1),ff); \
	exit $$failed
endef

compare-views-tile:
	$(call compare_views_all,box_tile)

compare-views-top:
	$(call compare_views_all,bullhead_rtu)
