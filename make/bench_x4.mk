# Benches of the four-lane derivative on the patched sources

.PHONY: x4-src bench-x4 unit-x4 links-x4 test-links-x4 test-bench-x4

# The derivative's copy of the patched bench. Its patch computes the link-up cycles after a link reset from the
# lane count, where the two-lane bench has the two-lane cycles.
X4_SRC := $(TOP_X4)/src
X4_BENCH_PATCH := tb_x4/release_2.0_bench.patch
X4_BENCH_FILES := $(addprefix $(SRC)/,$(filter-out tb/%,$(BENCH_FILES))) $(addprefix $(X4_SRC)/,$(filter tb/%,$(BENCH_FILES)))

$(X4_SRC)/patched.txt: $(SRC)/patched.txt $(X4_BENCH_PATCH)
	@rm -rf $(X4_SRC) && mkdir -p $(X4_SRC)
	@cp -r $(SRC)/tb $(X4_SRC)/
	@patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(X4_SRC) < $(X4_BENCH_PATCH) > $(TOP_X4)/patch.log 2>&1 \
		|| { cat $(TOP_X4)/patch.log; echo "x4-src: $(X4_BENCH_PATCH) does not apply"; exit 1; }
	@cat $(TOP_X4)/patch.log
	@echo $(X4_BENCH_PATCH) > $@

x4-src: $(X4_SRC)/patched.txt

# Runs of the top bench, as the derivative's design file lists them
X4_RUNS := workload directed faults sleep ring resets links link_flush sleep_image random_1 random_2 random_3
$(foreach run,$(filter-out random_%,$(X4_RUNS)),$(eval X4_PLUSARGS_$(run) := +test=$(run)))
$(foreach seed,1 2 3,$(eval X4_PLUSARGS_random_$(seed) := +test=random +seed=$(seed)))
X4_BENCH_LOGS := $(addprefix $(TOP_X4)/bench/,$(addsuffix .log,$(X4_RUNS)))

# A run keeps its exit status beside its log and never stops make, so that the summary reports every run
$(X4_BENCH_LOGS): $(TOP_X4)/bench/%.log: $(X4_SRC)/patched.txt FORCE
	@mkdir -p $(dir $@)
	@echo "bench-x4: $*"
	@$(call sim_bench,exu_tb,$(X4_SRC)/tb,$(X4_DEFINES),$(SRC_RTL) $(X4_BENCH_FILES) $(X4_PLUSARGS_$*),$@); \
		echo $$? > $(TOP_X4)/bench/$*.status

# A run passes with exit 0 and its BENCH PASS line
bench-x4: $(X4_BENCH_LOGS)
	@mkdir -p $(TOP_X4)/reports
	@passed=0; failed=0; for run in $(X4_RUNS); do \
		log=$(TOP_X4)/bench/$$run.log; status=$$(cat $(TOP_X4)/bench/$$run.status 2>/dev/null || echo none); \
		if [ "$$status" = 0 ] && grep -q '^BENCH PASS$$' $$log; then verdict=PASS; passed=$$((passed + 1)); \
		else verdict="FAIL (exit $$status)"; failed=$$((failed + 1)); fi; \
		echo "$$run: $$verdict, $$log"; \
		grep -E '^(BENCH FAIL:|FIGURE) ' $$log | sed 's/^/  /'; \
	done > $(TOP_X4)/reports/bench_x4.txt; \
	echo "$$passed passed, $$failed failed" >> $(TOP_X4)/reports/bench_x4.txt; \
	cat $(TOP_X4)/reports/bench_x4.txt; test $$failed -eq 0

# Unit benches that read the package. The FP adder's bench runs in the other simulator, whose helper takes no
# defines, so the lane count reaches it through a one-line source read ahead of the package.
X4_UNIT_DIR := $(TOP_X4)/unit
X4_UNIT_BENCHES := exu_ref_pkg_tb exu_alu_tb exu_mul_tb exu_div_tb exu_fmul_tb exu_ring_tb
X4_UNIT_BENCHES_ALT := exu_fadd_tb
X4_LANES_SOURCE := $(X4_UNIT_DIR)/lanes.sv
x4_unit_files = $(SRC)/rtl/exu_pkg.sv \
	$(subst $(RTL_DIR)/,$(SRC)/rtl/,$(subst model/,$(SRC)/model/,$(UNIT_FILES_$(1)))) $(SRC)/tb/unit/$(1).sv

