# Creedite-EXU: synthesis to placement for exu_lane and exu_cluster

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk

THREADS ?= 4
BUILD ?= build
RTL_DIR ?= rtl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
SIGNOFF ?= signoff

KIT := $(BUILD)/kit
RTL := $(RTL_DIR)/exu_pkg.sv $(filter-out $(RTL_DIR)/exu_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
FAKERAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
FAKERAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
CORNERS := SS TT FF
STAGE_SCRIPT_1_floorplan := floorplan
STAGE_SCRIPT_2_scan := scan_replace
STAGE_SCRIPT_3_power := power
STAGE_SCRIPT_4_global := place_global
STAGE_SCRIPT_5_stitch := scan_stitch
STAGE_SCRIPT_6_placed := place_detail

LANE := $(BUILD)/exu_lane
TOP := $(BUILD)/exu_cluster
LANE_VIEWS := $(LANE)/views

# Macros of each level
MACRO_LEFS_exu_lane := $(FAKERAM_LEF)
MACRO_LIBS_exu_lane := $(FAKERAM_LIB)
MACRO_LEFS_exu_cluster := $(LANE_VIEWS)/exu_lane.lef
MACRO_LIBS_exu_cluster := $(LANE_VIEWS)/exu_lane_SS.lib
BOXES_exu_cluster := exu_lane

# A stamp is rewritten only when the content of its inputs changes, so that a touched file starts nothing.
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: all lane top place kit early check-floorplan test-check-floorplan unit clean FORCE
all: place
place: lane top
lane: $(LANE)/reports/timing.txt $(foreach corner,$(CORNERS),$(LANE_VIEWS)/exu_lane_$(corner).lib)
top: $(TOP)/reports/timing.txt
FORCE:

# Cell list
kit: $(KIT)/views.tsv
$(KIT)/views.tsv: scripts/celllist.py
	$(PYTHON) scripts/celllist.py --platform $(PLATFORM_DIR) --out $(KIT)

# One level: synthesis, constraints for the flow, stages and timing report
define level_rules
$(1)_DIR := $(BUILD)/$(1)

$$($(1)_DIR)/rtl.txt: FORCE
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $(abspath $(RTL)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_DIR)/synth.stamp: $$($(1)_DIR)/rtl.txt $(KIT)/views.tsv $(MACRO_LIBS_$(1)) FORCE
	$$(call stamp,$$@,$(RTL) $$($(1)_DIR)/rtl.txt $(SYNTH_SCRIPT) flow/settings.tcl flow/kit.tcl constraints/$(1)/func.sdc $(MACRO_LIBS_$(1)))

$$($(1)_DIR)/synth/netlist.v: $$($(1)_DIR)/synth.stamp
	@mkdir -p $$(dir $$@)
	$(SYNTH) $(SYNTH_SCRIPT) $(1) $(1) $$@ constraints/$(1)/func.sdc $(THREADS) $$($(1)_DIR)/rtl.txt $(KIT) "$(MACRO_LIBS_$(1))" "$(BOXES_$(1))" > $$($(1)_DIR)/synth/log.txt 2>&1 || (tail -20 $$($(1)_DIR)/synth/log.txt; exit 1)
	@grep -h 'FLOW-040' $$($(1)_DIR)/synth/log.txt
	@test -f $$($(1)_DIR)/synth/first_count.txt || grep -h 'FLOW-040' $$($(1)_DIR)/synth/log.txt > $$($(1)_DIR)/synth/first_count.txt

# The flow's copy leaves scan_en free, so that shift paths get hold repair. Its setup belongs to shift mode.
$$($(1)_DIR)/flow.sdc: constraints/$(1)/func.sdc
	@mkdir -p $$(dir $$@)
	sed 's/^set_case_analysis 0 \[get_ports scan_en\]$$$$/set_false_path -setup -from [get_ports scan_en]/' $$< > $$@
	@test "$$$$(diff $$< $$@ | grep -c '^>')" = 1 || (echo "flow.sdc: expected exactly one case analysis on scan_en"; rm $$@; exit 1)

# Views are written without port drivers, which would count into every arc
$$($(1)_DIR)/views.sdc: $$($(1)_DIR)/flow.sdc
	grep -v '^set_driving_cell ' $$< > $$@
	@test "$$$$(diff $$< $$@ | grep -c '^<')" = 1 || (echo "views.sdc: expected exactly one set_driving_cell"; rm $$@; exit 1)

$(1)_ENV = LEVEL=$(1) LEVEL_DIR=$$($(1)_DIR) KIT_DIR=$(KIT) FLOW_SDC=$$($(1)_DIR)/flow.sdc \
	NETLIST=$$($(1)_DIR)/synth/netlist.v THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS_SS="$(MACRO_LIBS_$(1))" \
	MACRO_LIBS_TT="$(subst _SS,_TT,$(MACRO_LIBS_$(1)))" MACRO_LIBS_FF="$(subst _SS,_FF,$(MACRO_LIBS_$(1)))" \
	LANE_FLOORPLAN=$(LANE)/reports/floorplan.tcl TOP_TRIAL_AREA=$(TOP)/trial/area.txt RTL_DIR=$(RTL_DIR)
endef
$(eval $(call level_rules,exu_lane))
$(eval $(call level_rules,exu_cluster))

# Stages: each depends on the one before and on the content of its own script and settings
define stage_rule
$$($(1)_DIR)/$(2).stamp: $(3) $$($(1)_DIR)/flow.sdc $(MACRO_LEFS_$(1)) FORCE
	$$(call stamp,$$@,$(3) $$($(1)_DIR)/flow.sdc flow/$(STAGE_SCRIPT_$(2)).tcl flow/common.tcl flow/settings.tcl flow/kit.tcl $(MACRO_LEFS_$(1)))

$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).stamp
	@echo "$(1): $(2)"
	@$$($(1)_ENV) $(PNR) flow/$(STAGE_SCRIPT_$(2)).tcl > $$($(1)_DIR)/$(2).log 2>&1 || (tail -30 $$($(1)_DIR)/$(2).log; exit 1)
	@grep -h '^floorplan:\|^scan_' $$($(1)_DIR)/$(2).log || true

