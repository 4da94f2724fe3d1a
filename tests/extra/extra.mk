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

# MUTANT 23
# Bank 3's QP demand inverted in the bank arbiter, the mutant that the locked bench misses. The copy is made
# from the RTL and stops if the expression has moved. The target fails unless the bench fails on every seed.
EXTRA_MUTANT_DIR := $(BUILD)/extra_bench_mutant23
EXTRA_MUTANT := $(EXTRA_MUTANT_DIR)/acu_bank_arbiter.sv
EXTRA_MUTANT_FROM := & (lane_qp_bank[2*lane +: 2] == 2'(bank)));
EXTRA_MUTANT_TO := & ((lane_qp_bank[2*lane +: 2] == 2'(bank)) ^ (bank == 3)));

$(EXTRA_MUTANT): rtl/acu_bank_arbiter.sv tests/extra/extra.mk
	@mkdir -p $(@D)
	grep -c -F "lane_needs_bank[lane] $(EXTRA_MUTANT_FROM)" $< | grep -qx 1
	$(PYTHON) -c 'import sys; text = open(sys.argv[1]).read(); \
		open(sys.argv[2], "w").write(text.replace("lane_needs_bank[lane] " + sys.argv[3], "lane_needs_bank[lane] " + sys.argv[4]))' \
		$< $@ "$(EXTRA_MUTANT_FROM)" "$(EXTRA_MUTANT_TO)"
	grep -c -F "$(EXTRA_MUTANT_TO)" $@ | grep -qx 1

.PHONY: extra-bench-mutant
extra-bench-mutant: $(EXTRA_MUTANT)
	-$(MAKE) --no-print-directory extra-bench EXTRA_BENCH=$(EXTRA_MUTANT_DIR) \
		EXTRA_RTL_FILES="$(patsubst rtl/acu_bank_arbiter.sv,$(EXTRA_MUTANT),$(RTL_FILES))"
	status=0; \
	for seed in $(EXTRA_BENCH_SEEDS); do \
		log=$(EXTRA_MUTANT_DIR)/seed$$seed.log; \
		if [ ! -s $$log ] || ! grep -q '^run qp_bank seed' $$log; then echo "seed $$seed: no run"; status=1; \
		elif tail -n 1 $$log | grep -qx 'BENCH PASS'; then echo "seed $$seed: mutant 23 passed the bench"; status=1; \
		else echo "seed $$seed: mutant 23 caught"; fi; \
	done; \
	exit $$status

# RESET BENCH
# Core and APB resets swept over register transfers one core cycle at a time, and a core reset in the
# middle of a page transition, on the RTL at the grade's clock.
.PHONY: extra-bench-reset
extra-bench-reset:
	$(MAKE) --no-print-directory extra-bench EXTRA_BENCH_TOP=sohag_acu_reset_tb EXTRA_BENCH=$(BUILD)/extra_reset

# RESET BENCH ON MUTANTS
# A mutant is a copy of one RTL file with one line replaced, and the copy stops if that line has moved. Its
# target fails unless the reset bench fails on every seed. Each call names the mutant's variables by prefix.
define reset_mutant_copy
@mkdir -p $(@D)
grep -c -F "$($(1)_FROM)" $< | grep -qx 1
$(PYTHON) -c 'import sys; text = open(sys.argv[1]).read(); \
	open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4]))' \
	$< $@ "$($(1)_FROM)" "$($(1)_TO)"
grep -c -F "$($(1)_TO)" $@ | grep -qx 1
endef

define reset_mutant_run
-$(MAKE) --no-print-directory extra-bench EXTRA_BENCH_TOP=sohag_acu_reset_tb EXTRA_BENCH=$($(1)_DIR) \
	EXTRA_RTL_FILES="$(patsubst $(2),$($(1)),$(RTL_FILES))"
status=0; \
for seed in $(EXTRA_BENCH_SEEDS); do \
	log=$($(1)_DIR)/seed$$seed.log; \
	if [ ! -s $$log ] || ! grep -q '^run reset seed' $$log; then echo "seed $$seed: no run"; status=1; \
	elif tail -n 1 $$log | grep -qx 'BENCH PASS'; then echo "seed $$seed: the mutant passed the reset bench"; status=1; \
	else echo "seed $$seed: the mutant was caught"; fi; \
done; \
exit $$status
endef

# A core reset that leaves CTRL.ENABLE set, so that the lanes answer before firmware has locked again.
RESET_MUTANT_DIR := $(BUILD)/extra_reset_mutant
RESET_MUTANT := $(RESET_MUTANT_DIR)/acu_registers.sv
RESET_MUTANT_FROM := ctrl <= 4'd0;
RESET_MUTANT_TO := ctrl <= {3'd0, ctrl[0]};

$(RESET_MUTANT): rtl/acu_registers.sv tests/extra/extra.mk
	$(call reset_mutant_copy,RESET_MUTANT)

.PHONY: extra-bench-reset-mutant
extra-bench-reset-mutant: $(RESET_MUTANT)
	$(call reset_mutant_run,RESET_MUTANT,rtl/acu_registers.sv)

# CORE_RESET_SEEN set only at the rising edge of the core-in-reset level, so a clear while the core stays in
# reset is not undone. The dollar sign is escaped once for make and once for the shell.
RESET_SEEN_MUTANT_DIR := $(BUILD)/extra_reset_seen_mutant
RESET_SEEN_MUTANT := $(RESET_SEEN_MUTANT_DIR)/acu_apb_bridge.sv
RESET_SEEN_MUTANT_FROM := end else if (core_reset_level) begin
RESET_SEEN_MUTANT_TO := end else if (\$$rose(core_reset_level)) begin

$(RESET_SEEN_MUTANT): rtl/acu_apb_bridge.sv tests/extra/extra.mk
	$(call reset_mutant_copy,RESET_SEEN_MUTANT)

.PHONY: extra-bench-reset-seen-mutant
extra-bench-reset-seen-mutant: $(RESET_SEEN_MUTANT)
	$(call reset_mutant_run,RESET_SEEN_MUTANT,rtl/acu_apb_bridge.sv)
