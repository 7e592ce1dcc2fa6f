# Hand-off set of release 2.0, the four-lane derivative

.PHONY: handoff-2.0 refill-pins-x4

# Refill pin order of the four-lane top
REFILL_PINS_X4 := doc/refill_pins_x4.rst
refill-pins-x4:
	$(PYTHON) scripts/refill_pins.py --def $(TOP_X4)/10_final.def --target refill-pins-x4 --out $(REFILL_PINS_X4)

# Both levels' files, each level in a folder of its own
HANDOFF_2_0 := $(BUILD)/handoff_2.0
HANDOFF_X4_TOP := $(addprefix $(TOP_X4)/views/,$(HANDOFF_FILES)) $(TOP_X4)/reports/vt_report.txt
HANDOFF_X4_LANE := $(addprefix $(LANE_X4_VIEWS)/,$(subst exu_cluster,exu_lane,$(HANDOFF_FILES))) \
	$(LANE_X4)/reports/vt_report.txt

# The lane's views beyond those that the top reads
HANDOFF_X4_LANE_EXTRA := $(addprefix $(LANE_X4_VIEWS)/exu_lane,_TT.spef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# The GDS check takes the configuration's lane count. LANES is read from the package, which gives 2 without the
# build's define.
HANDOFF_X4_LANES := $(LANES_exu_cluster_x4)

# The checks run in a make of their own after the views are built, since they name no layout as a prerequisite
handoff-2.0: lane-x4-route top-x4-route gds-x4 $(HANDOFF_X4_LANE_EXTRA)
	@test -n "$(HANDOFF_X4_LANES)" || (echo "handoff-2.0: no lane count for exu_cluster_x4"; exit 1)
	$(MAKE) --no-print-directory check-views-exu_lane_x4 check-views-exu_cluster_x4 vt-report-x4 refill-pins-x4
	$(KLAYOUT_PYTHON) scripts/check_gds.py --gds $(LANE_X4_VIEWS)/exu_lane.gds --top exu_lane \
		--allow-empty '$(GDS_ALLOW_EMPTY)'
	$(KLAYOUT_PYTHON) scripts/check_gds.py --gds $(TOP_X4)/views/exu_cluster.gds --top exu_cluster \
		--child exu_lane:$(HANDOFF_X4_LANES) --allow-empty '$(GDS_ALLOW_EMPTY)'
	@missing=0; for file in $(HANDOFF_X4_TOP) $(HANDOFF_X4_LANE) $(REFILL_PINS_X4); do \
		test -s $$file || { echo "handoff-2.0: $$file is missing or empty"; missing=1; }; \
	done; exit $$missing
	@rm -rf $(HANDOFF_2_0) && mkdir -p $(HANDOFF_2_0)/exu_cluster $(HANDOFF_2_0)/exu_lane
	cp $(HANDOFF_X4_TOP) $(HANDOFF_2_0)/exu_cluster/
	cp $(REFILL_PINS_X4) $(HANDOFF_2_0)/exu_cluster/refill_pins.rst
	cp $(HANDOFF_X4_LANE) $(HANDOFF_2_0)/exu_lane/
	@ls -l $(HANDOFF_2_0)/exu_cluster $(HANDOFF_2_0)/exu_lane
