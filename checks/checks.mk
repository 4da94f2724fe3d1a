PYTHON ?= python3
BUILD ?= build
GRADE_NAME ?= sohag_acu
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS ?= $(BUILD)/flow
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_VT ?= L R SL
FLOW_MACROS ?= fakeram_256x64 fakeram7_256x32
export FLOW_PLATFORM FLOW_VT FLOW_MACROS

CHECK_DIR ?= $(BUILD)/checks
CHECK_CPUS ?= 0-3
CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))

include tools/checks.mk

.PHONY: FORCE
FORCE:

# LIMITS
CHECK_SLVT_MAX_PCT := 25
CHECK_IDLE_MAX_PCT := 15
CHECK_ONE_LANE_MAX_PCT := 40
CHECK_LEAKAGE_MAX_MW := 1.0

# LAYOUT UNDER CHECK
# The latest stage of the flow that wrote both a netlist and a DEF, with the parasitics of that stage or of the
# last sign-off run at SS. Without parasitics the power figures are estimated from placement.
CHECK_STAGE ?= $(basename $(notdir $(lastword $(sort $(foreach netlist,$(wildcard $(FLOW_RESULTS)/[0-9]*.v),\
	$(if $(wildcard $(netlist:.v=.def)),$(netlist)))))))
CHECK_NETLIST ?= $(FLOW_RESULTS)/$(CHECK_STAGE).v
CHECK_DEF ?= $(FLOW_RESULTS)/$(CHECK_STAGE).def
CHECK_SPEF ?=
CHECK_SPEF_SEARCH := $(wildcard $(FLOW_RESULTS)/$(CHECK_STAGE).spef) \
	$(shell ls -t $(BUILD)/signoff/*/parasitics/SS.spef 2>/dev/null)
CHECK_CLOCK_TREE ?= $(if $(filter 1_% 2_% 3_%,$(CHECK_STAGE)),0,1)
CHECK_SDC ?= constraints/$(GRADE_NAME)_func.sdc
CHECK_CLOCK_NS ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
CHECK_OPENROAD ?= taskset -c $(CHECK_CPUS) openroad -no_splash -exit

# SIMULATION MODELS
# The kit ships models of its RVT cells only, so the other thresholds get renamed copies.
CHECK_CELL_MODELS := $(foreach vt,$(FLOW_VT),$(CHECK_DIR)/cells/asap7_$(vt).v)
CHECK_MACRO_MODELS ?= tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x32.v
CHECK_BENCH_DIR ?= tb
CHECK_BENCH_FILES ?= $(CHECK_BENCH_DIR)/acu_sram_activity_pkg.sv $(CHECK_BENCH_DIR)/sohag_acu_tb.sv
CHECK_BENCH_SOURCES := $(CHECK_BENCH_FILES) $(wildcard $(CHECK_BENCH_DIR)/*.svh)

$(CHECK_DIR)/cells/asap7_%.v:
	@mkdir -p $(@D)
	-sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(sort $(wildcard $(FLOW_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
		$(FLOW_PLATFORM)/verilog/stdcell/empty.v > $@.part && mv $@.part $@

# Cell and macro models come before the netlist, and the activity package before the macro models that add to it.
CHECK_SIM_FILES = $(CHECK_CELL_MODELS) $(CHECK_BENCH_DIR)/acu_sram_activity_pkg.sv $(CHECK_MACRO_MODELS) $(CHECK_NETLIST)

$(CHECK_DIR)/sim/netlist.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_SIM_FILES) | cmp -s - $@ || printf '%s\n' $(CHECK_SIM_FILES) > $@

CHECK_SIM_INPUTS = $(CHECK_DIR)/sim/netlist.f $(CHECK_CELL_MODELS) $(wildcard $(CHECK_NETLIST) $(CHECK_MACRO_MODELS))

# BENCH RUNS ON THE NETLIST
CHECK_BENCH_RUNS := idle one_lane full_load

$(CHECK_DIR)/sim/bench.f: $(CHECK_DIR)/sim/netlist.f
	@printf '%s\n' -I$(CHECK_BENCH_DIR) -f $< $(CHECK_BENCH_DIR)/sohag_acu_tb.sv > $@

$(foreach run,$(CHECK_BENCH_RUNS),$(CHECK_DIR)/sim/$(run)/run.log): \
$(CHECK_DIR)/sim/%/run.log: $(CHECK_DIR)/sim/bench.f $(CHECK_SIM_INPUTS) $(wildcard $(CHECK_BENCH_SOURCES))
	@mkdir -p $(@D)
	@echo "bench +test=$* on $(CHECK_NETLIST)"
	@$(call check_sim,$<,sohag_acu_tb,+test=$* +period_ns=$(CHECK_CLOCK_NS),$@,$(@D)/wave.vcd)

# CHECKS
OWN_CHECKS := power-ratios slvt-share utilisation idle-chip-enables scan-shift xcheck
.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	@mkdir -p $(CHECK_DIR)
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k $(OWN_CHECKS) > $(CHECK_DIR)/own-checks.log 2>&1; \
	status=$$?; grep -h '^CHECK ' $(CHECK_DIR)/own-checks.log; \
	if [ $$status -ne 0 ]; then echo "own checks failed, see $(CHECK_DIR)/own-checks.log"; fi; exit $$status

power-ratios: $(foreach run,$(CHECK_BENCH_RUNS),$(CHECK_DIR)/sim/$(run)/run.log)
	@rm -f $(CHECK_DIR)/power_ratios.txt
	$(PYTHON) checks/power_ratios.py --def $(CHECK_DEF) --sdc $(CHECK_SDC) \
		--spef "$(CHECK_SPEF)" --spef-search "$(CHECK_SPEF_SEARCH)" \
		--clock-ns $(CHECK_CLOCK_NS) --clock-tree $(CHECK_CLOCK_TREE) --openroad "$(CHECK_OPENROAD)" \
		$(foreach run,$(CHECK_BENCH_RUNS),--run $(run)=$(CHECK_DIR)/sim/$(run)/run.log) \
		--idle-limit $(CHECK_IDLE_MAX_PCT) --one-lane-limit $(CHECK_ONE_LANE_MAX_PCT) \
		--leakage-limit $(CHECK_LEAKAGE_MAX_MW) \
		--work $(CHECK_DIR)/power --out $(CHECK_DIR)

slvt-share:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) checks/slvt_share.py --def $(CHECK_DEF) --limit $(CHECK_SLVT_MAX_PCT) --out $(CHECK_DIR)

# The 53% applies to the design as placed at RTL freeze, so the check reads the placed stage.
CHECK_UTILISATION_DEF ?= $(FLOW_RESULTS)/3_place.def

utilisation:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) checks/utilisation.py --def $(CHECK_UTILISATION_DEF) --config flow/config.mk --out $(CHECK_DIR)

idle-chip-enables: $(CHECK_DIR)/sim/idle/run.log
	$(PYTHON) checks/idle_chip_enables.py --log $< $(addprefix --model ,$(CHECK_MACRO_MODELS)) \
		--netlist $(CHECK_NETLIST) --out $(CHECK_DIR)

scan-shift: $(CHECK_SIM_INPUTS)
	@mkdir -p $(CHECK_DIR)/scan_shift
	@rm -f $(CHECK_DIR)/scan_shift.txt $(CHECK_DIR)/scan_shift/trace.json $(CHECK_DIR)/scan_shift/run.log*
	-$(PYTHON) checks/scan_shift.py trace --netlist $(CHECK_NETLIST) --trace $(CHECK_DIR)/scan_shift/trace.json \
		--plusargs $(CHECK_DIR)/scan_shift/plusargs.f
	@printf '%s\n' -f $(CHECK_DIR)/sim/netlist.f checks/scan_shift_tb.sv -f $(CHECK_DIR)/scan_shift/plusargs.f \
		> $(CHECK_DIR)/scan_shift/run.f
	@$(call check_sim,$(CHECK_DIR)/scan_shift/run.f,scan_shift_tb,,$(CHECK_DIR)/scan_shift/run.log)
	$(PYTHON) checks/scan_shift.py judge --netlist $(CHECK_NETLIST) --trace $(CHECK_DIR)/scan_shift/trace.json \
		--log $(CHECK_DIR)/scan_shift/run.log --chains-report $(FLOW_RESULTS)/reports/scan_chains.txt \
		--out $(CHECK_DIR)

xcheck: $(CHECK_SIM_INPUTS)
	@mkdir -p $(CHECK_DIR)/xcheck
	@rm -f $(CHECK_DIR)/xcheck.txt $(CHECK_DIR)/xcheck/run.log*
	@printf '%s\n' -f $(CHECK_DIR)/sim/netlist.f checks/xcheck_tb.sv > $(CHECK_DIR)/xcheck/run.f
	@$(call check_sim,$(CHECK_DIR)/xcheck/run.f,xcheck_tb,,$(CHECK_DIR)/xcheck/run.log)
	$(PYTHON) checks/xcheck.py --log $(CHECK_DIR)/xcheck/run.log --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)
