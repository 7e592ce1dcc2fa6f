# Equivalence of each configuration's last netlist with its RTL, by eqcheck

# The Makefile sets its defaults after this include, so the build folder's default is repeated here
BUILD ?= build

EQUIV_LEVELS := exu_lane exu_cluster
EQUIV_BUDGET ?= 1800
EQUIV_STAGE ?= 10_final

# Libraries: the whole SS cell list and the configuration's macros
equiv_libs = $(shell awk '$$2 == "lib_SS" {print $$3}' $(BUILD)/kit/views.tsv) $(MACRO_LIBS_$(1))

.PHONY: equiv test-equiv
equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

# Reference and pass rule of a configuration: $(1) its name, $(2) the RTL of its reference and $(3) the stamp
# that stands for that RTL
define equiv_rules
# Reference from the RTL, without the scan outputs that the RTL ties off
$$($(1)_EQUIV)/in/ref.v: $(3) $(BUILD)/kit/views.tsv
	@mkdir -p $$(dir $$@)
	@echo "$(1): reference"
	@$(SYNTH) ref --top $$(call design_of,$(1)) $$(addprefix --lib ,$$(call equiv_libs,$(1))) \
		$$(addprefix --blackbox ,$$(BOXES_$$(call design_of,$(1)))) $$(addprefix -D ,$$(DEFINES_$(1))) --remove-port scan_out \
		--findings $$($(1)_EQUIV)/findings.txt -o $$@ $(2) > $$($(1)_EQUIV)/ref.log 2>&1 \
		|| (tail -30 $$($(1)_EQUIV)/ref.log; exit 1)

# The checker reads no path through a link and no input beside its job, so it runs in the real folder
$$($(1)_EQUIV)/pass.txt: $$($(1)_EQUIV)/job.yaml $$($(1)_EQUIV)/in/ref.v $$($(1)_EQUIV)/in/netlist.v \
		$$($(1)_EQUIV)/in/st/hints.lec
	@rm -f $$@
	@echo "$(1): equivalence"
	@cd "$$$$(realpath -e $$($(1)_EQUIV))" || exit 1; \
	start=$$$$(date +%s); \
	$(EQUIV) --config job.yaml > run.txt 2>&1; status=$$$$?; \
	echo "exit $$$$status after $$$$(($$$$(date +%s) - start)) s" >> run.txt; \
	tail -5 run.txt; \
	test $$$$status -eq 0 && cp run.txt pass.txt

.PHONY: equiv-$(1)
equiv-$(1): $$($(1)_EQUIV)/pass.txt
endef

# A configuration laid out on a copy of another's routed database: $(1) its name, $(2) the other's. Its own stage
# leaves the scan chains as they were, so the other's report of them serves for its netlist. The hints are the
# other's.
define equiv_derived_rules
$(1)_EQUIV := $(BUILD)/$(1)/equiv

$$($(1)_EQUIV)/in/netlist.v: $(BUILD)/$(1)/$(EQUIV_STAGE).odb flow/write_netlist.tcl $(BUILD)/$(2)/reports/scan_chains.txt
	@mkdir -p $$($(1)_EQUIV)/in $(BUILD)/$(1)/reports
	@cp $(BUILD)/$(2)/reports/scan_chains.txt $(BUILD)/$(1)/reports/scan_chains.txt
	@echo "$(1): netlist of $(EQUIV_STAGE)"
	@$$($(1)_ENV) NETLIST_STAGE=$(EQUIV_STAGE) FUNCTIONAL_NETLIST=$$($(1)_EQUIV)/in/netlist.v $(PNR) flow/write_netlist.tcl \
		> $$($(1)_EQUIV)/netlist.log 2>&1 || (tail -30 $$($(1)_EQUIV)/netlist.log; exit 1)

$$($(1)_EQUIV)/in/st/hints.lec: $$($(2)_EQUIV)/in/st/hints.lec
	@rm -rf $$($(1)_EQUIV)/in/st && mkdir -p $$($(1)_EQUIV)/in
	cp -r $$($(2)_EQUIV)/in/st $$($(1)_EQUIV)/in/st