unit-x4: $(addprefix $(X4_UNIT_DIR)/,$(addsuffix .log,$(X4_UNIT_BENCHES) $(X4_UNIT_BENCHES_ALT)))
	@grep -H -E '^[0-9]+ passed, [0-9]+ failed' $^

$(X4_LANES_SOURCE):
	@mkdir -p $(dir $@)
	echo '`define EXU_LANES 4' > $@

$(addprefix $(X4_UNIT_DIR)/,$(addsuffix .log,$(X4_UNIT_BENCHES))): $(X4_UNIT_DIR)/%.log: $(SRC)/patched.txt FORCE
	@mkdir -p $(X4_UNIT_DIR)
	@echo "unit-x4: $*"
	@$(call sim_bench,$*,,$(X4_DEFINES),$(call x4_unit_files,$*),$@) || (tail -20 $@; exit 1)
	@grep -q -E '^[0-9]+ passed, 0 failed' $@ || (tail -20 $@; echo "unit-x4: $* did not report a clean summary"; exit 1)

$(addprefix $(X4_UNIT_DIR)/,$(addsuffix .log,$(X4_UNIT_BENCHES_ALT))): $(X4_UNIT_DIR)/%.log: $(SRC)/patched.txt \
		$(X4_LANES_SOURCE) FORCE
	@mkdir -p $(X4_UNIT_DIR)/$*
	@echo "unit-x4: $*"
	@$(call sim_unit_alt,$*,$(X4_LANES_SOURCE) $(call x4_unit_files,$*),$@,$(X4_UNIT_DIR)/$*) || (tail -20 $@; exit 1)
	@grep -q -E '^[0-9]+ passed, 0 failed' $@ || (tail -20 $@; echo "unit-x4: $* did not report a clean summary"; exit 1)

# The derivative's own link bench
X4_LINKS_BENCH := tb_x4/exu_x4_links_tb.sv
X4_LINKS = $(call sim_bench,exu_x4_links_tb,,$(X4_DEFINES),$(1) $(addprefix $(SRC)/,$(XPROP_MODELS) model/exu_ref_pkg.sv) \
	$(X4_LINKS_BENCH) $(2),$(3))

links-x4: $(SRC)/patched.txt
	@mkdir -p $(TOP_X4)/links $(TOP_X4)/reports
	@$(call X4_LINKS,$(SRC_RTL),,$(TOP_X4)/links/links.log); status=$$?; \
	grep -E '^(BENCH|FIGURE) ' $(TOP_X4)/links/links.log > $(TOP_X4)/reports/links_x4.txt; cat $(TOP_X4)/reports/links_x4.txt; \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $(TOP_X4)/reports/links_x4.txt \
		|| (tail -20 $(TOP_X4)/links/links.log; echo "links-x4: failed, see $(TOP_X4)/links/links.log"; exit 1)

# The link bench must reject the patched RTL with the two-lane buffer and credit depths, once in each part
X4_SHALLOW := $(TEST_CHECKS)/links_x4_shallow
X4_SHALLOW_RTL := $(subst $(SRC)/rtl/exu_pkg.sv,$(X4_SHALLOW)/exu_pkg.sv,$(SRC_RTL))
X4_SHALLOW_RUN = $(call bench_failures,$(call X4_LINKS,$(X4_SHALLOW_RTL),+test=$(1),$(TEST_CHECKS)/$(2).log),$(TEST_CHECKS)/$(2).log)

test-links-x4: links-x4
	@rm -rf $(X4_SHALLOW) && mkdir -p $(X4_SHALLOW) $(TEST_CHECKS)
	@sed -e 's/^\(  localparam int LD_BUF_BEATS = \).*;$$/\18;/' \
		-e 's/^\(  localparam int ST_CREDITS = \).*;$$/\18;/' \
		-e 's/^\(  localparam int ST_BUF_BEATS = \).*;$$/\18;/' \
		$(SRC)/rtl/exu_pkg.sv > $(X4_SHALLOW)/exu_pkg.sv
	@diff $(SRC)/rtl/exu_pkg.sv $(X4_SHALLOW)/exu_pkg.sv | grep '^[<>]' > $(X4_SHALLOW)/edit.txt; \
	test "$$(grep -c -E '^> +localparam int (LD_BUF_BEATS|ST_CREDITS|ST_BUF_BEATS) = 8;$$' $(X4_SHALLOW)/edit.txt)" = 3 \
		&& test "$$(grep -c -E '^< +localparam int (LD_BUF_BEATS|ST_CREDITS|ST_BUF_BEATS) = ' $(X4_SHALLOW)/edit.txt)" = 3 \
		&& test "$$(wc -l < $(X4_SHALLOW)/edit.txt)" = 6 \
		|| { cat $(X4_SHALLOW)/edit.txt; echo "test-links-x4: the edit did not change exactly the three depths"; exit 1; }
	$(call expect_failure,$(call X4_SHALLOW_RUN,loads,links_x4_loads_run),links_x4_loads,load stream)
	$(call expect_failure,$(call X4_SHALLOW_RUN,stores,links_x4_stores_run),links_x4_stores,store stream)
	$(call expect_failure,$(call X4_SHALLOW_RUN,behind,links_x4_behind_run),links_x4_behind,store behind)