$(1)-$(2): $$($(1)_DIR)/$(2).odb
.PHONY: $(1)-$(2)
endef
$(eval $(call stage_rule,exu_lane,1_floorplan,$$(exu_lane_DIR)/synth/netlist.v $(TOP)/trial/area.txt))
$(eval $(call stage_rule,exu_cluster,1_floorplan,$$(exu_cluster_DIR)/synth/netlist.v))
$(foreach level,exu_lane exu_cluster,$(eval $(call stage_rule,$(level),2_scan,$$($(level)_DIR)/1_floorplan.odb)))
$(foreach level,exu_lane exu_cluster,$(eval $(call stage_rule,$(level),3_power,$$($(level)_DIR)/2_scan.odb)))
$(foreach level,exu_lane exu_cluster,$(eval $(call stage_rule,$(level),4_global,$$($(level)_DIR)/3_power.odb)))
$(foreach level,exu_lane exu_cluster,$(eval $(call stage_rule,$(level),5_stitch,$$($(level)_DIR)/4_global.odb)))
$(foreach level,exu_lane exu_cluster,$(eval $(call stage_rule,$(level),6_placed,$$($(level)_DIR)/5_stitch.odb)))

# The lane's outline is solved for with the top's cell area, from a trial synthesis with the lane as an empty box
$(TOP)/trial.stamp: $(TOP)/rtl.txt $(KIT)/views.tsv FORCE
	$(call stamp,$@,$(RTL) $(TOP)/rtl.txt $(SYNTH_SCRIPT) flow/settings.tcl flow/kit.tcl constraints/exu_cluster/func.sdc)

$(TOP)/trial/area.txt: $(TOP)/trial.stamp
	@mkdir -p $(dir $@)
	$(SYNTH) $(SYNTH_SCRIPT) exu_cluster exu_cluster $(TOP)/trial/netlist.v constraints/exu_cluster/func.sdc $(THREADS) $(TOP)/rtl.txt $(KIT) "" exu_lane > $(TOP)/trial/log.txt 2>&1 || (tail -20 $(TOP)/trial/log.txt; exit 1)
	@grep -h 'FLOW-040' $(TOP)/trial/log.txt

# The top's floorplan reads the lane's record of its content
$(exu_cluster_DIR)/1_floorplan.odb: $(LANE)/reports/floorplan.tcl
$(LANE)/reports/floorplan.tcl: $(LANE)/1_floorplan.odb

# Timing at placement
$(LANE)/reports/timing.txt $(TOP)/reports/timing.txt: $(BUILD)/%/reports/timing.txt: $(BUILD)/%/6_placed.odb flow/report.tcl
	@echo "$*: timing report"
	@$($*_ENV) $(PNR) flow/report.tcl > $(BUILD)/$*/report.log 2>&1 || (tail -30 $(BUILD)/$*/report.log; exit 1)
	@cat $(BUILD)/$*/reports/timing.txt

