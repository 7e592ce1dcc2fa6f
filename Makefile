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
STAGE_FILES_4_global := flow/band_seeds.tcl scripts/band_cut.py
STAGE_SCRIPT_5_stitch := scan_stitch
STAGE_SCRIPT_6_placed := place_detail

LANE := $(BUILD)/exu_lane
TOP := $(BUILD)/exu_cluster
SRC := $(BUILD)/src
LANE_VIEWS := $(LANE)/views

# The design that a configuration's folder holds, where the two names differ
design_of = $(or $(DESIGN_$(1)),$(1))

# Macros of each level, and the blocks' GDS that its own takes in
MACRO_LEFS_exu_lane := $(FAKERAM_LEF)
MACRO_LIBS_exu_lane := $(FAKERAM_LIB)
MACRO_LEFS_exu_cluster := $(LANE_VIEWS)/exu_lane.lef
MACRO_LIBS_exu_cluster := $(LANE_VIEWS)/exu_lane_SS.lib
CHILD_GDS_exu_cluster := $(LANE_VIEWS)/exu_lane.gds
BOXES_exu_cluster := exu_lane

# The abstract blocks every layer that the lane uses but M7, the layer above its routing, where the top crosses it
OPEN_LAYER_exu_lane := M7

# Macro views for the stage scripts, each corner's Liberty named as the SS one is
macro_env = MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS_SS="$(MACRO_LIBS_$(1))" \
	MACRO_LIBS_TT="$(subst _SS,_TT,$(MACRO_LIBS_$(1)))" MACRO_LIBS_FF="$(subst _SS,_FF,$(MACRO_LIBS_$(1)))"

# A stamp is rewritten only when the content of its inputs changes, so that a touched file starts nothing. Each
# make writes its own temporary file, so that two makes in one build folder can't mix theirs.
define stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; sha256sum $(2) > $$new && if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

.PHONY: all lane top place kit early check-floorplan test-check-floorplan unit clean FORCE
all: place
place: lane top
lane: $(LANE)/reports/timing.txt
top: $(TOP)/reports/timing.txt
FORCE:

# Cell list
kit: $(KIT)/views.tsv
$(KIT)/views.tsv: scripts/celllist.py
	$(PYTHON) scripts/celllist.py --platform $(PLATFORM_DIR) --out $(KIT)

# One level: synthesis, constraints for the flow, stages and timing report. $(1) is the configuration and $(2) the
# design that it holds. A configuration may name its own sources and what makes them, defines, lane count and
# settings file (SOURCES_, SOURCES_DEPS_, DEFINES_, LANES_, SETTINGS_), and the top trial and lane record that its
# floorplan reads (TRIAL_AREA_, LANE_RECORD_).
define level_rules
$(1)_DIR := $(BUILD)/$(1)
DESIGN_$(1) := $(2)
SOURCES_$(1) ?= $(RTL)
LANES_$(1) ?= $(LANES)
TRIAL_AREA_$(1) ?= $(TOP)/trial/area.txt
LANE_RECORD_$(1) ?= $(LANE)/reports/floorplan.tcl

$$($(1)_DIR)/rtl.txt: FORCE
	@mkdir -p $$(dir $$@)
	@new=$$@.new.$$$$$$$$; printf '%s\n' $$(abspath $$(SOURCES_$(1))) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$$($(1)_DIR)/defines.txt: FORCE
	@mkdir -p $$(dir $$@)
	@new=$$@.new.$$$$$$$$; printf '%s\n' $$(DEFINES_$(1)) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$$($(1)_DIR)/synth.stamp: $$($(1)_DIR)/rtl.txt $$($(1)_DIR)/defines.txt $(KIT)/views.tsv $$(SOURCES_DEPS_$(1)) $(MACRO_LIBS_$(1)) FORCE
	$$(call stamp,$$@,$$(SOURCES_$(1)) $$($(1)_DIR)/rtl.txt $$($(1)_DIR)/defines.txt $(SYNTH_SCRIPT) flow/settings.tcl flow/kit.tcl constraints/$(2)/func.sdc $(MACRO_LIBS_$(1)))

$$($(1)_DIR)/synth/netlist.v: $$($(1)_DIR)/synth.stamp
	@mkdir -p $$(dir $$@)
	$(SYNTH) $(SYNTH_SCRIPT) $(2) $(2) $$@ constraints/$(2)/func.sdc $(THREADS) $$($(1)_DIR)/rtl.txt $(KIT) "$(MACRO_LIBS_$(1))" "$(BOXES_$(1))" "$$(DEFINES_$(1))" > $$($(1)_DIR)/synth/log.txt 2>&1 || (tail -20 $$($(1)_DIR)/synth/log.txt; exit 1)
	@grep -h 'FLOW-040' $$($(1)_DIR)/synth/log.txt
	@test -f $$($(1)_DIR)/synth/first_count.txt || grep -h 'FLOW-040' $$($(1)_DIR)/synth/log.txt > $$($(1)_DIR)/synth/first_count.txt

# The flow's copy leaves scan_en free, so that shift paths get hold repair. Its setup belongs to shift mode.
$$($(1)_DIR)/flow.sdc: constraints/$(2)/func.sdc
	@mkdir -p $$(dir $$@)
	sed 's/^set_case_analysis 0 \[get_ports scan_en\]$$$$/set_false_path -setup -from [get_ports scan_en]/' $$< > $$@
	@test "$$$$(diff $$< $$@ | grep -c '^>')" = 1 || (echo "flow.sdc: expected exactly one case analysis on scan_en"; rm $$@; exit 1)

# Views are written without port drivers, which would count into every arc
$$($(1)_DIR)/views.sdc: $$($(1)_DIR)/flow.sdc
	grep -v '^set_driving_cell ' $$< > $$@
	@test "$$$$(diff $$< $$@ | grep -c '^<')" = 1 || (echo "views.sdc: expected exactly one set_driving_cell"; rm $$@; exit 1)

$(1)_ENV = LEVEL=$(2) LEVEL_DIR=$$($(1)_DIR) KIT_DIR=$(KIT) FLOW_SDC=$$($(1)_DIR)/flow.sdc \
	NETLIST=$$($(1)_DIR)/synth/netlist.v THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(call macro_env,$(1)) \
	LANE_FLOORPLAN=$$(LANE_RECORD_$(1)) TOP_TRIAL_AREA=$$(TRIAL_AREA_$(1)) RTL_DIR=$(RTL_DIR) LANES=$$(LANES_$(1)) \
	CONFIG_SETTINGS="$$(SETTINGS_$(1))"
endef
$(eval $(call level_rules,exu_lane,exu_lane))
$(eval $(call level_rules,exu_cluster,exu_cluster))

# Stages: each depends on the one before and on the content of its own script and settings
define stage_rule
$$($(1)_DIR)/$(2).stamp: $(3) $$($(1)_DIR)/flow.sdc $(MACRO_LEFS_$(1)) FORCE
	$$(call stamp,$$@,$(3) $$($(1)_DIR)/flow.sdc flow/$(STAGE_SCRIPT_$(2)).tcl $(STAGE_FILES_$(2)) flow/common.tcl flow/settings.tcl flow/kit.tcl $(MACRO_LEFS_$(1)) $(SETTINGS_$(1)))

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

# Sign-off's early checks on each placed level
early: $(LANE)/6_placed.odb $(TOP)/6_placed.odb $(foreach corner,$(CORNERS),$(LANE_VIEWS)/exu_lane_$(corner).lib)
	$(SIGNOFF) run signoff/exu_lane.toml --early $(LANE)/6_placed.def --out $(BUILD)/signoff/exu_lane.early
	$(SIGNOFF) run signoff/exu_cluster.toml --early $(TOP)/6_placed.def --out $(BUILD)/signoff/exu_cluster.early

# Floorplan and scan targets
KIT_LEFS = $$(awk '$$2 == "lef" {print "--lef", $$3}' $(KIT)/views.tsv)

check-floorplan: $(LANE)/6_placed.odb $(TOP)/6_placed.odb
	$(PYTHON) scripts/check_floorplan.py --level exu_lane --floorplan $(LANE)/1_floorplan.def --placed $(LANE)/6_placed.def \
		--record $(LANE)/reports/floorplan.tcl --settings flow/settings.tcl $(KIT_LEFS) --lef $(FAKERAM_LEF)
	$(PYTHON) scripts/check_floorplan.py --level exu_cluster --floorplan $(TOP)/1_floorplan.def --placed $(TOP)/6_placed.def \
		--record $(TOP)/reports/floorplan.tcl --settings flow/settings.tcl $(KIT_LEFS) --lef $(LANE_VIEWS)/exu_lane.lef

# The check must reject a floorplan that breaks its targets, and a two-lane top whose load-store data pins lie
# under lanes in bit order rather than under the lane of their word
BAD_FLOORPLAN := tests/cases/check_floorplan_bad
test-check-floorplan: $(KIT)/views.tsv
	@if $(PYTHON) scripts/check_floorplan.py --level exu_lane --floorplan $(BAD_FLOORPLAN)/placed.def \
		--placed $(BAD_FLOORPLAN)/placed.def --record $(BAD_FLOORPLAN)/record.tcl \
		--settings $(BAD_FLOORPLAN)/settings.tcl $(KIT_LEFS) --lef $(FAKERAM_LEF); then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan rejected the bad floorplan, as it must"; fi
	@mkdir -p $(TEST_CHECKS)
	$(call expect_failure,$(PYTHON) scripts/check_floorplan.py --level exu_cluster --floorplan $(BAD_FLOORPLAN)/top_pins.def \
		--placed $(BAD_FLOORPLAN)/top_pins.def --record $(BAD_FLOORPLAN)/top_record.tcl --settings flow/settings.tcl \
		$(KIT_LEFS) --lef $(BAD_FLOORPLAN)/exu_lane.lef,floorplan_top_pins,pins: 256 load-store data pins. each under the lane of its word (128 elsewhere))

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

# The benches come from the patched copy, whose ring bench checks release 1.1's ID
$(addprefix $(UNIT_DIR)/,$(addsuffix .log,$(UNIT_BENCHES))): $(UNIT_DIR)/%.log: $(SRC)/patched.txt FORCE
	@mkdir -p $(UNIT_DIR)
	@echo "unit: $*"
	@$(call sim_unit,$*,$(RTL_DIR)/exu_pkg.sv $(UNIT_FILES_$*) $(SRC)/tb/unit/$*.sv,$@) || (tail -20 $@; exit 1)
	@grep -q -E '^[0-9]+ passed, 0 failed' $@ || (tail -20 $@; echo "unit: $* did not report a clean summary"; exit 1)

$(addprefix $(UNIT_DIR)/,$(addsuffix .log,$(UNIT_BENCHES_ALT))): $(UNIT_DIR)/%.log: $(SRC)/patched.txt FORCE
	@mkdir -p $(UNIT_DIR)/$*
	@echo "unit: $*"
	@$(call sim_unit_alt,$*,$(RTL_DIR)/exu_pkg.sv $(UNIT_FILES_$*) $(SRC)/tb/unit/$*.sv,$@,$(UNIT_DIR)/$*) || (tail -20 $@; exit 1)
	@grep -q -E '^[0-9]+ passed, 0 failed' $@ || (tail -20 $@; echo "unit: $* did not report a clean summary"; exit 1)

clean:
	rm -rf $(LANE) $(TOP) $(KIT) $(UNIT_DIR)

# Layout pictures of both levels, placed and final, for the README
PICTURE_WIDTH_exu_cluster := 900
PICTURE_WIDTH_exu_lane := 450
PICTURE_NETS_placed := all
PICTURE_NETS_routed := clock
define picture_rule
doc/images/$(1)_$(2).png: $(BUILD)/$(1)/$(3).odb flow/picture.tcl flow/load_views.tcl
	@mkdir -p $$(dir $$@)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) MACRO_LEFS="$(MACRO_LEFS_$(1))" PICTURE_DEF=$(BUILD)/$(1)/$(3).def \
		PICTURE_PNG=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) PICTURE_NETS=$(PICTURE_NETS_$(2)) \
		openroad -exit -no_init flow/picture.tcl \
		> $(BUILD)/$(1)/picture_$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/picture_$(2).log; exit 1)
PICTURES += doc/images/$(1)_$(2).png
endef
$(foreach level,exu_cluster exu_lane,$(eval $(call picture_rule,$(level),placed,6_placed)))
$(foreach level,exu_cluster exu_lane,$(eval $(call picture_rule,$(level),routed,10_final)))
pictures: $(PICTURES)