# The link bench's own cases must catch the three mutants that the locked bench lets through at four lanes, each an
# edit of one line of a copy of the patched RTL: the sources' poison dropped from an operation's result (lane), a
# poisoned load's length misread where it names its lanes, and the store buffer written at its write pointer in
# every cycle (top)
X4_MUTANT := $(TEST_CHECKS)/links_x4_mutant
x4_mutant_rtl = $(subst $(SRC)/rtl/$(1).sv,$(X4_MUTANT)_$(2)/$(1).sv,$(SRC_RTL))
# $(1) RTL file, $(2) case name, $(3) sed edit, $(4) bench test, $(5) expected failure
define x4_mutant_case
	@rm -rf $(X4_MUTANT)_$(2) && mkdir -p $(X4_MUTANT)_$(2) $(TEST_CHECKS)
	@sed -e '$(3)' $(SRC)/rtl/$(1).sv > $(X4_MUTANT)_$(2)/$(1).sv
	@test "$$(diff $(SRC)/rtl/$(1).sv $(X4_MUTANT)_$(2)/$(1).sv | grep -c '^>')" = 1 \
		|| { echo "test-mutants-x4: the edit $(2) did not change exactly one line of $(1).sv"; exit 1; }
	$(call expect_failure,$(call bench_failures,$(call X4_LINKS,$(call x4_mutant_rtl,$(1),$(2)),+test=$(4),$(TEST_CHECKS)/links_x4_$(2)_run.log), \
		$(TEST_CHECKS)/links_x4_$(2)_run.log),links_x4_$(2),$(5))
endef

.PHONY: test-mutants-x4
X4_EDIT_poison_sources := s/^\(      tag_a_poison\[p\] = \)operand_a\[p\]\.poison || operand_b\[p\]\.poison$$/\11\x27b0/
X4_EDIT_load_lanes := s/^\(      err_lanes\[l\] = (5.(l) < \)read_length);$$/\1(read_length ^ 5\x27b01000));/
X4_EDIT_store_write := s/^\(        write_enable\[i\] <= \)beat_done_next \&\& /\11\x27b1 \&\& /
# Sign-off's survivors at four lanes, each as narrow as sign-off made it: slice 3's buffer written at the write
# pointer in every cycle, entry 4's error flag written in every cycle, and lane 2's constant check left at its start
# value. The lane is found from the instance's name, with the path functions of the fault package that the link bench
# compiles, because the divider has no lane number of its own.
X4_EDIT_slice_write := s/^\(        write_enable\[i\] <= \)beat_done_next \&\& /\1(l == 3 || beat_done_next) \&\& /
X4_EDIT_entry_err := s/^\(      if (\)\(beat_done \&\& (write_ptr == PTR_W\x27(i))) begin\)$$/\1i == 4 || \2/
X4_EDIT_constant_check := s/^\(      \)\(check_constant_ok <= zero_divisor \)/\1if (!exu_fault_pkg::has_text(exu_fault_pkg::plain($$sformatf("%m")), "g_lane_2_")) \2/
test-mutants-x4: $(SRC)/patched.txt
	$(call x4_mutant_case,exu_lane,poison_sources,$(X4_EDIT_poison_sources),poison,lsu_st_err 0 on a store beat)
	$(call x4_mutant_case,exu_lsu_load,load_lanes,$(X4_EDIT_load_lanes),poison,poisoned load of v22)
	$(call x4_mutant_case,exu_lsu_store,store_write,$(X4_EDIT_store_write),full,store beat)
	$(call x4_mutant_case,exu_lsu_store,slice_write,$(X4_EDIT_slice_write),full,store beat)
	$(call x4_mutant_case,exu_lsu_store,entry_err,$(X4_EDIT_entry_err),poison,lsu_st_err 0 on a store beat)
	$(call x4_mutant_case,exu_div,constant_check,$(X4_EDIT_constant_check),divide,unknown output: iss_err_valid x)