# The lane's views, one corner a session
$(LANE_VIEWS)/exu_lane_%.lib: $(LANE)/6_placed.odb $(LANE)/views.sdc flow/views.tcl
	@echo "exu_lane: views at $*"
	@$(exu_lane_ENV) CORNER=$* VIEWS_SDC=$(LANE)/views.sdc $(PNR) flow/views.tcl > $(LANE)/views_$*.log 2>&1 || (tail -30 $(LANE)/views_$*.log; exit 1)
$(LANE_VIEWS)/exu_lane.lef: $(LANE_VIEWS)/exu_lane_SS.lib

# Sign-off's early checks on each placed level
early: $(LANE)/6_placed.odb $(TOP)/6_placed.odb
	$(SIGNOFF) run signoff/exu_lane.toml --early $(LANE)/6_placed.def --out $(BUILD)/signoff/exu_lane.early
	$(SIGNOFF) run signoff/exu_cluster.toml --early $(TOP)/6_placed.def --out $(BUILD)/signoff/exu_cluster.early

# Floorplan and scan targets
KIT_LEFS = $$(awk '$$2 == "lef" {print "--lef", $$3}' $(KIT)/views.tsv)

check-floorplan: $(LANE)/6_placed.odb $(TOP)/6_placed.odb
	$(PYTHON) scripts/check_floorplan.py --level exu_lane --floorplan $(LANE)/1_floorplan.def --placed $(LANE)/6_placed.def \
		--record $(LANE)/reports/floorplan.tcl --settings flow/settings.tcl $(KIT_LEFS) --lef $(FAKERAM_LEF)
	$(PYTHON) scripts/check_floorplan.py --level exu_cluster --floorplan $(TOP)/1_floorplan.def --placed $(TOP)/6_placed.def \
		--record $(TOP)/reports/floorplan.tcl --settings flow/settings.tcl $(KIT_LEFS) --lef $(LANE_VIEWS)/exu_lane.lef

# The check must reject a floorplan that breaks its targets
BAD_FLOORPLAN := tests/cases/check_floorplan_bad
test-check-floorplan: $(KIT)/views.tsv
	@if $(PYTHON) scripts/check_floorplan.py --level exu_lane --floorplan $(BAD_FLOORPLAN)/placed.def \
		--placed $(BAD_FLOORPLAN)/placed.def --record $(BAD_FLOORPLAN)/record.tcl \
		--settings $(BAD_FLOORPLAN)/settings.tcl $(KIT_LEFS) --lef $(FAKERAM_LEF); then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan rejected the bad floorplan, as it must"; fi

# Unit benches, each with the files it needs after the package
UNIT_DIR := $(BUILD)/unit
FP_RTL := $(sort $(wildcard $(RTL_DIR)/exu_fp_*.sv))
UNIT_FILES_exu_ref_pkg_tb := model/exu_ref_pkg.sv
UNIT_FILES_exu_alu_tb := $(RTL_DIR)/exu_alu.sv
UNIT_FILES_exu_mul_tb := $(RTL_DIR)/exu_mul.sv
UNIT_FILES_exu_div_tb := $(RTL_DIR)/exu_div.sv
UNIT_FILES_exu_fadd_tb := $(FP_RTL) $(RTL_DIR)/exu_fadd.sv
UNIT_FILES_exu_fmul_tb := $(FP_RTL) $(RTL_DIR)/exu_fmul.sv
UNIT_FILES_exu_ring_tb := $(addprefix $(RTL_DIR)/,exu_sync.sv exu_reset_sync.sv exu_ring_node.sv exu_cfg_shadow.sv exu_ring.sv)
UNIT_FILES_exu_refill_tb := $(RTL_DIR)/exu_refill.sv
UNIT_FILES_fakeregfile_32x46_tb := model/exu_fault_pkg.sv model/fakeregfile_32x46.sv
UNIT_BENCHES := exu_ref_pkg_tb exu_alu_tb exu_mul_tb exu_div_tb exu_fmul_tb exu_ring_tb exu_refill_tb fakeregfile_32x46_tb
UNIT_BENCHES_ALT := exu_fadd_tb

unit: $(addprefix $(UNIT_DIR)/,$(addsuffix .log,$(UNIT_BENCHES) $(UNIT_BENCHES_ALT)))
	@grep -h -E '^[0-9]+ passed, [0-9]+ failed' $^