endef

# The other's job, for a derived configuration whose macros are the other's: $(1) its name, $(2) the other's
define equiv_job_copy
$$($(1)_EQUIV)/job.yaml: $$($(2)_EQUIV)/job.yaml
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

# Job file, with every library by its real path: $(1) the configuration, $(2) its design and $(3) the files that
# stand for its macros' views, which must exist before the job is written
define equiv_job_rule
$$($(1)_EQUIV)/job.yaml: constraints/$(2)/func.sdc tools/equiv_job.tcl $(BUILD)/kit/views.tsv $(3)
	@mkdir -p $$(dir $$@)
	@libraries=$$$$(realpath -e $$(call equiv_libs,$(1))) || exit 1; \
	tclsh tools/equiv_job.tcl $(2) constraints/$(2)/func.sdc $(EQUIV_BUDGET) $$(THREADS) $$@ $$$$libraries
endef

# A synthesized level: its netlist and hints. $(1) is the configuration, $(2) its design where the name differs.
define equiv_level_rules
$(1)_EQUIV := $(BUILD)/$(1)/equiv

# The last layout's netlist, with the scan outputs off and the blocks' scan inputs back on their ports
$$($(1)_EQUIV)/in/netlist.v: $(BUILD)/$(1)/$(EQUIV_STAGE).odb flow/write_netlist.tcl
	@mkdir -p $$($(1)_EQUIV)/in
	@echo "$(1): netlist of $(EQUIV_STAGE)"
	@$$($(1)_ENV) NETLIST_STAGE=$(EQUIV_STAGE) FUNCTIONAL_NETLIST=$$($(1)_EQUIV)/in/netlist.v $(PNR) flow/write_netlist.tcl \
		> $$($(1)_EQUIV)/netlist.log 2>&1 || (tail -30 $$($(1)_EQUIV)/netlist.log; exit 1)

# The synthesis script run again with its inner stages written, as hints for the checker. The stages leave the
# netlist as it was, and cmp makes sure of that, since hints only fit the run that made the netlist.
$$($(1)_EQUIV)/in/st/hints.lec: $(BUILD)/$(1)/synth/netlist.v
	@rm -rf $$($(1)_EQUIV)/in/st $$($(1)_EQUIV)/synth && mkdir -p $$($(1)_EQUIV)/synth
	@echo "$(1): synthesis stages"
	@sed 's|^synthesize$$$$|synthesize -stages $$($(1)_EQUIV)/in/st|' $$(SYNTH_SCRIPT) > $$($(1)_EQUIV)/synth/script.tcl
	@test "$$$$(diff $$(SYNTH_SCRIPT) $$($(1)_EQUIV)/synth/script.tcl | grep -c '^>')" = 1 \
		|| (echo "equiv: no plain synthesize line in $$(SYNTH_SCRIPT)"; exit 1)
	@$(SYNTH) $$($(1)_EQUIV)/synth/script.tcl $(or $(2),$(1)) $(or $(2),$(1)) $$($(1)_EQUIV)/synth/netlist.v \
		constraints/$(or $(2),$(1))/func.sdc $$(THREADS) $(BUILD)/$(1)/rtl.txt $(BUILD)/kit "$$(MACRO_LIBS_$(1))" \
		"$$(BOXES_$(1))" "$$(DEFINES_$(1))" > $$($(1)_EQUIV)/synth/log.txt 2>&1 || (tail -20 $$($(1)_EQUIV)/synth/log.txt; exit 1)
	@cmp $$($(1)_EQUIV)/synth/netlist.v $(BUILD)/$(1)/synth/netlist.v \
		|| (echo "equiv: the stages' run gave another netlist"; exit 1)
endef
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level_rules,$(level))))

# The synthesis stamp stands for the macros' views
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_job_rule,$(level),$(level),$(BUILD)/$(level)/synth.stamp)))
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_rules,$(level),$$(RTL),$(BUILD)/$(level)/synth.stamp)))