# Clock tree, routing and the routed timing report, each stage with the slow and fast corners loaded
STAGE_SCRIPT_7_cts := cts
STAGE_SCRIPT_8_grt := route_global
STAGE_SCRIPT_9_route := route_detail
STAGE_SCRIPT_10_final := final
ROUTE_FLOW := flow/route_common.tcl flow/route_settings.tcl

define route_stage_rule
$$($(1)_DIR)/$(2).stamp: $(3) $$($(1)_DIR)/flow.sdc $(MACRO_LEFS_$(1)) FORCE
	$$(call stamp,$$@,$(3) $$($(1)_DIR)/flow.sdc flow/$(STAGE_SCRIPT_$(2)).tcl $(ROUTE_FLOW) $(PNR_OPTIONS) flow/common.tcl flow/settings.tcl flow/kit.tcl $(MACRO_LEFS_$(1)) $(SETTINGS_$(1)))

$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).stamp
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); $$($(1)_ENV) PNR_OPTIONS=$(PNR_OPTIONS) $(PNR) flow/$(STAGE_SCRIPT_$(2)).tcl > $$($(1)_DIR)/$(2).log 2>&1 \
		&& echo "$(2): $$$$(( $$$$(date +%s) - start )) s" > $$($(1)_DIR)/reports/$(2)_time.txt || (tail -30 $$($(1)_DIR)/$(2).log; exit 1)
	@grep -h '^cts:\|^route:\|^final:' $$($(1)_DIR)/$(2).log || true
	@cat $$($(1)_DIR)/reports/$(2)_time.txt

$(1)-$(2): $$($(1)_DIR)/$(2).odb
.PHONY: $(1)-$(2)
endef
$(eval $(call route_stage_rule,exu_lane,7_cts,$(LANE)/6_placed.odb))
$(eval $(call route_stage_rule,exu_lane,8_grt,$(LANE)/7_cts.odb))
$(eval $(call route_stage_rule,exu_lane,9_route,$(LANE)/8_grt.odb))
$(eval $(call route_stage_rule,exu_lane,10_final,$(LANE)/9_route.odb))

# The top's clock tree has a script of its own, which drives each lane's clock pin early by the lane's own tree
# as its timing views give it.
STAGE_SCRIPT_7_cts := cts_top
$(eval $(call route_stage_rule,exu_cluster,7_cts,$(TOP)/6_placed.odb $(LANE_VIEWS)/exu_lane_SS.lib $(LANE_VIEWS)/exu_lane_FF.lib))
STAGE_SCRIPT_7_cts := cts
$(eval $(call route_stage_rule,exu_cluster,8_grt,$(TOP)/7_cts.odb))
$(eval $(call route_stage_rule,exu_cluster,9_route,$(TOP)/8_grt.odb))
$(eval $(call route_stage_rule,exu_cluster,10_final,$(TOP)/9_route.odb))

# GDS merge. The register file has no layout in the kit and stays an empty cell.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_GDS = $$(awk '$$2 == "gds" {print "--gds", $$3}' $(KIT)/views.tsv)
GDS_ALLOW_EMPTY := fakeregfile_.*

# Modes of the routed timing reports and of the chip's constraints
ROUTED_MODES := func shift
HANDOFF_MODES := func shift

# An abstract blocks every layer in use whole. Where a configuration names an open layer, only the supply straps
# stay blocked on it.
abstract_step = $(if $(OPEN_LAYER_$(1)),$(PYTHON) scripts/abstract_open_layer.py --blocked $(2)/abstract/blocked.lef \
	--shapes $(2)/abstract/shapes.lef --open-layer $(OPEN_LAYER_$(1)) --out $(2)/views/$(3).lef,cp $(2)/abstract/blocked.lef \
	$(2)/views/$(3).lef)

# Sources of a four-state run, unless a configuration names its own
xprop_files = $(or $(XPROP_FILES_$(1)),$(RTL) $(XPROP_MODELS) tb/xprop/$(XPROP_BENCH_$(call design_of,$(1))).sv)

# Rules of a configuration: $(1) its name, $(2) its folder, $(3) the design it holds. They make its timing
# reports, GDS and views from its final layout, and its four-state run. The variables named after it (macros,
# blocks' GDS, open layer, four-state sources and $(1)_ENV) are read with $$ because derived_rules sets some of
# them in the same expansion.
define config_rules
$(1)_DIR := $(2)
DESIGN_$(1) := $(3)

# Timing in each mode
$(2)/reports/final_timing_%.txt: $(2)/10_final.odb constraints/$(3)/%.sdc flow/report_routed.tcl $(ROUTE_FLOW) $(PNR_OPTIONS)
	@echo "$(1): final timing in $$*"
	@$$($(1)_ENV) FLOW_SDC=constraints/$(3)/$$*.sdc MODE=$$* PNR_OPTIONS=$(PNR_OPTIONS) $(PNR) flow/report_routed.tcl \
		> $(2)/report_final_$$*.log 2>&1 || (tail -30 $(2)/report_final_$$*.log; exit 1)
	@cat $$@

# GDS
$(2)/$(3).gds: $(2)/10_final.odb scripts/gds_merge.py $$(CHILD_GDS_$(1))
	@echo "$(1): GDS"
	@$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(2)/10_final.def --top $(3) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $$(KIT_LEFS) $$(addprefix --lef ,$$(MACRO_LEFS_$(1))) \
		$$(KIT_GDS) $$(addprefix --gds ,$$(CHILD_GDS_$(1))) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ \
		> $(2)/gds.log 2>&1 || (tail -20 $(2)/gds.log; exit 1)
	@grep -h '^gds:' $(2)/gds.log

# Liberty, one corner a session
$(2)/views/$(3)_%.lib: $(2)/10_final.odb $(2)/views.sdc flow/views.tcl flow/common.tcl
	@echo "$(1): views at $$*"
	@$$($(1)_ENV) CORNER=$$* VIEWS_SDC=$(2)/views.sdc VIEWS_DIR=$(2)/views $(PNR) flow/views.tcl \
		> $(2)/views_$$*.log 2>&1 || (tail -30 $(2)/views_$$*.log; exit 1)

# Abstract
$(2)/views/$(3).lef: $(2)/10_final.odb flow/abstract.tcl flow/common.tcl $$(if $$(OPEN_LAYER_$(1)),scripts/abstract_open_layer.py)
	@echo "$(1): abstract"
	@mkdir -p $(2)/abstract $(2)/views
	@$$($(1)_ENV) ABSTRACT_BLOCKED=$(2)/abstract/blocked.lef ABSTRACT_SHAPES=$(2)/abstract/shapes.lef \
		$(PNR) flow/abstract.tcl > $(2)/abstract.log 2>&1 || (tail -30 $(2)/abstract.log; exit 1)
	$$(call abstract_step,$(1),$(2),$(3))

# Copies of the netlist, parasitics, constraints and layout
$(2)/views/$(3).v: $(2)/10_final.odb
	@mkdir -p $$(dir $$@)
	cp $(2)/10_final.v $$@
$(2)/views/$(3)_%.spef: $(2)/10_final.odb
	@mkdir -p $$(dir $$@)
	cp $(2)/10_final_$$*.spef $$@
$(2)/views/$(3).sdc: $(2)/views.sdc
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$(2)/views/$(3).gds: $(2)/$(3).gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# Each mode's constraints for the chip, without port drivers like the views' own SDC
$(foreach mode,$(HANDOFF_MODES),$(2)/views/$(3)_$(mode).sdc): $(2)/views/$(3)_%.sdc: constraints/$(3)/%.sdc
	@mkdir -p $$(dir $$@)
	grep -v '^set_driving_cell ' $$< > $$@
	@test "$$$$(diff $$< $$@ | grep -c '^<')" = 1 || (echo "$$@: expected exactly one set_driving_cell"; rm $$@; exit 1)

# Four-state run from an unknown start
$(2)/reports/xprop_sim.txt: $$(XPROP_DEPENDS_$(1)) FORCE
	@mkdir -p $$(dir $$@) $(2)/sim
	@echo "$(1): four-state run"
	@$$(call sim_bench,$$(XPROP_BENCH_$(3)),,$$(XPROP_DEFINES_$(1)),$$(call xprop_files,$(1)),$(2)/sim/xprop.log); \
	status=$$$$?; grep -E '^(xprop|FAIL|PASS)' $(2)/sim/xprop.log > $$@; cat $$@; \
	test $$$$status -eq 0 && grep -q '^PASS xprop' $$@ || (tail -20 $(2)/sim/xprop.log; echo "$(1): xprop failed"; exit 1)
endef

# A configuration built on a copy of another's routed database, before fill: $(1) its name, $(2) its folder, $(3)
# the configuration it starts from. Its own stage writes 9_route.odb from start.odb. It takes the other's macros,
# blocks and layers unless it sets its own, and its final stage and views run with the other's constraints.
define derived_rules
MACRO_LEFS_$(1) ?= $(MACRO_LEFS_$(3))
MACRO_LIBS_$(1) ?= $(MACRO_LIBS_$(3))
CHILD_GDS_$(1) ?= $(CHILD_GDS_$(3))
OPEN_LAYER_$(1) ?= $(OPEN_LAYER_$(3))
SUPPLY_LAYER_$(1) ?= $(SUPPLY_LAYER_$(3))
$(1)_ENV = $$($(3)_ENV) LEVEL_DIR=$(2) PNR_OPTIONS=$(PNR_OPTIONS) $$(call macro_env,$(1))

$(2)/start.odb: $(BUILD)/$(3)/9_route.odb
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(2)/views.sdc: $(BUILD)/$(3)/views.sdc
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(2)/final.stamp: $(2)/9_route.odb FORCE
	$$(call stamp,$$@,$(2)/9_route.odb flow/final.tcl $(ROUTE_FLOW) $(PNR_OPTIONS) flow/common.tcl flow/settings.tcl flow/kit.tcl)

$(2)/10_final.odb: $(2)/final.stamp
	@echo "$(1): final"
	@$$($(1)_ENV) $(PNR) flow/final.tcl > $(2)/10_final.log 2>&1 || (tail -30 $(2)/10_final.log; exit 1)
	@grep -h '^final:' $(2)/10_final.log

$(call config_rules,$(1),$(2),$(call design_of,$(3)))
endef

$(eval $(call config_rules,exu_lane,$(LANE),exu_lane))
$(eval $(call config_rules,exu_cluster,$(TOP),exu_cluster))

