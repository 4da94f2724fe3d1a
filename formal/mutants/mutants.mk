# MUTANT PROOFS

MUTANT_DIR := formal/mutants
MUTANT_BUILD := $(MUTANT_DIR)/build

.PHONY: mutant-proofs
mutant-proofs: $(MUTANT_BUILD)/acu_clock_control_mutant.sv
	cd $(MUTANT_DIR) && sby -f --prefix build/parity_enable parity_enable.sby prove cover

# Lane 1's parity event stuck at 0 in the register enable. The copy is made from the RTL, and the rule
# stops if the expression is no longer there, so that the proof never runs on a stale mutation.
$(MUTANT_BUILD)/acu_clock_control_mutant.sv: rtl/acu_clock_control.sv $(MUTANT_DIR)/mutants.mk
	@mkdir -p $(MUTANT_BUILD)
	grep -c '(|parity_event)' $< | grep -qx 1
	sed -e 's/^module acu_clock_control /module acu_clock_control_mutant /' \
	    -e 's/(|parity_event)/(|(parity_event \& 4'"'"'b1101))/' $< > $@
	grep -q '^module acu_clock_control_mutant ' $@
	grep -q "(|(parity_event & 4'b1101))" $@