$(addprefix $(UNIT_DIR)/,$(addsuffix .log,$(UNIT_BENCHES))): $(UNIT_DIR)/%.log: FORCE
	@mkdir -p $(UNIT_DIR)
	@echo "unit: $*"
	@$(call sim_unit,$*,$(RTL_DIR)/exu_pkg.sv $(UNIT_FILES_$*) tb/unit/$*.sv,$@) || (tail -20 $@; exit 1)
	@grep -q -E '^[0-9]+ passed, 0 failed' $@ || (tail -20 $@; echo "unit: $* did not report a clean summary"; exit 1)

$(addprefix $(UNIT_DIR)/,$(addsuffix .log,$(UNIT_BENCHES_ALT))): $(UNIT_DIR)/%.log: FORCE
	@mkdir -p $(UNIT_DIR)/$*
	@echo "unit: $*"
	@$(call sim_unit_alt,$*,$(RTL_DIR)/exu_pkg.sv $(UNIT_FILES_$*) tb/unit/$*.sv,$@,$(UNIT_DIR)/$*) || (tail -20 $@; exit 1)
	@grep -q -E '^[0-9]+ passed, 0 failed' $@ || (tail -20 $@; echo "unit: $* did not report a clean summary"; exit 1)

clean:
	rm -rf $(LANE) $(TOP) $(KIT) $(UNIT_DIR)

# Layout pictures of both placed levels, for the README
PICTURES := doc/images/exu_cluster_placed.png doc/images/exu_lane_placed.png
PICTURE_WIDTH_exu_cluster := 900
PICTURE_WIDTH_exu_lane := 450
pictures: $(PICTURES)
doc/images/%_placed.png: $(BUILD)/%/6_placed.odb flow/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) MACRO_LEFS="$(MACRO_LEFS_$*)" PICTURE_DEF=$(BUILD)/$*/6_placed.def \
		PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$*) openroad -exit -no_init flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || (tail -20 $(BUILD)/$*/picture.log; exit 1)

# Clock tree, routing and the routed timing report, each stage with the slow and fast corners loaded
STAGE_SCRIPT_7_cts := cts
STAGE_SCRIPT_8_grt := route_global
STAGE_SCRIPT_9_route := route_detail
ROUTE_FLOW := flow/route_common.tcl flow/route_settings.tcl

define route_stage_rule
$$($(1)_DIR)/$(2).stamp: $(3) $$($(1)_DIR)/flow.sdc $(MACRO_LEFS_$(1)) FORCE
	$$(call stamp,$$@,$(3) $$($(1)_DIR)/flow.sdc flow/$(STAGE_SCRIPT_$(2)).tcl $(ROUTE_FLOW) $(PNR_OPTIONS) flow/common.tcl flow/settings.tcl flow/kit.tcl $(MACRO_LEFS_$(1)))

$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).stamp
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); $$($(1)_ENV) PNR_OPTIONS=$(PNR_OPTIONS) $(PNR) flow/$(STAGE_SCRIPT_$(2)).tcl > $$($(1)_DIR)/$(2).log 2>&1 \
		&& echo "$(2): $$$$(( $$$$(date +%s) - start )) s" > $$($(1)_DIR)/reports/$(2)_time.txt || (tail -30 $$($(1)_DIR)/$(2).log; exit 1)
	@grep -h '^cts:\|^route:' $$($(1)_DIR)/$(2).log || true
	@cat $$($(1)_DIR)/reports/$(2)_time.txt

$(1)-$(2): $$($(1)_DIR)/$(2).odb
.PHONY: $(1)-$(2)
endef
$(eval $(call route_stage_rule,exu_lane,7_cts,$(LANE)/6_placed.odb))
$(eval $(call route_stage_rule,exu_lane,8_grt,$(LANE)/7_cts.odb))
$(eval $(call route_stage_rule,exu_lane,9_route,$(LANE)/8_grt.odb))

$(LANE)/reports/routed_timing.txt: $(LANE)/9_route.odb flow/report_routed.tcl $(ROUTE_FLOW) $(PNR_OPTIONS)
	@echo "exu_lane: routed timing report"
	@$(exu_lane_ENV) PNR_OPTIONS=$(PNR_OPTIONS) $(PNR) flow/report_routed.tcl > $(LANE)/report_routed.log 2>&1 || (tail -30 $(LANE)/report_routed.log; exit 1)
	@cat $@

