# MUTANT PROOFS

MUTANT_DIR := formal/mutants
MUTANT_BUILD := $(MUTANT_DIR)/build

.PHONY: mutant-proofs
HELD_KIND_COPIES := $(addprefix $(MUTANT_BUILD)/held_kind_,gold.sv gate.sv control.sv)

mutant-proofs: $(MUTANT_BUILD)/acu_clock_control_mutant.sv $(HELD_KIND_COPIES)
	cd $(MUTANT_DIR) && sby -f --prefix build/parity_enable parity_enable.sby prove cover
	cd $(MUTANT_DIR) && sby -f --prefix build/held_kind held_kind.sby prove
	cd $(MUTANT_DIR) && { sby -f --prefix build/held_kind held_kind.sby control > /dev/null; \
	  grep -q '^FAIL' build/held_kind_control/status || { echo 'held_kind control did not fail'; exit 1; }; }

# Lane 1's parity event stuck at 0 in the register enable. The copy is made from the RTL, and the rule
# stops if the expression is no longer there, so that the proof never runs on a stale mutation.
$(MUTANT_BUILD)/acu_clock_control_mutant.sv: rtl/acu_clock_control.sv $(MUTANT_DIR)/mutants.mk
	@mkdir -p $(MUTANT_BUILD)
	grep -c '(|parity_event)' $< | grep -qx 1
	sed -e 's/^module acu_clock_control /module acu_clock_control_mutant /' \
	    -e 's/(|parity_event)/(|(parity_event \& 4'"'"'b1101))/' $< > $@
	grep -q '^module acu_clock_control_mutant ' $@
	grep -q "(|(parity_event & 4'b1101))" $@

# Mutant 104: the miss unit's held fill kind inverted on its hold path, so that in every unit clock
# cycle without a fill the register loads its own inverse. The control inverts the kind that a fill
# loads, which the ports do see. Each copy is made from the RTL, stopped if the line has moved, and
# then given the unit clock gate as a clock enable.
MISS_UNIT_FILL_IF := ^    if (fill_take) begin$$
MISS_UNIT_FILL_KIND := ^      held_kind    <= walk_fill_data\[63\];$$

$(MUTANT_BUILD)/held_kind_gold.sv: rtl/acu_miss_unit.sv $(MUTANT_DIR)/gate_to_enable.py $(MUTANT_DIR)/mutants.mk
	@mkdir -p $(MUTANT_BUILD)
	$(PYTHON) $(MUTANT_DIR)/gate_to_enable.py $< $@ --module acu_miss_unit --name gold

$(MUTANT_BUILD)/held_kind_gate.sv: rtl/acu_miss_unit.sv $(MUTANT_DIR)/gate_to_enable.py $(MUTANT_DIR)/mutants.mk
	@mkdir -p $(MUTANT_BUILD)
	grep -c '$(MISS_UNIT_FILL_IF)' $< | grep -qx 1
	sed -e 's/$(MISS_UNIT_FILL_IF)/    held_kind <= ~held_kind;\n    if (fill_take) begin/' $< > $@.mutant
	grep -A1 '^    held_kind <= ~held_kind;$$' $@.mutant | grep -q '$(MISS_UNIT_FILL_IF)'
	$(PYTHON) $(MUTANT_DIR)/gate_to_enable.py $@.mutant $@ --module acu_miss_unit --name gate

$(MUTANT_BUILD)/held_kind_control.sv: rtl/acu_miss_unit.sv $(MUTANT_DIR)/gate_to_enable.py $(MUTANT_DIR)/mutants.mk
	@mkdir -p $(MUTANT_BUILD)
	grep -c '$(MISS_UNIT_FILL_KIND)' $< | grep -qx 1
	sed -e 's/$(MISS_UNIT_FILL_KIND)/      held_kind    <= ~walk_fill_data[63];/' $< > $@.control
	grep -q '^      held_kind    <= ~walk_fill_data\[63\];$$' $@.control
	$(PYTHON) $(MUTANT_DIR)/gate_to_enable.py $@.control $@ --module acu_miss_unit --name gate
