# Hand-off sets of the two-lane release and the four-lane derivative

.PHONY: refill-pins refill-pins-x4 handoff-1.3 handoff-2.1

# Refill pin order of each delivered top, for the integration notes
REFILL_TABLE := doc/refill_pins.rst
REFILL_TABLE_X4 := doc/refill_pins_x4.rst
refill-pins:
	$(PYTHON) scripts/refill_pins.py --def $(TOP_LKG)/10_final.def --target refill-pins --out $(REFILL_TABLE)
refill-pins-x4:
	$(PYTHON) scripts/refill_pins.py --def $(TOP_X4)/10_final.def --target refill-pins-x4 --out $(REFILL_TABLE_X4)

# Both levels of a release, each in a folder of its own, with each level's Vt report and the top's refill pin
# order written from its own layout. The views, Vt reports and pin order are made and checked before the copy, in
# a make of their own, since they name no layout as a prerequisite. $(1) is the target, $(2) the top's and $(3)
# the lane's configuration, $(4) the folder, $(5) the Vt report's and $(6) the pin order's target, $(7) the table,
# $(8) the lane count and $(9) what the set waits for.
define handoff_rule
HANDOFF_TOP_$(1) := $(addprefix $(BUILD)/$(2)/views/,$(HANDOFF_FILES)) $(BUILD)/$(2)/reports/vt_report.txt
HANDOFF_LANE_$(1) := $(addprefix $(BUILD)/$(3)/views/,$(subst exu_cluster,exu_lane,$(HANDOFF_FILES))) \
	$(BUILD)/$(3)/reports/vt_report.txt

$(1): $(9) $(addprefix $(BUILD)/$(2)/views/exu_cluster,$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
	$(addprefix $(BUILD)/$(3)/views/exu_lane,_TT.spef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
	@test -n "$(8)" || (echo "$(1): no lane count for $(2)"; exit 1)
	$$(MAKE) --no-print-directory check-views-$(3) check-views-$(2) $(5) $(6)
	$(KLAYOUT_PYTHON) scripts/check_gds.py --gds $(BUILD)/$(3)/views/exu_lane.gds --top exu_lane \
		--allow-empty '$(GDS_ALLOW_EMPTY)'
	$(KLAYOUT_PYTHON) scripts/check_gds.py --gds $(BUILD)/$(2)/views/exu_cluster.gds --top exu_cluster \
		--child exu_lane:$(8) --allow-empty '$(GDS_ALLOW_EMPTY)'
	@missing=0; for file in $$(HANDOFF_TOP_$(1)) $$(HANDOFF_LANE_$(1)) $(7); do \
		test -s $$$$file || { echo "$(1): $$$$file is missing or empty"; missing=1; }; \
	done; exit $$$$missing
	@rm -rf $(4) && mkdir -p $(4)/exu_cluster $(4)/exu_lane
	cp $$(HANDOFF_TOP_$(1)) $(4)/exu_cluster/
	cp $(7) $(4)/exu_cluster/refill_pins.rst
	cp $$(HANDOFF_LANE_$(1)) $(4)/exu_lane/
	@ls -l $(4)/exu_cluster $(4)/exu_lane
endef

# Release 1.3, two lanes, and release 2.1, four lanes. The four-lane GDS check takes the derivative's lane count,
# since LANES is read from the package, which gives 2 without the build's define.
$(eval $(call handoff_rule,handoff-1.3,exu_cluster_lkg,exu_lane_lkg,$(BUILD)/handoff_1.3,vt-report-lkg,refill-pins,$(REFILL_TABLE),$(LANES),exu_lane_lkg-recover exu_cluster_lkg-recover))
$(eval $(call handoff_rule,handoff-2.1,exu_cluster_x4,exu_lane_x4,$(BUILD)/handoff_2.1,vt-report-x4,refill-pins-x4,$(REFILL_TABLE_X4),$(LANES_exu_cluster_x4),lane-x4-route top-x4-route gds-x4))
