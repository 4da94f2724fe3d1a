# QP BANK BENCH
# The extra bench on the RTL at the grade's clock, once for each seed. EXTRA_RTL_FILES can name a changed
# copy of the RTL, so that the same run can be shown to fail on it.
EXTRA_BENCH := $(BUILD)/extra_bench
EXTRA_BENCH_TOP := sohag_acu_qp_bank_tb
EXTRA_BENCH_SEEDS ?= 1 2
EXTRA_RTL_FILES ?= $(RTL_FILES)

.PHONY: extra-bench
extra-bench: $(CHECK_DIR)/cells/asap7_L.v
	@mkdir -p $(EXTRA_BENCH)
	printf '%s\n' -v $< tb/acu_sram_activity_pkg.sv $(CHECK_MACRO_MODELS) $(EXTRA_RTL_FILES) \
		tests/extra/$(EXTRA_BENCH_TOP).sv > $(EXTRA_BENCH)/run.f
	status=0; \
	for seed in $(EXTRA_BENCH_SEEDS); do \
		log=$(EXTRA_BENCH)/seed$$seed.log; \
		$(call check_sim,$(EXTRA_BENCH)/run.f,$(EXTRA_BENCH_TOP),+seed=$$seed +period_ns=$(CHECK_CLOCK_NS),$$log); \
		grep -E '^(run|ERROR|BENCH)' $$log; \
		tail -n 1 $$log | grep -qx 'BENCH PASS' || status=1; \
	done; \
	exit $$status