# The patched bench's links run: at two lanes on release 1.1's RTL, where it must still expect the two-lane cycles,
# and at four lanes on RTL whose lsu_link_up rises a cycle early (the load buffer empty in its last read) or a cycle
# late (the link held down a cycle after the flush), each a one-line edit in tests/cases/links_x4_bad
X4_BAD := tests/cases/links_x4_bad
X4_BAD_RTL := $(TEST_CHECKS)/links_x4_bad
X4_BENCH_RUN = $(call bench_failures,$(call sim_bench,exu_tb,$(X4_SRC)/tb,$(1),$(2) $(X4_BENCH_FILES) +test=links,$(TEST_CHECKS)/$(3).log), \
	$(TEST_CHECKS)/$(3).log)
# $(1) RTL file, $(2) case name
define x4_bad_rtl
	@rm -rf $(X4_BAD_RTL)_$(2) && mkdir -p $(X4_BAD_RTL)_$(2)
	@sed -f $(X4_BAD)/$(2).sed $(SRC)/rtl/$(1).sv > $(X4_BAD_RTL)_$(2)/$(1).sv
	@test "$$(diff $(SRC)/rtl/$(1).sv $(X4_BAD_RTL)_$(2)/$(1).sv | grep -c '^>')" = 1 \
		|| { echo "test-bench-x4: the edit $(2) did not change exactly one line of $(1).sv"; exit 1; }
endef

test-bench-x4: $(X4_SRC)/patched.txt
	@mkdir -p $(TEST_CHECKS)
	@$(call X4_BENCH_RUN,,$(SRC_RTL),links_x4_two_lanes) > /dev/null; status=$$?; grep -E '^(test|BENCH) ' $(TEST_CHECKS)/links_x4_two_lanes.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS$$' $(TEST_CHECKS)/links_x4_two_lanes.log \
		|| { tail -20 $(TEST_CHECKS)/links_x4_two_lanes.log; echo "test-bench-x4: the patched bench fails at two lanes"; exit 1; }
	$(call x4_bad_rtl,exu_lsu_load,early)
	$(call expect_failure,$(call X4_BENCH_RUN,$(X4_DEFINES),$(subst $(SRC)/rtl/exu_lsu_load.sv,$(X4_BAD_RTL)_early/exu_lsu_load.sv,$(SRC_RTL)),links_x4_early_run),links_x4_early,link reset .*: lsu_link_up rise after the dispatch)
	$(call x4_bad_rtl,exu_lsu,late)
	$(call expect_failure,$(call X4_BENCH_RUN,$(X4_DEFINES),$(subst $(SRC)/rtl/exu_lsu.sv,$(X4_BAD_RTL)_late/exu_lsu.sv,$(SRC_RTL)),links_x4_late_run),links_x4_late,link reset .*: lsu_link_up rise after the dispatch)

# Mutants that cannot change a port: each written by hand into a copy of the patched RTL and run beside the
# unmutated RTL over the ten runs of the derivative's bench, with every port of the cluster and of each lane traced
# at every sample by a monitor bound into the design. The simulator starts registers at X, and a scoreboard count
# that loses its reset stays X, so the monitor gives those counts start values in the first reset, in every variant.
.PHONY: compare-mutants-x4
X4_COMPARE := $(TOP_X4)/compare
X4_COMPARE_EDITS := tests/cases/x4_mutants
X4_COMPARE_CASES := div_zero div_fault raw_reset
X4_COMPARE_FILE_div_zero := exu_div
X4_COMPARE_FILE_div_fault := exu_div
X4_COMPARE_FILE_raw_reset := exu_seq
X4_TRACE := tb_x4/exu_x4_port_trace.sv
X4_TRACE_ARGS := +port_trace +port_trace_div +port_trace_raw_start
x4_compare_rtl = $(if $(filter reference,$(1)),$(SRC_RTL),$(subst $(SRC)/rtl/$(X4_COMPARE_FILE_$(1)).sv,$(X4_COMPARE)/$(1)/rtl/$(X4_COMPARE_FILE_$(1)).sv,$(SRC_RTL)))
X4_COMPARE_LOGS := $(foreach variant,reference $(X4_COMPARE_CASES),$(addprefix $(X4_COMPARE)/$(variant)/,$(addsuffix .log.gz,$(X4_RUNS))))

