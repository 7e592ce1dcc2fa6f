# The link flush and configuration image tests must reject the RTL without their mends, at two and at four lanes.
# Each bad case is a patch in tests/cases/mends_bad that takes one mend out of a copy of the RTL.

.PHONY: test-mends-bench

MENDS_BAD := tests/cases/mends_bad
MENDS_BAD_RTL := $(TEST_CHECKS)/mends_bad
MENDS_CASES := link_flush sleep_image
MENDS_FAIL_link_flush := link flush behind 40 waiting loads: lsu_link_up rise after P
MENDS_FAIL_sleep_image := sleep image with break-even 4095: a unit type slept. pm_pdn_req 0101

# $(1) case, $(2) lane count, $(3) bench folder, $(4) defines
MENDS_BENCH_RUN = $(call bench_failures,$(call sim_bench,exu_tb,$(3),$(4),$(patsubst $(RTL_DIR)/%,$(MENDS_BAD_RTL)/$(1)/rtl/%,$(RTL)) \
	$(addprefix $(SRC)/,$(filter-out tb/%,$(BENCH_FILES))) $(3)/exu_tb.sv +test=$(1),$(TEST_CHECKS)/mends_$(1)_$(2)_run.log), \
	$(TEST_CHECKS)/mends_$(1)_$(2)_run.log)

test-mends-bench: $(SRC)/patched.txt $(X4_SRC)/patched.txt
	@for case in $(MENDS_CASES); do \
		rm -rf $(MENDS_BAD_RTL)/$$case && mkdir -p $(MENDS_BAD_RTL)/$$case && cp -r $(RTL_DIR) $(MENDS_BAD_RTL)/$$case/ \
		&& patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(MENDS_BAD_RTL)/$$case < $(MENDS_BAD)/$$case.patch \
			> $(MENDS_BAD_RTL)/$$case.log 2>&1 \
		|| { cat $(MENDS_BAD_RTL)/$$case.log; echo "test-mends-bench: $(MENDS_BAD)/$$case.patch does not apply"; exit 1; }; \
	done
	$(call expect_failure,$(call MENDS_BENCH_RUN,link_flush,2,$(SRC)/tb,),mends_link_flush_2,$(MENDS_FAIL_link_flush))
	$(call expect_failure,$(call MENDS_BENCH_RUN,link_flush,4,$(X4_SRC)/tb,$(X4_DEFINES)),mends_link_flush_4,$(MENDS_FAIL_link_flush))
	$(call expect_failure,$(call MENDS_BENCH_RUN,sleep_image,2,$(SRC)/tb,),mends_sleep_image_2,$(MENDS_FAIL_sleep_image))
	$(call expect_failure,$(call MENDS_BENCH_RUN,sleep_image,4,$(X4_SRC)/tb,$(X4_DEFINES)),mends_sleep_image_4,$(MENDS_FAIL_sleep_image))