.PHONY: lane-route route
lane-route: $(LANE)/reports/routed_timing.txt
route: lane-route

# Vt mix of each level, and the refill pass-through's pin order and register stages at the top. They read the
# levels as last built and start no stage, so a missing layout or netlist fails the check.
.PHONY: vt-report test-vt-report check-refill test-check-refill
LANE_LAYOUT = $(firstword $(wildcard $(LANE)/9_route.def) $(LANE)/6_placed.def)
TOP_NETLIST = $(firstword $(wildcard $(TOP)/6_placed.v) $(TOP)/synth/netlist.v)

vt-report: $(KIT)/views.tsv
	@mkdir -p $(LANE)/reports $(TOP)/reports
	@status=0; \
	$(PYTHON) scripts/vt_report.py --level exu_lane --def $(LANE_LAYOUT) --sdc constraints/exu_lane/func.sdc \
		--netlist $(LANE)/synth/netlist.v $(addprefix --netlist ,$(wildcard $(LANE)/6_placed.v)) \
		$(KIT_LEFS) --lef $(FAKERAM_LEF) --out $(LANE)/reports/vt_report.txt || status=1; \
	$(PYTHON) scripts/vt_report.py --level exu_cluster --def $(TOP)/6_placed.def --sdc constraints/exu_cluster/func.sdc \
		--netlist $(TOP)/synth/netlist.v $(addprefix --netlist ,$(wildcard $(TOP)/6_placed.v)) \
		$(KIT_LEFS) --lef $(LANE_VIEWS)/exu_lane.lef --out $(TOP)/reports/vt_report.txt || status=1; \
	exit $$status

check-refill: $(KIT)/views.tsv
	$(PYTHON) scripts/check_refill.py --def $(TOP)/6_placed.def --netlist $(TOP_NETLIST) --top exu_cluster \
		--clock core_clk $(KIT_LEFS) --lef $(LANE_VIEWS)/exu_lane.lef

# Each bad case must fail, and for its own reason: exit 1 and the expected FAIL line
BAD_VT := tests/cases/vt_report_bad
BAD_REFILL := tests/cases/check_refill_bad
TEST_CHECKS := $(BUILD)/test_checks

define expect_failure
	@$(1) > $(TEST_CHECKS)/$(2).log 2>&1; status=$$?; grep '^FAIL' $(TEST_CHECKS)/$(2).log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL $(3)' $(TEST_CHECKS)/$(2).log; then echo "$(2): rejected, as it must be (see $(TEST_CHECKS)/$(2).log)"; \
	else echo "$(2): expected exit 1 and 'FAIL $(3)', got exit $$status"; exit 1; fi
endef

VT_BAD = $(PYTHON) scripts/vt_report.py --level exu_lane --sdc constraints/exu_lane/func.sdc $(KIT_LEFS) \
	--out $(TEST_CHECKS)/$(1).txt --def $(BAD_VT)/$(2)

test-vt-report: $(KIT)/views.tsv
	@mkdir -p $(TEST_CHECKS)
	$(call expect_failure,$(call VT_BAD,vt_slvt,slvt.def),vt_slvt,SLVT instances in the layout)
	$(call expect_failure,$(call VT_BAD,vt_low_rvt,low_rvt.def),vt_low_rvt,RVT share)
	$(call expect_failure,$(call VT_BAD,vt_slvt_netlist,low_rvt.def) --netlist $(BAD_VT)/slvt.v,vt_slvt_netlist,SLVT in $(BAD_VT)/slvt.v)

REFILL_BAD = $(PYTHON) scripts/check_refill.py --top exu_cluster --clock core_clk $(KIT_LEFS) \
	--def $(BAD_REFILL)/$(1) --netlist $(BAD_REFILL)/$(2)

# The small good pair passes first, so that each failure below comes from its one change
test-check-refill: $(KIT)/views.tsv
	@mkdir -p $(TEST_CHECKS)
	@$(call REFILL_BAD,placed.def,netlist.v) > $(TEST_CHECKS)/refill_good.log 2>&1 \
		|| (cat $(TEST_CHECKS)/refill_good.log; echo "refill_good: the unchanged case must pass"; exit 1)
	@echo "refill_good: passed"
	$(call expect_failure,$(call REFILL_BAD,swapped.def,netlist.v),refill_swapped,pins: one bit order)
	$(call expect_failure,$(call REFILL_BAD,placed.def,bad_stages.v),refill_bad_stages,stages:)