# The check must reject a netlist with one gate changed. Only exit 1 counts, since any other code is no answer.
# $(1) is the target, $(2) the configuration whose job, reference, hints and netlist it copies.
define equiv_changed_gate_rule
.PHONY: $(1)
$(1): $$($(2)_EQUIV)/job.yaml $$($(2)_EQUIV)/in/ref.v $$($(2)_EQUIV)/in/netlist.v $$($(2)_EQUIV)/in/st/hints.lec
	@rm -rf $(BUILD)/$(2)/equiv_bad && mkdir -p $(BUILD)/$(2)/equiv_bad/in
	cp $$($(2)_EQUIV)/job.yaml $(BUILD)/$(2)/equiv_bad/
	cp -r $$($(2)_EQUIV)/in/ref.v $$($(2)_EQUIV)/in/ref.v.boxes $$($(2)_EQUIV)/in/st $(BUILD)/$(2)/equiv_bad/in/
	sed '0,/^ AND2x2_ASAP7_75t_\([RL]\) /s// OR2x2_ASAP7_75t_\1 /' $$($(2)_EQUIV)/in/netlist.v > $(BUILD)/$(2)/equiv_bad/in/netlist.v
	@test "$$$$(diff $$($(2)_EQUIV)/in/netlist.v $(BUILD)/$(2)/equiv_bad/in/netlist.v | grep -c '^>')" = 1 \
		|| (echo "$(1): no AND2x2 to change"; exit 1)
	@cd "$$$$(realpath -e $(BUILD)/$(2)/equiv_bad)" || exit 1; \
	$(EQUIV) --config job.yaml > run.txt 2>&1; status=$$$$?; \
	tail -5 run.txt; \
	if [ $$$$status -eq 1 ]; then echo "$(1): the changed netlist was rejected, as it must be"; \
	else echo "$(1): expected exit 1 (not equivalent), got $$$$status"; exit 1; fi
endef
$(eval $(call equiv_changed_gate_rule,test-equiv,exu_cluster))

# The recovered levels against the RTL. The recovered lane has the lane's macros and takes its job, and the
# recovered top's job names the recovered lane's own Liberty.
$(eval $(call equiv_derived_rules,exu_lane_lkg,exu_lane))
$(eval $(call equiv_job_copy,exu_lane_lkg,exu_lane))
$(eval $(call equiv_rules,exu_lane_lkg,$$(RTL),$(BUILD)/exu_lane/synth.stamp))
$(eval $(call equiv_derived_rules,exu_cluster_lkg,exu_cluster))
$(eval $(call equiv_job_rule,exu_cluster_lkg,exu_cluster,$(BUILD)/exu_lane_lkg/views/exu_lane_SS.lib))
$(eval $(call equiv_rules,exu_cluster_lkg,$$(RTL),$(BUILD)/exu_cluster/synth.stamp))
.PHONY: equiv-lkg
equiv-lkg: equiv-exu_lane_lkg equiv-exu_cluster_lkg

# The four-lane derivative: each level against the RTL built with the derivative's defines, with the netlist and hints of a synthesized level. $(1) is the configuration, $(2) its design.
define equiv_build_option_rules
$$(eval $$(call equiv_level_rules,$(1),$(2)))
$$(eval $$(call equiv_job_rule,$(1),$(2),$(BUILD)/$(1)/synth.stamp))
$$(eval $$(call equiv_rules,$(1),$$$$(RTL),$(BUILD)/$(1)/synth.stamp))
endef
$(eval $(call equiv_build_option_rules,exu_lane_x4,exu_lane))
$(eval $(call equiv_build_option_rules,exu_cluster_x4,exu_cluster))
.PHONY: equiv-x4
equiv-x4: equiv-exu_lane_x4 equiv-exu_cluster_x4

# The derivative's check must reject its lane's netlist with one gate changed. (Against the two-lane RTL the lane's
# ports differ in width, which the checker refuses with another code, so that is no test of it.)
$(eval $(call equiv_changed_gate_rule,test-equiv-x4,exu_lane_x4))