# Each edit must change exactly one line
$(X4_COMPARE)/edits.txt: $(SRC)/patched.txt $(addprefix $(X4_COMPARE_EDITS)/,$(addsuffix .sed,$(X4_COMPARE_CASES)))
	@rm -f $@
	@$(foreach case,$(X4_COMPARE_CASES),rm -rf $(X4_COMPARE)/$(case)/rtl && mkdir -p $(X4_COMPARE)/$(case)/rtl && \
		sed -f $(X4_COMPARE_EDITS)/$(case).sed $(SRC)/rtl/$(X4_COMPARE_FILE_$(case)).sv \
			> $(X4_COMPARE)/$(case)/rtl/$(X4_COMPARE_FILE_$(case)).sv && \
		diff $(SRC)/rtl/$(X4_COMPARE_FILE_$(case)).sv $(X4_COMPARE)/$(case)/rtl/$(X4_COMPARE_FILE_$(case)).sv \
			> $(X4_COMPARE)/$(case)/edit.txt; \
		test "$$(grep -c '^>' $(X4_COMPARE)/$(case)/edit.txt)" = 1 \
			|| { echo "compare-mutants-x4: the edit $(case) did not change exactly one line"; exit 1; };)
	@$(foreach case,$(X4_COMPARE_CASES),echo "$(case): $(X4_COMPARE_FILE_$(case)).sv" >> $@;)

# A run keeps its exit status beside its log, so that the comparison reports every run
$(X4_COMPARE_LOGS): $(X4_COMPARE)/%.log.gz: $(X4_COMPARE)/edits.txt $(X4_SRC)/patched.txt $(X4_TRACE) FORCE
	@mkdir -p $(dir $@)
	@echo "compare-mutants-x4: $*"
	@$(call sim_bench,exu_tb,$(X4_SRC)/tb,$(X4_DEFINES),$(call x4_compare_rtl,$(*D)) $(X4_BENCH_FILES) $(X4_TRACE) \
		$(X4_PLUSARGS_$(*F)) $(X4_TRACE_ARGS),$(X4_COMPARE)/$*.log); echo $$? > $(X4_COMPARE)/$*.status; \
		gzip -f $(X4_COMPARE)/$*.log

compare-mutants-x4: $(X4_COMPARE_LOGS)
	@mkdir -p $(TOP_X4)/reports
	@$(PYTHON) scripts/compare_port_traces.py --folder $(X4_COMPARE) --runs $(X4_RUNS) --cases $(X4_COMPARE_CASES) \
		> $(TOP_X4)/reports/compare_mutants_x4.txt; status=$$?; cat $(TOP_X4)/reports/compare_mutants_x4.txt; \
		exit $$status

# The comparison must reject a trace that differs from the reference in one sample, and a missing run
BAD_TRACES := tests/cases/compare_traces_bad
TRACES_BAD_DIR := $(TEST_CHECKS)/compare_traces_bad
.PHONY: test-compare-mutants-x4
test-compare-mutants-x4:
	@rm -rf $(TRACES_BAD_DIR) && mkdir -p $(TRACES_BAD_DIR)/reference $(TRACES_BAD_DIR)/same $(TRACES_BAD_DIR)/differs \
		$(TRACES_BAD_DIR)/missing
	@for case in reference same; do gzip -c $(BAD_TRACES)/reference.log > $(TRACES_BAD_DIR)/$$case/workload.log.gz; \
		echo 0 > $(TRACES_BAD_DIR)/$$case/workload.status; done
	@gzip -c $(BAD_TRACES)/differs.log > $(TRACES_BAD_DIR)/differs/workload.log.gz
	@echo 0 > $(TRACES_BAD_DIR)/differs/workload.status
	@$(PYTHON) scripts/compare_port_traces.py --folder $(TRACES_BAD_DIR) --runs workload --cases same \
		> $(TEST_CHECKS)/compare_traces_same.log 2>&1 \
		|| { cat $(TEST_CHECKS)/compare_traces_same.log; echo "compare_port_traces: the identical case must pass"; exit 1; }
	$(call expect_failure,$(PYTHON) scripts/compare_port_traces.py --folder $(TRACES_BAD_DIR) --runs workload \
		--cases differs,compare_traces_differs,differs workload: line 2 of cluster differs)
	$(call expect_failure,$(PYTHON) scripts/compare_port_traces.py --folder $(TRACES_BAD_DIR) --runs workload \
		--cases missing,compare_traces_missing,missing workload: no log or status)