# Views that the top reads of the lane, and the top's own
LANE_HANDOFF := $(addprefix $(LANE_VIEWS)/exu_lane,.lef .gds .v .sdc $(foreach corner,$(CORNERS),_$(corner).lib) _SS.spef _FF.spef)
TOP_VIEWS := $(TOP)/views
TOP_HANDOFF := $(addprefix $(TOP_VIEWS)/exu_cluster,.lef .gds .v .sdc $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
	$(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: lane-route route top-route gds
lane-route: $(foreach mode,$(ROUTED_MODES),$(LANE)/reports/final_timing_$(mode).txt) $(LANE_HANDOFF)
route: lane-route
top-route: $(foreach mode,$(ROUTED_MODES),$(TOP)/reports/final_timing_$(mode).txt) $(TOP_HANDOFF)
gds: $(LANE)/exu_lane.gds $(TOP)/exu_cluster.gds

# Files of a top's hand-off, and the lane count that its GDS check takes
HANDOFF_FILES := $(addprefix exu_cluster,.gds .lef .v $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
	$(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))
LANES := $(shell sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' $(RTL_DIR)/exu_pkg.sv)


# Each level's timing model against the level's own port timing on its final layout, one corner a session. A
# sound model differs by about 1 ps, from rounding and from reading its tables. The bound of 5 ps stays under the
# top's least slack, 12.9 ps of hold at FF, so an error in the lane's model within it cannot make a miss alone.
VIEWS_BOUND := 5
# The resets are bounded by set_max_delay, which a model cannot express
ASYNC_INPUTS := $(shell sed -n 's/^set async_inputs {\(.*\)}$$/\1/p' flow/settings.tcl)
.PHONY: check-views check-abstract test-check-views test-check-abstract test-check-gds
check-views: check-views-exu_lane check-views-exu_cluster
check-views-%: $(KIT)/views.tsv
	@mkdir -p $(BUILD)/$*/measure $(BUILD)/$*/reports
	@for corner in $(CORNERS); do \
		echo "$*: port timing at $$corner"; \
		KIT_DIR=$(KIT) THREADS=$(THREADS) CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS_$*)" \
		MACRO_LIBS="$(subst _SS,_$$corner,$(MACRO_LIBS_$*))" LAYOUT=$(BUILD)/$*/$(FINAL_STAGE).odb \
		SPEF=$(BUILD)/$*/$(FINAL_STAGE)_$$corner.spef SDC=$(BUILD)/$*/views.sdc \
		OUT=$(BUILD)/$*/measure/ports_$$corner.tsv $(PNR) scripts/port_timing.tcl \
		> $(BUILD)/$*/measure/ports_$$corner.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/measure/ports_$$corner.log; echo "FAIL views: $* not timed at $$corner"; exit 1; }; \
	done
	$(PYTHON) scripts/check_views.py --level $* --bound $(VIEWS_BOUND) --out $(BUILD)/$*/reports/views.txt \
		$(addprefix --asynchronous ,$(ASYNC_INPUTS)) \
		$(foreach corner,$(CORNERS),--model $(corner):$(BUILD)/$*/views/$(call design_of,$*)_$(corner).lib \
		--timing $(corner):$(BUILD)/$*/measure/ports_$(corner).tsv)

# Each level's abstract against its GDS. The chip joins the top's grid on M9, and the top joins each lane's
# straps on M7.
SUPPLY_LAYER_exu_lane := $(OPEN_LAYER_exu_lane)
SUPPLY_LAYER_exu_cluster := M9
check-abstract: check-abstract-exu_lane check-abstract-exu_cluster
check-abstract-%:
	$(KLAYOUT_PYTHON) scripts/check_abstract.py --lef $(BUILD)/$*/views/$(call design_of,$*).lef \
		--gds $(BUILD)/$*/views/$(call design_of,$*).gds --top $(call design_of,$*) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --supply-layer $(SUPPLY_LAYER_$*)

# Bad cases of the model, abstract and GDS checks. Each good case passes first.
BAD_VIEWS := tests/cases/check_views_bad
BAD_LEF := tests/cases/check_abstract_bad
BAD_TREE := tests/cases/check_gds_bad
VIEWS_CASE = $(PYTHON) scripts/check_views.py --level views_case --bound $(VIEWS_BOUND) --out $(TEST_CHECKS)/$(1).txt \
	--model SS:$(BAD_VIEWS)/$(2) --timing SS:$(BAD_VIEWS)/$(3)
ABSTRACT_LEF_CASE = $(KLAYOUT_PYTHON) scripts/check_abstract.py --lef $(BAD_LEF)/$(1) --gds $(BAD_LEF)/$(2) --top blk \
	--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --supply-layer $(3)
TREE_CASE = $(KLAYOUT_PYTHON) scripts/check_gds.py --gds $(BAD_TREE)/$(1) --top top --child blk:$(2)

test-check-views:
	@mkdir -p $(TEST_CHECKS)
	@$(call VIEWS_CASE,views_good,model.lib,timing.tsv) > $(TEST_CHECKS)/views_good.log 2>&1 \
		|| (cat $(TEST_CHECKS)/views_good.log; echo "views_good: the unchanged case must pass"; exit 1)
	@echo "views_good: passed"
	$(call expect_failure,$(call VIEWS_CASE,views_shifted,shifted.lib,timing.tsv),views_shifted,SS setup: 1 arcs differ)
	$(call expect_failure,$(call VIEWS_CASE,views_missing_arc,missing_arc.lib,timing.tsv),views_missing_arc,SS arcs: hold cg_en_alu)
	$(call expect_failure,$(call VIEWS_CASE,views_truncated,truncated.lib,timing.tsv),views_truncated,SS: inputs not read)
	$(call expect_failure,$(call VIEWS_CASE,views_no_timing,model.lib,absent.tsv),views_no_timing,SS: inputs not read)

test-check-abstract:
	@mkdir -p $(TEST_CHECKS)
	@$(call ABSTRACT_LEF_CASE,block.lef,block.gds.txt,M7) > $(TEST_CHECKS)/lef_good.log 2>&1 \
		|| (cat $(TEST_CHECKS)/lef_good.log; echo "lef_good: the unchanged case must pass"; exit 1)
	@echo "lef_good: passed"
	$(call expect_failure,$(call ABSTRACT_LEF_CASE,moved_pin.lef,block.gds.txt,M7),lef_moved_pin,pins: a M5)
	$(call expect_failure,$(call ABSTRACT_LEF_CASE,open_layer.lef,block.gds.txt,M7),lef_open_layer,obstructions: M2)
	$(call expect_failure,$(call ABSTRACT_LEF_CASE,block.lef,block.gds.txt,M9),lef_supply_layer,supply: VDD on M7)
	$(call expect_failure,$(call ABSTRACT_LEF_CASE,polygon.lef,block.gds.txt,M7),lef_unparsed,check_abstract could not read)
	$(call expect_failure,$(call ABSTRACT_LEF_CASE,block.lef,absent.gds,M7),lef_no_gds,check_abstract could not read)

test-check-gds:
	@mkdir -p $(TEST_CHECKS)
	@$(call TREE_CASE,good.gds.txt,2) > $(TEST_CHECKS)/tree_good.log 2>&1 \
		|| (cat $(TEST_CHECKS)/tree_good.log; echo "tree_good: the unchanged case must pass"; exit 1)
	@echo "tree_good: passed"
	$(call expect_failure,$(call TREE_CASE,copied.gds.txt,2),tree_copied,cells: 1 cells defined twice)
	$(call expect_failure,$(call TREE_CASE,good.gds.txt,1),tree_children,children: blk placed 2 times)
	$(call expect_failure,$(call TREE_CASE,absent.gds,2),tree_no_gds,check_gds could not read)

# The merge must refuse a placed cell without a layout that may not be empty, and one that no LEF gives. The
# abstract must refuse a signal wire on the open layer. The good cases pass first.
BAD_GDS := tests/cases/gds_merge_bad
BAD_ABSTRACT := tests/cases/abstract_open_layer_bad
GDS_MERGE_CASE = $(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(BAD_GDS)/placed.def --top gds_case \
	--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	--out $(TEST_CHECKS)/$(1).gds
ABSTRACT_CASE = $(PYTHON) scripts/abstract_open_layer.py --blocked $(BAD_ABSTRACT)/blocked.lef \
	--shapes $(BAD_ABSTRACT)/$(2) --open-layer M7 --out $(TEST_CHECKS)/$(1).lef

.PHONY: test-gds-merge test-abstract
test-gds-merge:
	@mkdir -p $(TEST_CHECKS)
	@$(call GDS_MERGE_CASE,gds_good) --lef $(FAKERAM_LEF) --allow-empty '$(GDS_ALLOW_EMPTY)' > $(TEST_CHECKS)/gds_good.log 2>&1 \
		|| (cat $(TEST_CHECKS)/gds_good.log; echo "gds_good: the unchanged case must pass"; exit 1)
	@echo "gds_good: passed"
	$(call expect_failure,$(call GDS_MERGE_CASE,gds_no_layout) --lef $(FAKERAM_LEF),gds_no_layout,cells: no layout)
	$(call expect_failure,$(call GDS_MERGE_CASE,gds_no_lef) --allow-empty '$(GDS_ALLOW_EMPTY)',gds_no_lef,cells: 1 placed cells in no LEF)

test-abstract:
	@mkdir -p $(TEST_CHECKS)
	@$(call ABSTRACT_CASE,abstract_good,shapes.lef) > $(TEST_CHECKS)/abstract_good.log 2>&1 \
		|| (cat $(TEST_CHECKS)/abstract_good.log; echo "abstract_good: the unchanged case must pass"; exit 1)
	@echo "abstract_good: passed"
	$(call expect_failure,$(call ABSTRACT_CASE,abstract_signal,shapes_signal.lef),abstract_signal,open layer: 1 shapes on M7)

# Vt mix of each level, and the refill pass-through's pin order and register stages at the top. They read the
# levels as last built and start no stage, so a missing layout or netlist fails the check.
.PHONY: vt-report test-vt-report check-refill test-check-refill
LANE_LAYOUT = $(firstword $(wildcard $(LANE)/10_final.def $(LANE)/9_route.def) $(LANE)/6_placed.def)
TOP_LAYOUT = $(firstword $(wildcard $(TOP)/10_final.def) $(TOP)/6_placed.def)
TOP_NETLIST = $(firstword $(wildcard $(TOP)/10_final.v $(TOP)/6_placed.v) $(TOP)/synth/netlist.v)

# Every netlist, stage and GDS of a level must be free of SLVT. Each one is named, so a level that has not yet
# reached its GDS fails here.
FLOW_STAGES := 1_floorplan 2_scan 3_power 4_global 5_stitch 6_placed 7_cts 8_grt 9_route 10_final
vt_sources = --netlist $(BUILD)/$(1)/synth/netlist.v $(addprefix --netlist ,$(wildcard $(BUILD)/$(1)/6_placed.v)) \
	--netlist $(BUILD)/$(1)/10_final.v $(foreach stage,$(FLOW_STAGES),--stage $(BUILD)/$(1)/$(stage).def) \
	--gds $(BUILD)/$(1)/$(1).gds

# A configuration laid out on another's database names its synthesized netlist, its final netlist, its two stages and
# its GDS
derived_vt_sources = --netlist $(2) --netlist $(BUILD)/$(1)/10_final.v --stage $(BUILD)/$(1)/9_route.def \
	--stage $(BUILD)/$(1)/10_final.def --gds $(BUILD)/$(1)/$(call design_of,$(1)).gds

# $(call vt_report,CONFIGURATION,LAYOUT,SOURCES,MACRO_LEF)
vt_report = $(KLAYOUT_PYTHON) scripts/vt_report.py --level $(1) --def $(2) --sdc constraints/$(call design_of,$(1))/func.sdc \
	$(3) $(KIT_LEFS) --lef $(4) --out $(BUILD)/$(1)/reports/vt_report.txt

vt-report: $(KIT)/views.tsv
	@mkdir -p $(LANE)/reports $(TOP)/reports
	@status=0; \
	$(call vt_report,exu_lane,$(LANE_LAYOUT),$(call vt_sources,exu_lane),$(FAKERAM_LEF)) || status=1; \
	$(call vt_report,exu_cluster,$(TOP_LAYOUT),$(call vt_sources,exu_cluster),$(LANE_VIEWS)/exu_lane.lef) || status=1; \
	exit $$status

check-refill: $(KIT)/views.tsv
	$(PYTHON) scripts/check_refill.py --def $(TOP_LAYOUT) --netlist $(TOP_NETLIST) --top exu_cluster \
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

# A bench run for expect_failure: $(1) runs the bench into the log $(2), whose failures are then printed as FAIL lines
bench_failures = ($(1); status=$$?; sed -n 's/^BENCH FAIL: /FAIL /p' $(2); exit $$status)

VT_BAD = $(KLAYOUT_PYTHON) scripts/vt_report.py --level exu_lane --sdc constraints/exu_lane/func.sdc $(KIT_LEFS) \
	--out $(TEST_CHECKS)/$(1).txt --def $(BAD_VT)/$(2)

# The good layout passes first, so that the failures read beside it come from the other source alone
test-vt-report: $(KIT)/views.tsv
	@mkdir -p $(TEST_CHECKS)
	@$(call VT_BAD,vt_good,good.def) --stage $(BAD_VT)/good.def > $(TEST_CHECKS)/vt_good.log 2>&1 \
		|| (cat $(TEST_CHECKS)/vt_good.log; echo "vt_good: the unchanged case must pass"; exit 1)
	@echo "vt_good: passed"
	$(call expect_failure,$(call VT_BAD,vt_slvt,slvt.def),vt_slvt,SLVT instances in the layout)
	$(call expect_failure,$(call VT_BAD,vt_low_rvt,low_rvt.def),vt_low_rvt,RVT share)
	$(call expect_failure,$(call VT_BAD,vt_slvt_netlist,low_rvt.def) --netlist $(BAD_VT)/slvt.v,vt_slvt_netlist,SLVT in $(BAD_VT)/slvt.v)
	$(call expect_failure,$(call VT_BAD,vt_slvt_stage,good.def) --stage $(BAD_VT)/slvt_stage.def,vt_slvt_stage,SLVT in $(BAD_VT)/slvt_stage.def)
	$(call expect_failure,$(call VT_BAD,vt_slvt_gds,good.def) --gds $(BAD_VT)/slvt.gds.txt,vt_slvt_gds,SLVT in $(BAD_VT)/slvt.gds.txt)
	$(call expect_failure,$(call VT_BAD,vt_unparsed,good.def) --stage $(BAD_VT)/slvt.v,vt_unparsed,unreadable stage)
	$(call expect_failure,$(call VT_BAD,vt_missing,good.def) --stage $(BAD_VT)/absent.def,vt_missing,unreadable stage)

# Both readers of the cell-class table, the Vt report's and the leakage recovery's, must take the table and stop on
# a bad one: a line with a third field, a missing header and a missing class
BAD_CLASSES := $(TEST_CHECKS)/cell_classes
CLASSES_PY = $(PYTHON) -c "import sys; sys.path.insert(0, 'scripts'); from cell_classes import read_patterns; \
	read_patterns(sys.argv[1]); print('PASS cell classes')" $(1) || { echo "FAIL cell classes (Vt report)"; exit 1; }
CLASSES_TCL = echo 'source flow/cell_classes.tcl; read_cell_classes $(1) {sequential "buffers and inverters"}; \
	puts "PASS cell classes"' | tclsh /dev/stdin || { echo "FAIL cell classes (recovery)"; exit 1; }
.PHONY: test-cell-classes
test-cell-classes:
	@mkdir -p $(BAD_CLASSES)
	@($(call CLASSES_PY,scripts/cell_classes.tsv)) && ($(call CLASSES_TCL,scripts/cell_classes.tsv)) \
		|| { echo "test-cell-classes: the project's table must pass"; exit 1; }
	@sed '3s/$$/\textra/' scripts/cell_classes.tsv > $(BAD_CLASSES)/extra_field.tsv
	@sed '1d' scripts/cell_classes.tsv > $(BAD_CLASSES)/no_header.tsv
	@grep -v '^sequential' scripts/cell_classes.tsv > $(BAD_CLASSES)/no_sequential.tsv
	@for table in extra_field no_header no_sequential; do \
		test "$$(cmp -s scripts/cell_classes.tsv $(BAD_CLASSES)/$$table.tsv; echo $$?)" = 1 \
			|| { echo "test-cell-classes: $$table.tsv is the project's table"; exit 1; }; \
	done
	$(call expect_failure,($(call CLASSES_PY,$(BAD_CLASSES)/extra_field.tsv)),classes_py_extra,cell classes (Vt report))
	$(call expect_failure,($(call CLASSES_PY,$(BAD_CLASSES)/no_header.tsv)),classes_py_header,cell classes (Vt report))
	$(call expect_failure,($(call CLASSES_PY,$(BAD_CLASSES)/no_sequential.tsv)),classes_py_class,cell classes (Vt report))
	$(call expect_failure,($(call CLASSES_TCL,$(BAD_CLASSES)/extra_field.tsv)),classes_tcl_extra,cell classes (recovery))
	$(call expect_failure,($(call CLASSES_TCL,$(BAD_CLASSES)/no_header.tsv)),classes_tcl_header,cell classes (recovery))
	$(call expect_failure,($(call CLASSES_TCL,$(BAD_CLASSES)/no_sequential.tsv)),classes_tcl_class,cell classes (recovery))

# The bands' cut on a graph worked by hand: gates 1 and 2 lie between a south and a north register only and take
# the north band, the least-south cut; gate 4 ends in the south band only and gate 5 starts there only, so both
# are fixed in the south band; three nets cross. A line that is not understood, a cell and an anchor out of range
# must stop it.
BAD_CUT := $(TEST_CHECKS)/band_cut
BAND_CUT = $(PYTHON) scripts/band_cut.py $(BAD_CUT)/$(1).graph $(BAD_CUT)/$(1).out || { echo "FAIL band cut"; exit 1; }
.PHONY: test-band-cut
test-band-cut:
	@mkdir -p $(BAD_CUT)
	@printf 'cells 8\nanchor 0 S\nanchor 3 S\nanchor 6 S\nanchor 7 N\nnet 0 1 5\nnet 1 2\nnet 2 7\nnet 3 4\nnet 7 4\nnet 4 6\nnet 5 6 7\n' \
		> $(BAD_CUT)/good.graph
	@printf '0 S\n1 N\n2 N\n3 S\n4 S\n5 S\n6 S\n7 N\nfixed 2\nmoved 0\ncut 3\n' > $(BAD_CUT)/good.expected
	@($(call BAND_CUT,good)) && cmp $(BAD_CUT)/good.out $(BAD_CUT)/good.expected \
		|| { echo "test-band-cut: the worked graph must give its worked bands"; exit 1; }
	@echo "band cut: the worked graph gives its worked bands"
	@sed 's/^net 3 4$$/link 3 4/' $(BAD_CUT)/good.graph > $(BAD_CUT)/unparsed.graph
	@sed 's/^net 4 6$$/net 4 9/' $(BAD_CUT)/good.graph > $(BAD_CUT)/range.graph
	@sed 's/^anchor 6 S$$/anchor 8 S/' $(BAD_CUT)/good.graph > $(BAD_CUT)/anchor.graph
	$(call expect_failure,($(call BAND_CUT,unparsed)),band_cut_unparsed,band cut)
	$(call expect_failure,($(call BAND_CUT,range)),band_cut_range,band cut)
	$(call expect_failure,($(call BAND_CUT,anchor)),band_cut_anchor,band cut)

REFILL_BAD = $(PYTHON) scripts/check_refill.py --top exu_cluster --clock core_clk $(KIT_LEFS) \
	--def $(BAD_REFILL)/$(1) --netlist $(BAD_REFILL)/$(2)
REFILL_PINS = $(PYTHON) scripts/refill_pins.py --def $(BAD_REFILL)/$(1) --out $(TEST_CHECKS)/$(2).rst

# The small good pair passes first, so that each failure below comes from its one change
test-check-refill: $(KIT)/views.tsv
	@mkdir -p $(TEST_CHECKS)
	@$(call REFILL_BAD,placed.def,netlist.v) > $(TEST_CHECKS)/refill_good.log 2>&1 \
		|| (cat $(TEST_CHECKS)/refill_good.log; echo "refill_good: the unchanged case must pass"; exit 1)
	@echo "refill_good: passed"
	$(call expect_failure,$(call REFILL_BAD,swapped.def,netlist.v),refill_swapped,pins: one bit order)
	$(call expect_failure,$(call REFILL_BAD,placed.def,bad_stages.v),refill_bad_stages,stages:)
	@$(call REFILL_PINS,placed.def,refill_pins) > $(TEST_CHECKS)/refill_pins.log 2>&1 \
		|| (cat $(TEST_CHECKS)/refill_pins.log; echo "refill_pins: the good case must pass"; exit 1)
	@echo "refill_pins: table of the good case in $(TEST_CHECKS)/refill_pins.rst"
	$(call expect_failure,$(call REFILL_PINS,absent.def,refill_pins_absent),refill_pins_absent,refill_pins could not read)

# Standard-cell leakage of the lane, the top and the block at the slow and typical corners, from each level's
# final netlist. LEAKAGE_MAX takes bounds such as SS:block_cells:400 (uW), and a figure above its bound fails.
LEAKAGE_LANE ?= $(LANE)
LEAKAGE_TOP ?= $(TOP)
LEAKAGE_DIR ?= $(LEAKAGE_TOP)
LEAKAGE_MAX ?=
LEAKAGE_CONDITIONS := SS:0.63:100 TT:0.7:25
LEAKAGE_OPTIONS = --engine "$(PNR)" --kit $(KIT) --threads $(THREADS) --macro-lef $(FAKERAM_LEF) --macro-lib $(FAKERAM_LIB) \
	$(addprefix --conditions ,$(LEAKAGE_CONDITIONS))

.PHONY: leakage test-leakage
leakage: $(KIT)/views.tsv
	@test -n "$(LANES)" || (echo "leakage: LANES not found in $(RTL_DIR)/exu_pkg.sv"; exit 1)
	@mkdir -p $(LEAKAGE_DIR)/reports
	$(PYTHON) scripts/leakage_report.py $(LEAKAGE_OPTIONS) --lane $(LEAKAGE_LANE) --top $(LEAKAGE_TOP) --lanes $(LANES) \
		--lane-sdc constraints/exu_lane/func.sdc --top-sdc constraints/exu_cluster/func.sdc $(addprefix --max ,$(LEAKAGE_MAX)) \
		--work $(LEAKAGE_DIR)/leakage --out $(LEAKAGE_DIR)/reports/leakage

# Bad cases of the leakage report. The good case passes first, and the garbled case reads its tables with one
# record renamed.
BAD_LEAKAGE := tests/cases/leakage_bad
LEAKAGE_CASE = $(PYTHON) scripts/leakage_report.py $(LEAKAGE_OPTIONS) --lane $(BAD_LEAKAGE)/lane --top $(BAD_LEAKAGE)/top \
	--lane-module lane_case --top-module top_case --lane-sdc $(BAD_LEAKAGE)/clock.sdc --top-sdc $(BAD_LEAKAGE)/clock.sdc \
	--work $(TEST_CHECKS)/$(1) --out $(TEST_CHECKS)/$(1)/leakage
QUIET_MACRO := --lane-netlist $(BAD_LEAKAGE)/quiet_macro.v --macro-lef $(BAD_LEAKAGE)/quiet_macro.lef

test-leakage: $(KIT)/views.tsv
	@mkdir -p $(TEST_CHECKS)
	@$(call LEAKAGE_CASE,leakage_good) --lanes 2 --max SS:block_cells:1 > $(TEST_CHECKS)/leakage_good.log 2>&1 \
		|| (cat $(TEST_CHECKS)/leakage_good.log; echo "leakage_good: the unchanged case must pass"; exit 1)
	@echo "leakage_good: passed"
	@sed 's/^ INVx1_ASAP7_75t_R data_inverter / NOSUCHx1_ASAP7_75t_R data_inverter /' $(BAD_LEAKAGE)/lane/10_final.v \
		> $(TEST_CHECKS)/leakage_unknown_cell.v
	@test "$$(diff $(BAD_LEAKAGE)/lane/10_final.v $(TEST_CHECKS)/leakage_unknown_cell.v | grep -c '^>')" = 1 \
		|| (echo "test-leakage: the edit did not change exactly one line"; exit 1)
	$(call expect_failure,$(call LEAKAGE_CASE,leakage_unknown_cell) --lanes 2 --lane-netlist $(TEST_CHECKS)/leakage_unknown_cell.v,leakage_unknown_cell,cells that no view gives in lane: NOSUCHx1_ASAP7_75t_R (1))
	$(call expect_failure,$(call LEAKAGE_CASE,leakage_no_netlist) --lanes 2 --lane-netlist $(BAD_LEAKAGE)/absent.v,leakage_no_netlist,missing netlist: $(BAD_LEAKAGE)/absent.v)
	$(call expect_failure,$(call LEAKAGE_CASE,leakage_bound) --lanes 2 --max SS:block_cells:0.01,leakage_bound,SS block_cells is [0-9.]* uW above its bound of 0.01 uW)
	$(call expect_failure,$(call LEAKAGE_CASE,leakage_no_leakage) --lanes 2 $(QUIET_MACRO) --macro-lib $(BAD_LEAKAGE)/quiet_macro.lib,leakage_no_leakage,1 instances of lane at SS without leakage in the Liberty (quiet_macro))
	$(call expect_failure,$(call LEAKAGE_CASE,leakage_unlinked) --lanes 2 $(QUIET_MACRO),leakage_unlinked,1 instances of lane at SS not linked to a Liberty cell)
	$(call expect_failure,$(call LEAKAGE_CASE,leakage_lanes) --lanes 3,leakage_lanes,top holds 2 copies of lane_case and not 3)
	$(call expect_failure,$(call LEAKAGE_CASE,leakage_conditions) --lanes 2 --conditions SS:0.7:25,leakage_conditions,Liberty of the kit at SS is for 0.63 V and 100 C and not 0.7 V and 25 C)
	@rm -rf $(TEST_CHECKS)/leakage_garbled && cp -r $(TEST_CHECKS)/leakage_good $(TEST_CHECKS)/leakage_garbled
	@sed -i '0,/^instance\t/s/^instance\t/instanse\t/' $(TEST_CHECKS)/leakage_garbled/top_TT.tsv
	@test "$$(diff $(TEST_CHECKS)/leakage_good/top_TT.tsv $(TEST_CHECKS)/leakage_garbled/top_TT.tsv | grep -c '^<')" = 1 \
		|| (echo "test-leakage: the edit did not change exactly one line"; exit 1)
	$(call expect_failure,$(call LEAKAGE_CASE,leakage_garbled) --lanes 2 --reuse,leakage_garbled,session output not understood: $(abspath $(TEST_CHECKS))/leakage_garbled/top_TT.tsv line)

# Scan shift through every chain of each level's last netlist: the final one where it exists, else one written
# from the last layout. Like the checks above, it starts no stage.
.PHONY: scan-sim test-scan-sim $(addprefix scan-sim-,exu_lane exu_cluster exu_lane_lkg exu_cluster_lkg exu_lane_x4 exu_cluster_x4)
SIM_CELLS := $(BUILD)/sim/cells.v
SIM_MODELS := model/ICGx1_ASAP7_75t_R.sv model/exu_fault_pkg.sv model/fakeregfile_32x46.sv
last_layout = $(lastword $(wildcard $(addprefix $(BUILD)/$(1)/,6_placed.odb 9_route.odb 10_final.odb)))
sim_netlist = $(firstword $(wildcard $(BUILD)/$(1)/10_final.v) $(BUILD)/$(1)/sim/netlist.v)
LANE_SIM_NETLIST = $(firstword $(wildcard $(LANE_VIEWS)/exu_lane.v) $(call sim_netlist,exu_lane))

$(SIM_CELLS): scripts/sim_cells.py $(SIM_MODELS)
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/sim_cells.py --kit $(PLATFORM_DIR)/verilog/stdcell --replace model/ICGx1_ASAP7_75t_R.sv --out $@

$(BUILD)/%/sim/netlist.v: FORCE
	@mkdir -p $(dir $@)
	@test -n "$(call last_layout,$*)" || (echo "$*: no layout to write a netlist from"; exit 1)
	@KIT_DIR=$(KIT) MACRO_LEFS="$(MACRO_LEFS_$*)" LAYOUT_DB=$(call last_layout,$*) SIM_NETLIST=$@ \
		$(PNR) scripts/write_sim_netlist.tcl > $(BUILD)/$*/sim/netlist.log 2>&1 || (tail -20 $(BUILD)/$*/sim/netlist.log; exit 1)
	@grep -h '^write_sim_netlist' $(BUILD)/$*/sim/netlist.log

# The chains of each configuration, a top's with the lanes' inside it. The recovery keeps the stitching, so the
# reports of the levels that it starts from serve it too.
SCAN_LANES := exu_lane exu_lane_lkg
SCAN_TOPS := exu_cluster exu_cluster_lkg
$(foreach config,$(SCAN_LANES),$(BUILD)/$(config)/sim/scan_chains.svh): $(LANE)/reports/scan_chains.txt scripts/scan_chains.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_chains.py --report $< --out $@

$(foreach config,$(SCAN_TOPS),$(BUILD)/$(config)/sim/scan_chains.svh): $(TOP)/reports/scan_chains.txt \
		$(LANE)/reports/scan_chains.txt scripts/scan_chains.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_chains.py --report $< --block-report $(LANE)/reports/scan_chains.txt --out $@

SCAN_DEFINES_exu_cluster := SCAN_TOP
SCAN_NETLISTS_exu_lane = $(call sim_netlist,exu_lane)
SCAN_NETLISTS_exu_cluster = $(LANE_SIM_NETLIST) $(call sim_netlist,exu_cluster)

scan-sim: scan-sim-exu_lane scan-sim-exu_cluster
scan-sim-exu_cluster: scan-sim-exu_lane

# Netlists written here from a layout are remade every time; a final netlist is taken as it stands
scan-sim-exu_lane: $(filter %/sim/netlist.v,$(SCAN_NETLISTS_exu_lane))
scan-sim-exu_cluster: $(filter %/sim/netlist.v,$(SCAN_NETLISTS_exu_cluster))
test-scan-sim: $(filter %/sim/netlist.v,$(call sim_netlist,exu_lane))

$(addprefix scan-sim-,exu_lane exu_cluster exu_lane_lkg exu_cluster_lkg exu_lane_x4 exu_cluster_x4): scan-sim-%: $(SIM_CELLS) $(BUILD)/%/sim/scan_chains.svh $(KIT)/views.tsv
	@mkdir -p $(BUILD)/$*/reports
	@echo "$*: scan shift on $(SCAN_NETLISTS_$*)"
	@$(call sim_gate,scan_shift_tb,$(BUILD)/$*/sim,$(SCAN_DEFINES_$*),tb/scan/scan_shift_tb.sv $(SIM_CELLS) \
		$(SIM_MODELS) $(SCAN_NETLISTS_$*),$(BUILD)/$*/sim/scan_shift.log); status=$$?; \
	{ echo "netlists: $(SCAN_NETLISTS_$*)"; grep -E '^(ok  |FAIL|PASS) ' $(BUILD)/$*/sim/scan_shift.log; } \
		> $(BUILD)/$*/reports/scan_sim.txt; \
	cat $(BUILD)/$*/reports/scan_sim.txt; \
	test $$status -eq 0 && grep -q '^PASS scan shift' $(BUILD)/$*/reports/scan_sim.txt \
		|| (tail -20 $(BUILD)/$*/sim/scan_shift.log; echo "$*: scan shift failed"; exit 1)

# The lane's netlist with one flop of a chain skipped must fail on that chain
BAD_SCAN := tests/cases/scan_sim_bad
test-scan-sim: $(SIM_CELLS) $(BUILD)/exu_lane/sim/scan_chains.svh
	@mkdir -p $(TEST_CHECKS)
	$(PYTHON) scripts/break_scan_chain.py --netlist $(call sim_netlist,exu_lane) --case $(BAD_SCAN)/rewire.txt \
		--out $(TEST_CHECKS)/scan_sim_bad.v
	$(call expect_failure,$(call sim_gate,scan_shift_tb,$(BUILD)/exu_lane/sim,,tb/scan/scan_shift_tb.sv \
		$(SIM_CELLS) $(SIM_MODELS) $(TEST_CHECKS)/scan_sim_bad.v,$(TEST_CHECKS)/scan_sim_bad.log),scan_sim_bad,chain 2 core_clk)

# Four-state runs of the RTL from an unknown start: no control output may be unknown once reset has ended
.PHONY: xprop-sim test-xprop-sim
XPROP_MODELS := model/exu_fault_pkg.sv model/fakeregfile_32x46.sv model/ICGx1_ASAP7_75t_R.sv
XPROP_BENCH_exu_cluster := exu_xprop_tb
XPROP_BENCH_exu_lane := exu_lane_xprop_tb

xprop-sim: $(TOP)/reports/xprop_sim.txt $(LANE)/reports/xprop_sim.txt

# The top with the sleep controller's asleep flags unreset must fail on pm_pdn_req
BAD_XPROP := tests/cases/xprop_sim_bad
XPROP_BAD_RTL := $(TEST_CHECKS)/xprop_bad
test-xprop-sim:
	@rm -rf $(XPROP_BAD_RTL) && mkdir -p $(XPROP_BAD_RTL)
	sed -f $(BAD_XPROP)/exu_sleep.sed $(RTL_DIR)/exu_sleep.sv > $(XPROP_BAD_RTL)/exu_sleep.sv
	@test "$$(diff $(RTL_DIR)/exu_sleep.sv $(XPROP_BAD_RTL)/exu_sleep.sv | grep -c '^<')" = 1 \
		|| (echo "test-xprop-sim: the edit did not remove exactly one line"; exit 1)
	$(call expect_failure,$(call sim_bench,exu_xprop_tb,,,$(subst $(RTL_DIR)/exu_sleep.sv,$(XPROP_BAD_RTL)/exu_sleep.sv,$(RTL)) \
		$(XPROP_MODELS) tb/xprop/exu_xprop_tb.sv,$(TEST_CHECKS)/xprop_sim_bad.log),xprop_sim_bad,pm_pdn_req is unknown)

# Checks on the final layouts, at the slow and fast corners in both modes. Like the checks above they start no
# stage, so a missing layout, netlist or SPEF fails them.
.PHONY: check-clocks flat-timing placed-parasitics signoff signoff-checks test-check-clocks test-flat-timing test-signoff-scripts
FINAL_STAGE ?= 10_final
FINAL_CORNERS := SS FF
FINAL_MODES := func shift
CHECK_CLOCKS_OPTIONS ?= --require-slew-limit

# Clock arrivals, skew at port registers, insertion delay, clock-tree slew and utilization of each level
check-clocks: check-clocks-exu_lane check-clocks-exu_cluster
check-clocks-%: $(KIT)/views.tsv
	@mkdir -p $(BUILD)/$*/measure $(BUILD)/$*/reports
	@for mode in $(FINAL_MODES); do for corner in $(FINAL_CORNERS); do \
		echo "$*: clocks in $$mode at $$corner"; \
		KIT_DIR=$(KIT) THREADS=$(THREADS) CORNER=$$corner MACRO_LEFS="$(MACRO_LEFS_$*)" \
		MACRO_LIBS="$(subst _SS,_$$corner,$(MACRO_LIBS_$*))" LAYOUT=$(BUILD)/$*/$(FINAL_STAGE).odb \
		SPEF=$(BUILD)/$*/$(FINAL_STAGE)_$$corner.spef SDC=constraints/$(call design_of,$*)/$$mode.sdc \
		OUT=$(BUILD)/$*/measure/clocks_$${mode}_$$corner.tsv $(PNR) flow/measure_clocks.tcl \
		> $(BUILD)/$*/measure/clocks_$${mode}_$$corner.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/measure/clocks_$${mode}_$$corner.log; echo "FAIL clocks: $* not measured"; exit 1; }; \
	done; done
	$(PYTHON) scripts/check_clocks.py --level $(call design_of,$*) --settings $(or $(firstword $(SETTINGS_$*)),flow/route_settings.tcl) --out $(BUILD)/$*/reports/clocks.txt \
		$(foreach mode,$(FINAL_MODES),--sdc $(mode):constraints/$(call design_of,$*)/$(mode).sdc \
		$(foreach corner,$(FINAL_CORNERS),--table $(mode):$(corner):$(BUILD)/$*/measure/clocks_$(mode)_$(corner).tsv)) \
		$(CHECK_CLOCKS_OPTIONS)

# The top timed flat, each lane copy from the lane's final netlist and SPEF, against the top on the lane views
FLAT_DIR ?= $(TOP)
FLAT_LANE ?= $(LANE)
flat-timing: $(KIT)/views.tsv
	@mkdir -p $(FLAT_DIR)/measure $(FLAT_DIR)/reports
	@for mode in $(FINAL_MODES); do for corner in $(FINAL_CORNERS); do for kind in flat views; do \
		echo "$(notdir $(FLAT_DIR)): $$kind timing in $$mode at $$corner"; \
		KIT_DIR=$(KIT) THREADS=$(THREADS) CORNER=$$corner KIND=$$kind TOP=exu_cluster LANE_MODULE=exu_lane \
		MACRO_LIBS=$(FAKERAM_LIB) TOP_NETLIST=$(FLAT_DIR)/$(FINAL_STAGE).v TOP_SPEF=$(FLAT_DIR)/$(FINAL_STAGE)_$$corner.spef \
		LANE_NETLIST=$(FLAT_LANE)/$(FINAL_STAGE).v LANE_SPEF=$(FLAT_LANE)/$(FINAL_STAGE)_$$corner.spef \
		LANE_LIBS=$(FLAT_LANE)/views/exu_lane_$$corner.lib SDC=constraints/exu_cluster/$$mode.sdc \
		OUT=$(FLAT_DIR)/measure/timing_$${kind}_$${mode}_$$corner.tsv $(PNR) flow/flat_timing.tcl \
		> $(FLAT_DIR)/measure/timing_$${kind}_$${mode}_$$corner.log 2>&1 \
		|| { tail -20 $(FLAT_DIR)/measure/timing_$${kind}_$${mode}_$$corner.log; echo "FAIL flat timing: not timed"; exit 1; }; \
	done; done; done
	$(PYTHON) scripts/check_flat_timing.py --out $(FLAT_DIR)/reports/flat_timing.txt \
		$(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(foreach kind,flat views, \
		--table $(mode):$(corner):$(kind):$(FLAT_DIR)/measure/timing_$(kind)_$(mode)_$(corner).tsv)))

# The placed top's netlist and placement estimates, which can stand in for its final ones until it is routed
placed-parasitics: $(KIT)/views.tsv
	@mkdir -p $(TOP)/measure
	KIT_DIR=$(KIT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS_exu_cluster)" \
		MACRO_LIBS="$(MACRO_LIBS_exu_cluster)" LAYOUT=$(TOP)/6_placed.odb SDC=constraints/exu_cluster/func.sdc \
		OUT_SPEF=$(TOP)/measure/placed.spef OUT_NETLIST=$(TOP)/measure/placed.v $(PNR) flow/placed_parasitics.tcl \
		> $(TOP)/measure/placed_parasitics.log 2>&1 || (tail -20 $(TOP)/measure/placed_parasitics.log; exit 1)

# Every project check on the final layouts, one line each
SIGNOFF_SIMULATIONS ?= scan-sim xprop-sim
SIGNOFF_CHECKS := vt-report check-refill check-floorplan check-clocks flat-timing check-views check-abstract \
	$(SIGNOFF_SIMULATIONS)
signoff-checks:
	@mkdir -p $(BUILD)/signoff_checks
	@failed=0; for check in $(SIGNOFF_CHECKS) $(SIGNOFF_CHECKS_LKG) $(SIGNOFF_CHECKS_X4); do \
		if $(MAKE) -k --no-print-directory $$check > $(BUILD)/signoff_checks/$$check.log 2>&1; then echo "PASS $$check"; \
		else echo "FAIL $$check (see $(BUILD)/signoff_checks/$$check.log)"; failed=1; fi; \
	done; exit $$failed

# Both levels to GDS and their leakage recovery, the four-lane derivative's two levels, the whole sign-off run on
# each of the six configurations, each top after the lane whose verdict it reads, and the project's own checks.
# Each step runs even when one before it fails,
# and any failure fails the target. SIGNOFF_FLAGS=--record renews runs/signoff.csv, and --release holds each run to
# the release bars.
SIGNOFF_FLAGS ?=
signoff: bench-src gds route top-route lkg-signoff-inputs x4-signoff-inputs
	@status=0; \
	$(SIGNOFF) run signoff/exu_lane.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/exu_lane || status=1; \
	$(SIGNOFF) run signoff/exu_cluster.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/exu_cluster || status=1; \
	$(SIGNOFF) run signoff/exu_lane_lkg.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/exu_lane_lkg || status=1; \
	$(SIGNOFF) run signoff/exu_cluster_lkg.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/exu_cluster_lkg || status=1; \
	$(SIGNOFF) run signoff/exu_lane_x4.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/exu_lane_x4 || status=1; \
	$(SIGNOFF) run signoff/exu_cluster_x4.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/exu_cluster_x4 || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

# The top-level testbench must reject a load buffer that reports empty while a short load is read out, and a
# store data register that reloads without a beat. Each case edits one line of a copy of the RTL.
BAD_BENCH := tests/cases/bench_bad
BENCH_BAD_RTL := $(TEST_CHECKS)/bench_bad
BENCH_FILES := model/exu_fault_pkg.sv model/fakeregfile_32x46.sv model/ICGx1_ASAP7_75t_R.sv model/exu_ref_pkg.sv tb/exu_tb.sv
BENCH_BAD = $(call bench_failures,$(call sim_bench,exu_tb,$(SRC)/tb,,$(subst $(RTL_DIR)/$(2).sv,$(BENCH_BAD_RTL)/$(2).sv,$(RTL)) \
	$(SRC_BENCH_FILES) +test=$(1),$(TEST_CHECKS)/bench_$(2).log),$(TEST_CHECKS)/bench_$(2).log)
.PHONY: test-bench
test-bench: $(SRC)/patched.txt
	@rm -rf $(BENCH_BAD_RTL) && mkdir -p $(BENCH_BAD_RTL)
	@for unit in exu_lsu_load exu_lsu_store; do \
		sed -f $(BAD_BENCH)/$$unit.sed $(RTL_DIR)/$$unit.sv > $(BENCH_BAD_RTL)/$$unit.sv; \
		test "$$(diff $(RTL_DIR)/$$unit.sv $(BENCH_BAD_RTL)/$$unit.sv | grep -c '^<')" = 1 \
			|| { echo "test-bench: the edit of $$unit did not change exactly one line"; exit 1; }; \
	done
	$(call expect_failure,$(call BENCH_BAD,links,exu_lsu_load),bench_load_empty,link reset 0 cycles after the last beat of a 1-element load)
	$(call expect_failure,$(call BENCH_BAD,workload,exu_lsu_store),bench_store_data,lsu_st_data changed)

# Bad cases of the clock and flat timing checks
BAD_CLOCKS := tests/cases/check_clocks_bad
BAD_FLAT := tests/cases/check_flat_timing_bad
CLOCKS_MEASURE = KIT_DIR=$(KIT) THREADS=2 CORNER=SS MACRO_LEFS= MACRO_LIBS= LAYOUT=$(BAD_CLOCKS)/late.def \
	SPEF=$(BAD_CLOCKS)/$(2) SDC=$(BAD_CLOCKS)/$(3) OUT=$(TEST_CHECKS)/$(1).tsv $(PNR) flow/measure_clocks.tcl \
	> $(TEST_CHECKS)/$(1).log 2>&1 || (tail -20 $(TEST_CHECKS)/$(1).log; exit 1)
CLOCKS_BAD = $(PYTHON) scripts/check_clocks.py --level $(2) --main-clock clk --settings $(or $(4),flow/route_settings.tcl) \
	--table func:SS:$(TEST_CHECKS)/$(1).tsv --sdc func:$(BAD_CLOCKS)/$(3) --out $(TEST_CHECKS)/$(1).txt
FLAT_BAD = $(PYTHON) scripts/check_flat_timing.py --out $(TEST_CHECKS)/flat_timing_bad.txt \
	$(if $(1),--table func:FF:flat:$(BAD_FLAT)/$(1)) --table func:FF:views:$(BAD_FLAT)/views.tsv

test-check-clocks: $(KIT)/views.tsv
	@mkdir -p $(TEST_CHECKS)
	@$(call CLOCKS_MEASURE,clocks_plain,late.spef,plain.sdc)
	@$(call CLOCKS_MEASURE,clocks_limit,late.spef,limit.sdc)
	@$(call CLOCKS_MEASURE,clocks_partial,partial.spef,plain.sdc)
	$(call expect_failure,$(call CLOCKS_BAD,clocks_plain,clock_late,plain.sdc),clocks_port_skew,port skew: func SS clk)
	$(call expect_failure,$(call CLOCKS_BAD,clocks_plain,exu_lane,plain.sdc,$(BAD_CLOCKS)/route_settings.tcl),clocks_insertion,insertion: func SS clk)
	$(call expect_failure,$(call CLOCKS_BAD,clocks_limit,clock_late,limit.sdc),clocks_slew,clock slew: func SS)
	$(call expect_failure,$(call CLOCKS_BAD,clocks_plain,clock_late,plain.sdc) --require-slew-limit,clocks_no_limit,clock slew: func SDC)
	$(call expect_failure,$(call CLOCKS_BAD,clocks_partial,clock_late,plain.sdc),clocks_partial,parasitics: func SS)

test-flat-timing:
	@mkdir -p $(TEST_CHECKS)
	$(call expect_failure,$(call FLAT_BAD,hold.tsv),flat_hold,hold: func FF core_clk)
	$(call expect_failure,$(call FLAT_BAD,unannotated.tsv),flat_unannotated,parasitics: func FF flat g_lane)
	$(call expect_failure,$(call FLAT_BAD,),flat_missing,table: func FF)

test-signoff-scripts: test-check-clocks test-flat-timing

# Sources of the testbench runs (SRC, set at the top): a copy of rtl/, tb/ and model/ with the testbench patches
# applied, since the locked testbench stays as it is. Release 1.1's patch checks the sleep request and ID that its
# RTL change brought, and the mends patch adds the link flush and configuration image tests.
BENCH_PATCHES := eco/release_1.1_bench.patch eco/mends_bench.patch
SRC_RTL := $(patsubst $(RTL_DIR)/%,$(SRC)/rtl/%,$(RTL))
SRC_SOURCES = $(RTL) $(sort $(wildcard tb/*.sv tb/*.svh tb/*/*.sv model/*.sv)) $(BENCH_PATCHES)

$(BUILD)/src.stamp: FORCE
	$(call stamp,$@,$(SRC_SOURCES))

$(SRC)/patched.txt: $(BUILD)/src.stamp
	@rm -rf $(SRC) && mkdir -p $(SRC)
	@cp -r $(RTL_DIR) tb model $(SRC)/
	@for patch in $(BENCH_PATCHES); do \
		patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(SRC) < $$patch > $(BUILD)/src_patch.log 2>&1 \
			|| { cat $(BUILD)/src_patch.log; echo "bench-src: $$patch does not apply"; exit 1; }; \
		cat $(BUILD)/src_patch.log; \
	done
	@printf '%s\n' $(BENCH_PATCHES) > $@

.PHONY: bench-src
bench-src: $(SRC)/patched.txt

# Release 1.1's bench patch must reject release 1.0's sleep request and ID, in the top bench and in the ring unit
# bench. Release 1.0's RTL is the RTL with release 1.1's change taken out.
RELEASE_1_0_RTL := $(TEST_CHECKS)/release_1.0/rtl
RELEASE_1_0_FILES = $(patsubst $(RTL_DIR)/%,$(RELEASE_1_0_RTL)/%,$(RTL))
SRC_BENCH_FILES := $(addprefix $(SRC)/,$(BENCH_FILES))
ECO_BENCH_OLD = $(call bench_failures,$(call sim_bench,exu_tb,$(SRC)/tb,,$(RELEASE_1_0_FILES) $(SRC_BENCH_FILES) \
	+test=$(1),$(TEST_CHECKS)/$(2).log),$(TEST_CHECKS)/$(2).log)
ECO_RING_OLD = ($(call sim_unit,exu_ring_tb,$(RELEASE_1_0_RTL)/exu_pkg.sv $(subst $(RTL_DIR)/,$(RELEASE_1_0_RTL)/,$(UNIT_FILES_exu_ring_tb)) \
	$(SRC)/tb/unit/exu_ring_tb.sv,$(TEST_CHECKS)/$(1).log); \
	status=$$?; sed -n 's/^FAIL at [0-9]* ps: /FAIL /p' $(TEST_CHECKS)/$(1).log; exit $$status)

.PHONY: test-eco-bench
test-eco-bench: $(SRC)/patched.txt
	@rm -rf $(RELEASE_1_0_RTL) && mkdir -p $(dir $(RELEASE_1_0_RTL)) && cp -r $(RTL_DIR) $(RELEASE_1_0_RTL)
	@patch -R -p2 --fuzz=0 --no-backup-if-mismatch -d $(RELEASE_1_0_RTL) < eco/release_1.1_rtl.patch > $(TEST_CHECKS)/release_1.0.log 2>&1 \
		|| { cat $(TEST_CHECKS)/release_1.0.log; echo "test-eco-bench: release 1.1's change does not come out of the RTL"; exit 1; }
	$(call expect_failure,$(call ECO_BENCH_OLD,sleep,eco_bench_first_cycle_run),eco_bench_first_cycle,wake request in S+1 of a sleep of unit 0 (operation): pm_pdn_req 01000)
	$(call expect_failure,$(call ECO_BENCH_OLD,sleep,eco_bench_second_cycle_run),eco_bench_second_cycle,wake request in S+2 of a sleep of unit 0 (operation): pm_pdn_req 01100)
	$(call expect_failure,$(call ECO_BENCH_OLD,sleep,eco_bench_sleep_delay_run),eco_bench_sleep_delay,sleep delay of unit 0 beyond its break-even count: got 5)
	$(call expect_failure,$(call ECO_BENCH_OLD,sleep,eco_bench_enable_run),eco_bench_enable,sleep of unit 0 after a wake by SLEEP_EN: got 402)
	$(call expect_failure,$(call ECO_BENCH_OLD,sleep,eco_bench_reset_run),eco_bench_reset,sleep of unit 0 after a core reset)
	$(call expect_failure,$(call ECO_BENCH_OLD,ring,eco_bench_id_run),eco_bench_id,ring register 00 reads 0e11)
	$(call expect_failure,$(call ECO_RING_OLD,eco_ring_id_run),eco_ring_id,ID answer)

# Leakage recovery at both levels of the two-lane release: LVT cells take their RVT twins where slack allows, on
# each level's routed database before fill, with every wire, place and clock cell kept. The lane recovers first, and the top
# then recovers timed against the recovered lane.
LANE_LKG := $(BUILD)/exu_lane_lkg
TOP_LKG := $(BUILD)/exu_cluster_lkg
LANE_LKG_VIEWS := $(LANE_LKG)/views
MACRO_LEFS_exu_cluster_lkg := $(LANE_LKG_VIEWS)/exu_lane.lef
MACRO_LIBS_exu_cluster_lkg := $(LANE_LKG_VIEWS)/exu_lane_SS.lib
CHILD_GDS_exu_cluster_lkg := $(LANE_LKG_VIEWS)/exu_lane.gds
$(eval $(call derived_rules,exu_lane_lkg,$(LANE_LKG),exu_lane))
$(eval $(call derived_rules,exu_cluster_lkg,$(TOP_LKG),exu_cluster))

# Each LVT cell of the kit with its RVT twin, whose abstract differs only in its Vt implant layers
$(KIT)/vt_twins.tsv: $(KIT)/views.tsv scripts/vt_twins.py
	$(PYTHON) scripts/vt_twins.py --views $< --out $@

# The recovery decides in a session with the layout's parasitics, and its swaps are then made on a fresh copy of
# the start, since extraction drops the router's patches from the database in memory
RECOVER_FLOW := flow/recover.tcl flow/recover_settings.tcl flow/cell_classes.tcl scripts/cell_classes.tsv $(ROUTE_FLOW) $(PNR_OPTIONS) \
	flow/common.tcl flow/settings.tcl flow/kit.tcl
define recover_rules
$(2)/recover.stamp: $(2)/start.odb $(KIT)/vt_twins.tsv $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) FORCE
	$$(call stamp,$$@,$(2)/start.odb $(KIT)/vt_twins.tsv $(RECOVER_FLOW) \
		$(foreach mode,$(ROUTED_MODES),constraints/$(3)/$(mode).sdc) $(MACRO_LEFS_$(1)) \
		$(foreach corner,SS FF,$(subst _SS,_$(corner),$(MACRO_LIBS_$(1)))))

$(2)/recover/swaps.tsv: $(2)/recover.stamp
	@echo "$(1): recovery"
	@mkdir -p $(2)/reports
	@start=$$$$(date +%s); $$($(1)_ENV) RECOVER_START=$(2)/start.odb RECOVER_TWINS=$(KIT)/vt_twins.tsv \
		$(PNR) flow/recover.tcl > $(2)/recover.log 2>&1 \
		&& echo "recover: $$$$(( $$$$(date +%s) - start )) s" > $(2)/reports/recover_time.txt \
		|| (tail -30 $(2)/recover.log; exit 1)
	@cat $(2)/reports/recovery.txt $(2)/reports/recover_time.txt

$(2)/9_route.odb: $(2)/recover/swaps.tsv flow/recover_apply.tcl
	@$$($(1)_ENV) RECOVER_START=$(2)/start.odb $(PNR) flow/recover_apply.tcl > $(2)/recover_apply.log 2>&1 \
		|| (tail -30 $(2)/recover_apply.log; exit 1)
	@grep -h '^recover:' $(2)/recover_apply.log

.PHONY: $(1)-recover
$(1)-recover: $(foreach mode,$(ROUTED_MODES),$(2)/reports/final_timing_$(mode).txt) $(2)/$(3).gds \
	$(addprefix $(2)/views/$(3),.lef .gds .v .sdc $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))
endef
$(eval $(call recover_rules,exu_lane_lkg,$(LANE_LKG),exu_lane))
$(eval $(call recover_rules,exu_cluster_lkg,$(TOP_LKG),exu_cluster))

# The top's recovery times the recovered lane
$(TOP_LKG)/recover.stamp: $(LANE_LKG_VIEWS)/exu_lane_FF.lib

# The lane's LVT implant before and after the recovery, for r19
doc/images/exu_lane_lvt.png: $(LANE)/exu_lane.gds $(LANE_LKG)/exu_lane.gds scripts/vt_picture.py
	$(KLAYOUT_PYTHON) scripts/vt_picture.py --gds "release 1.0:$(LANE)/exu_lane.gds" \
		--gds "release 1.2:$(LANE_LKG)/exu_lane.gds" --top exu_lane --width 900 --out $@
pictures: doc/images/exu_lane_lvt.png

# What the recovered levels' sign-off runs read
.PHONY: lkg-signoff-inputs
lkg-signoff-inputs: bench-src $(TOP)/synth/netlist.v exu_lane_lkg-recover exu_cluster_lkg-recover

# The estimate that the recovery's target was derived from, ahead of any recovery: every LVT cell's slack and the
# delay of its twin on the routed levels before recovery, each endpoint's worst path, and each instance's leakage
# from `make leakage` on them
ESTIMATE := $(BUILD)/recovery_estimate
RECOVERY_GUARD = $(shell sed -n 's/^set recovery_guard \([0-9.]*\)$$/\1/p' flow/recover_settings.tcl)
.PHONY: recovery-estimate
recovery-estimate: $(KIT)/vt_twins.tsv
	@test -n "$(RECOVERY_GUARD)" || (echo "recovery-estimate: no guard band in flow/recover_settings.tcl"; exit 1)
	@mkdir -p $(ESTIMATE)/exu_lane $(ESTIMATE)/exu_cluster
	$(exu_lane_ENV) LEVEL_DIR=$(ESTIMATE)/exu_lane PNR_OPTIONS=$(PNR_OPTIONS) RECOVER_START=$(LANE)/9_route.odb \
		RECOVER_TWINS=$(KIT)/vt_twins.tsv RECOVER_MEASURE_ONLY=1 $(PNR) flow/recover.tcl > $(ESTIMATE)/exu_lane.log 2>&1 \
		|| (tail -20 $(ESTIMATE)/exu_lane.log; exit 1)
	$(exu_cluster_ENV) LEVEL_DIR=$(ESTIMATE)/exu_cluster PNR_OPTIONS=$(PNR_OPTIONS) RECOVER_START=$(TOP)/9_route.odb \
		RECOVER_TWINS=$(KIT)/vt_twins.tsv RECOVER_MEASURE_ONLY=1 $(PNR) flow/recover.tcl > $(ESTIMATE)/exu_cluster.log 2>&1 \
		|| (tail -20 $(ESTIMATE)/exu_cluster.log; exit 1)
	$(PYTHON) scripts/recovery_estimate.py --twins $(KIT)/vt_twins.tsv --guard $(RECOVERY_GUARD) --out $(ESTIMATE)/estimate.txt \
		--level exu_lane:$(LANES):$(ESTIMATE)/exu_lane/recover/cells.tsv:$(ESTIMATE)/exu_lane/recover/paths.tsv:$(TOP)/leakage/exu_lane_SS.tsv:$(TOP)/leakage/exu_lane_TT.tsv \
		--level exu_cluster:1:$(ESTIMATE)/exu_cluster/recover/cells.tsv:$(ESTIMATE)/exu_cluster/recover/paths.tsv:$(TOP)/leakage/exu_cluster_SS.tsv:$(TOP)/leakage/exu_cluster_TT.tsv

# Standard-cell leakage of the recovered block at SS, held to the target derived in r19 before the first recovery
LEAKAGE_TARGET_SS := 290.50
.PHONY: leakage-lkg
leakage-lkg:
	@$(MAKE) --no-print-directory leakage LEAKAGE_LANE=$(LANE_LKG) LEAKAGE_TOP=$(TOP_LKG) LEAKAGE_MAX=SS:block_cells:$(LEAKAGE_TARGET_SS)

# The project's checks on the recovered layouts: Vt mix over each level's netlists, recovered stages and GDS,
# clocks, flat timing with the recovered lanes, views, abstracts, scan shift and the leakage target. The RTL is that
# of the levels that they recover, whose four-state runs stand.
.PHONY: vt-report-lkg flat-timing-lkg
vt-report-lkg: $(KIT)/views.tsv
	@mkdir -p $(LANE_LKG)/reports $(TOP_LKG)/reports
	@status=0; \
	$(call vt_report,exu_lane_lkg,$(LANE_LKG)/10_final.def,$(call derived_vt_sources,exu_lane_lkg,$(LANE)/synth/netlist.v),$(FAKERAM_LEF)) \
		|| status=1; \
	$(call vt_report,exu_cluster_lkg,$(TOP_LKG)/10_final.def,$(call derived_vt_sources,exu_cluster_lkg,$(TOP)/synth/netlist.v),$(LANE_LKG_VIEWS)/exu_lane.lef) \
		|| status=1; \
	exit $$status

flat-timing-lkg:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(TOP_LKG) FLAT_LANE=$(LANE_LKG)

SCAN_DEFINES_exu_cluster_lkg := SCAN_TOP
SCAN_NETLISTS_exu_lane_lkg = $(LANE_LKG)/10_final.v
SCAN_NETLISTS_exu_cluster_lkg = $(LANE_LKG_VIEWS)/exu_lane.v $(TOP_LKG)/10_final.v

SIGNOFF_CHECKS_LKG := vt-report-lkg check-clocks-exu_lane_lkg check-clocks-exu_cluster_lkg flat-timing-lkg \
	check-views-exu_lane_lkg check-views-exu_cluster_lkg check-abstract-exu_lane_lkg check-abstract-exu_cluster_lkg \
	scan-sim-exu_lane_lkg scan-sim-exu_cluster_lkg leakage-lkg

# The four-lane derivative: the RTL built with EXU_LANES=4, in folders of its own, with the lane's views kept apart from the two-lane ones. Its settings file holds what differs at four lanes.
LANE_X4 := $(BUILD)/exu_lane_x4
TOP_X4 := $(BUILD)/exu_cluster_x4
LANE_X4_VIEWS := $(LANE_X4)/views
X4_DEFINES := EXU_LANES=4
$(foreach config,exu_lane_x4 exu_cluster_x4,$(eval DEFINES_$(config) := $(X4_DEFINES)) \
	$(eval LANES_$(config) := 4) $(eval SETTINGS_$(config) := flow/settings_x4.tcl $(if $(findstring lane,$(config)),,flow/settings_x4_top.tcl)) \
	$(eval TRIAL_AREA_$(config) := $(TOP_X4)/trial/area.txt) $(eval LANE_RECORD_$(config) := $(LANE_X4)/reports/floorplan.tcl))
MACRO_LEFS_exu_lane_x4 := $(FAKERAM_LEF)
MACRO_LIBS_exu_lane_x4 := $(FAKERAM_LIB)
OPEN_LAYER_exu_lane_x4 := $(OPEN_LAYER_exu_lane)
SUPPLY_LAYER_exu_lane_x4 := $(OPEN_LAYER_exu_lane)
MACRO_LEFS_exu_cluster_x4 := $(LANE_X4_VIEWS)/exu_lane.lef
MACRO_LIBS_exu_cluster_x4 := $(LANE_X4_VIEWS)/exu_lane_SS.lib
CHILD_GDS_exu_cluster_x4 := $(LANE_X4_VIEWS)/exu_lane.gds
BOXES_exu_cluster_x4 := exu_lane
SUPPLY_LAYER_exu_cluster_x4 := M9
$(foreach config,exu_lane_x4 exu_cluster_x4,$(eval XPROP_DEFINES_$(config) := $(X4_DEFINES)))

$(eval $(call level_rules,exu_lane_x4,exu_lane))
$(eval $(call level_rules,exu_cluster_x4,exu_cluster))

# The top's trial synthesis with the lanes as empty boxes, whose cell area the lane's floorplan reads
$(TOP_X4)/trial.stamp: $(TOP_X4)/rtl.txt $(TOP_X4)/defines.txt $(KIT)/views.tsv FORCE
	$(call stamp,$@,$(RTL) $(TOP_X4)/rtl.txt $(TOP_X4)/defines.txt $(SYNTH_SCRIPT) flow/settings.tcl flow/kit.tcl constraints/exu_cluster/func.sdc)

$(TOP_X4)/trial/area.txt: $(TOP_X4)/trial.stamp
	@mkdir -p $(dir $@)
	$(SYNTH) $(SYNTH_SCRIPT) exu_cluster exu_cluster $(TOP_X4)/trial/netlist.v constraints/exu_cluster/func.sdc $(THREADS) \
		$(TOP_X4)/rtl.txt $(KIT) "" exu_lane "$(X4_DEFINES)" > $(TOP_X4)/trial/log.txt 2>&1 || (tail -20 $(TOP_X4)/trial/log.txt; exit 1)
	@grep -h 'FLOW-040' $(TOP_X4)/trial/log.txt

# Stages
$(eval $(call stage_rule,exu_lane_x4,1_floorplan,$$(exu_lane_x4_DIR)/synth/netlist.v $(TOP_X4)/trial/area.txt))
$(eval $(call stage_rule,exu_cluster_x4,1_floorplan,$$(exu_cluster_x4_DIR)/synth/netlist.v $(LANE_X4)/reports/floorplan.tcl))
$(LANE_X4)/reports/floorplan.tcl: $(LANE_X4)/1_floorplan.odb
$(foreach config,exu_lane_x4 exu_cluster_x4,$(eval $(call stage_rule,$(config),2_scan,$$($(config)_DIR)/1_floorplan.odb)) \
	$(eval $(call stage_rule,$(config),3_power,$$($(config)_DIR)/2_scan.odb)) \
	$(eval $(call stage_rule,$(config),4_global,$$($(config)_DIR)/3_power.odb)) \
	$(eval $(call stage_rule,$(config),5_stitch,$$($(config)_DIR)/4_global.odb)) \
	$(eval $(call stage_rule,$(config),6_placed,$$($(config)_DIR)/5_stitch.odb)))
$(eval $(call route_stage_rule,exu_lane_x4,7_cts,$(LANE_X4)/6_placed.odb))
STAGE_SCRIPT_7_cts := cts_top
$(eval $(call route_stage_rule,exu_cluster_x4,7_cts,$(TOP_X4)/6_placed.odb $(LANE_X4_VIEWS)/exu_lane_SS.lib $(LANE_X4_VIEWS)/exu_lane_FF.lib))
STAGE_SCRIPT_7_cts := cts
$(foreach config,exu_lane_x4 exu_cluster_x4,$(eval $(call route_stage_rule,$(config),8_grt,$$($(config)_DIR)/7_cts.odb)) \
	$(eval $(call route_stage_rule,$(config),9_route,$$($(config)_DIR)/8_grt.odb)) \
	$(eval $(call route_stage_rule,$(config),10_final,$$($(config)_DIR)/9_route.odb)))
$(foreach config,exu_lane_x4 exu_cluster_x4,$(eval $(call config_rules,$(config),$(BUILD)/$(config),$(DESIGN_$(config)))))

# Timing at placement
$(LANE_X4)/reports/timing.txt $(TOP_X4)/reports/timing.txt: $(BUILD)/%/reports/timing.txt: $(BUILD)/%/6_placed.odb flow/report.tcl
	@echo "$*: timing report"
	@$($*_ENV) $(PNR) flow/report.tcl > $(BUILD)/$*/report.log 2>&1 || (tail -30 $(BUILD)/$*/report.log; exit 1)
	@cat $(BUILD)/$*/reports/timing.txt

.PHONY: synth-x4 place-x4 lane-x4-route top-x4-route gds-x4 x4-signoff-inputs
synth-x4: $(LANE_X4)/synth/netlist.v $(TOP_X4)/synth/netlist.v
place-x4: $(LANE_X4)/reports/timing.txt $(TOP_X4)/reports/timing.txt
LANE_X4_HANDOFF := $(addprefix $(LANE_X4_VIEWS)/exu_lane,.lef .gds .v .sdc $(foreach corner,$(CORNERS),_$(corner).lib) _SS.spef _FF.spef)
lane-x4-route: $(foreach mode,$(ROUTED_MODES),$(LANE_X4)/reports/final_timing_$(mode).txt) $(LANE_X4_HANDOFF)
top-x4-route: $(foreach mode,$(ROUTED_MODES),$(TOP_X4)/reports/final_timing_$(mode).txt) \
	$(addprefix $(TOP_X4)/views/exu_cluster,.lef .gds .v .sdc $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
	$(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))
gds-x4: $(LANE_X4)/exu_lane.gds $(TOP_X4)/exu_cluster.gds
x4-signoff-inputs: bench-src x4-src synth-x4 lane-x4-route top-x4-route gds-x4

# Trial top of the derivative, before the lane is fixed: the four-lane top floorplanned, placed and given a clock tree
# with the lanes as boxes. A box has the lane's outline, pins and straps from its power stage, and a timing view
# from its port budgets and an assumed tree, the two-lane lane's as the top read it in release 1.0 (integration
# notes). Its worst paths and tree set the lane's insertion limit.
TRIAL_X4 := $(BUILD)/exu_cluster_x4_trial
BOX_X4 := $(TRIAL_X4)/box
BOX_INSERTION := 211.7
BOX_BUDGET := 300
DEFINES_exu_cluster_x4_trial := $(X4_DEFINES)
LANES_exu_cluster_x4_trial := 4
SETTINGS_exu_cluster_x4_trial := flow/settings_x4.tcl flow/settings_x4_top.tcl
TRIAL_AREA_exu_cluster_x4_trial := $(TOP_X4)/trial/area.txt
LANE_RECORD_exu_cluster_x4_trial := $(LANE_X4)/reports/floorplan.tcl
MACRO_LEFS_exu_cluster_x4_trial := $(BOX_X4)/exu_lane.lef
MACRO_LIBS_exu_cluster_x4_trial := $(BOX_X4)/exu_lane_SS.lib
BOXES_exu_cluster_x4_trial := exu_lane
$(eval $(call level_rules,exu_cluster_x4_trial,exu_cluster))

$(BOX_X4)/exu_lane.lef: $(LANE_X4)/3_power.odb flow/lane_box.tcl scripts/abstract_open_layer.py
	@mkdir -p $(BOX_X4)/abstract
	@$(exu_lane_x4_ENV) ABSTRACT_BLOCKED=$(BOX_X4)/abstract/blocked.lef ABSTRACT_SHAPES=$(BOX_X4)/abstract/shapes.lef \
		$(PNR) flow/lane_box.tcl > $(BOX_X4)/abstract.log 2>&1 || (tail -30 $(BOX_X4)/abstract.log; exit 1)
	$(PYTHON) scripts/abstract_open_layer.py --blocked $(BOX_X4)/abstract/blocked.lef --shapes $(BOX_X4)/abstract/shapes.lef \
		--open-layer $(OPEN_LAYER_exu_lane) --out $@

$(foreach corner,$(CORNERS),$(BOX_X4)/exu_lane_$(corner).lib): $(BOX_X4)/exu_lane_%.lib: $(LANE_X4)/synth/netlist.v \
		$(LANE_X4)/reports/floorplan.tcl scripts/lane_box.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/lane_box.py --netlist $< --module exu_lane --clock core_clk --corner $* --insertion $(BOX_INSERTION) \
		--input-budget $(BOX_BUDGET) --output-budget $(BOX_BUDGET) \
		--area $$(awk '{for (i = 1; i < NF; i++) if ($$i == "die_width") w = $$(i + 1); else if ($$i == "die_height") h = $$(i + 1)} END {print w * h}' $(LANE_X4)/reports/floorplan.tcl) \
		--out $@

$(eval $(call stage_rule,exu_cluster_x4_trial,1_floorplan,$$(exu_cluster_x4_trial_DIR)/synth/netlist.v $(LANE_X4)/reports/floorplan.tcl))
$(eval $(call stage_rule,exu_cluster_x4_trial,2_scan,$(TRIAL_X4)/1_floorplan.odb))
$(eval $(call stage_rule,exu_cluster_x4_trial,3_power,$(TRIAL_X4)/2_scan.odb))
$(eval $(call stage_rule,exu_cluster_x4_trial,4_global,$(TRIAL_X4)/3_power.odb))
$(eval $(call stage_rule,exu_cluster_x4_trial,5_stitch,$(TRIAL_X4)/4_global.odb))
$(eval $(call stage_rule,exu_cluster_x4_trial,6_placed,$(TRIAL_X4)/5_stitch.odb))
STAGE_SCRIPT_7_cts := cts_top
$(eval $(call route_stage_rule,exu_cluster_x4_trial,7_cts,$(TRIAL_X4)/6_placed.odb $(BOX_X4)/exu_lane_SS.lib $(BOX_X4)/exu_lane_FF.lib))
STAGE_SCRIPT_7_cts := cts

$(TRIAL_X4)/reports/timing.txt: $(TRIAL_X4)/6_placed.odb flow/report.tcl
	@echo "exu_cluster_x4_trial: timing report"
	@$(exu_cluster_x4_trial_ENV) $(PNR) flow/report.tcl > $(TRIAL_X4)/report.log 2>&1 || (tail -30 $(TRIAL_X4)/report.log; exit 1)
	@cat $@

.PHONY: trial-x4
trial-x4: $(TRIAL_X4)/reports/timing.txt $(TRIAL_X4)/7_cts.odb

$(TRIAL_X4)/reports/trial_paths.txt: $(TRIAL_X4)/7_cts.odb flow/trial_paths.tcl
	@$(exu_cluster_x4_trial_ENV) PNR_OPTIONS=$(PNR_OPTIONS) TRIAL_PATHS=$@ $(PNR) flow/trial_paths.tcl \
		> $(TRIAL_X4)/trial_paths.log 2>&1 || (tail -30 $(TRIAL_X4)/trial_paths.log; exit 1)
	@cat $@
trial-x4: $(TRIAL_X4)/reports/trial_paths.txt

# The project's checks on the derivative's layouts: Vt mix over its netlists, stages and GDS, the refill
# pass-through, floorplan, clocks against the four-lane limit, flat timing with its four lanes, views, abstracts, scan
# shift and four-state runs at four lanes
.PHONY: vt-report-x4 check-refill-x4 check-floorplan-x4 flat-timing-x4 xprop-sim-x4
x4_vt_sources = --netlist $(BUILD)/$(1)/synth/netlist.v --netlist $(BUILD)/$(1)/10_final.v \
	$(foreach stage,$(FLOW_STAGES),--stage $(BUILD)/$(1)/$(stage).def) --gds $(BUILD)/$(1)/$(call design_of,$(1)).gds
vt-report-x4: $(KIT)/views.tsv
	@mkdir -p $(LANE_X4)/reports $(TOP_X4)/reports
	@status=0; \
	$(call vt_report,exu_lane_x4,$(LANE_X4)/10_final.def,$(call x4_vt_sources,exu_lane_x4),$(FAKERAM_LEF)) || status=1; \
	$(call vt_report,exu_cluster_x4,$(TOP_X4)/10_final.def,$(call x4_vt_sources,exu_cluster_x4),$(LANE_X4_VIEWS)/exu_lane.lef) \
		|| status=1; \
	exit $$status

check-refill-x4: $(KIT)/views.tsv
	$(PYTHON) scripts/check_refill.py --def $(TOP_X4)/10_final.def --netlist $(TOP_X4)/10_final.v --top exu_cluster \
		--clock core_clk $(KIT_LEFS) --lef $(LANE_X4_VIEWS)/exu_lane.lef

check-floorplan-x4: $(KIT)/views.tsv
	$(PYTHON) scripts/check_floorplan.py --level exu_lane --floorplan $(LANE_X4)/1_floorplan.def --placed $(LANE_X4)/6_placed.def \
		--record $(LANE_X4)/reports/floorplan.tcl --settings flow/settings.tcl $(addprefix --settings ,$(SETTINGS_exu_lane_x4)) \
		$(KIT_LEFS) --lef $(FAKERAM_LEF)
	$(PYTHON) scripts/check_floorplan.py --level exu_cluster --floorplan $(TOP_X4)/1_floorplan.def --placed $(TOP_X4)/6_placed.def \
		--record $(TOP_X4)/reports/floorplan.tcl --settings flow/settings.tcl $(addprefix --settings ,$(SETTINGS_exu_cluster_x4)) \
		$(KIT_LEFS) --lef $(LANE_X4_VIEWS)/exu_lane.lef

flat-timing-x4:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(TOP_X4) FLAT_LANE=$(LANE_X4)

xprop-sim-x4: $(LANE_X4)/reports/xprop_sim.txt $(TOP_X4)/reports/xprop_sim.txt

$(LANE_X4)/sim/scan_chains.svh: $(LANE_X4)/reports/scan_chains.txt scripts/scan_chains.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_chains.py --report $< --out $@
$(TOP_X4)/sim/scan_chains.svh: $(TOP_X4)/reports/scan_chains.txt $(LANE_X4)/reports/scan_chains.txt scripts/scan_chains.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_chains.py --report $< --block-report $(LANE_X4)/reports/scan_chains.txt --out $@
SCAN_DEFINES_exu_cluster_x4 := SCAN_TOP
SCAN_NETLISTS_exu_lane_x4 = $(LANE_X4)/10_final.v
SCAN_NETLISTS_exu_cluster_x4 = $(LANE_X4_VIEWS)/exu_lane.v $(TOP_X4)/10_final.v

SIGNOFF_CHECKS_X4 := vt-report-x4 check-refill-x4 check-floorplan-x4 check-clocks-exu_lane_x4 check-clocks-exu_cluster_x4 \
	flat-timing-x4 check-views-exu_lane_x4 check-views-exu_cluster_x4 check-abstract-exu_lane_x4 check-abstract-exu_cluster_x4 \
	scan-sim-exu_lane_x4 scan-sim-exu_cluster_x4 xprop-sim-x4 equiv-x4

# Layout pictures of the derivative
PICTURE_WIDTH_exu_cluster_x4 := 900
PICTURE_WIDTH_exu_lane_x4 := 300
$(foreach config,exu_cluster_x4 exu_lane_x4,$(eval $(call picture_rule,$(config),placed,6_placed)) \
	$(eval $(call picture_rule,$(config),routed,10_final)))

# Benches of the derivative, hand-off sets and the mends' bad cases
include make/bench_x4.mk
include make/handoff.mk
include make/bench_mends.mk
