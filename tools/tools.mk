# SETTINGS
TOOL_THREADS := 4
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_TOP := sohag_acu

asap7_libs = $(foreach vt,$(1),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# SYNTHESIS
# SYNTH_PARAMS takes top-level parameters as NAME=VALUE words, for trials such as TRACKER_DEPTH=8.
SYNTH_VT ?= LVT RVT
SYNTH_PARAMS ?=
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_L
SYNTH_SDC := constraints/$(GRADE_NAME)_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_STAMP := $(STAMPS)/synth_netlist.sha

.PHONY: synth eqcheck

synth: $(SYNTH_STAMP)

$(STAMPS)/synth_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo 'vt $(SYNTH_VT) params $(SYNTH_PARAMS) gate $(SYNTH_CLOCK_GATE)' | cmp -s - $@ \
	  || echo 'vt $(SYNTH_VT) params $(SYNTH_PARAMS) gate $(SYNTH_CLOCK_GATE)' > $@

$(STAMPS)/synth_inputs.sha: $(STAMPS)/rtl.sha $(STAMPS)/synth_settings.txt FORCE
	@$(PYTHON) scripts/stamp.py $@ $(STAMPS)/rtl.sha $(STAMPS)/synth_settings.txt tools/synth.tcl $(SDC_FILES)

$(SYNTH_NETLIST): $(STAMPS)/synth_inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)/reports
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_NETLIST=$@ SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_LIBS="$(call asap7_libs,$(SYNTH_VT)) $(MACRO_LIBS)" SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_SDC=$(SYNTH_SDC) SYNTH_RTL="$(RTL_FILES)" \
	  gatesyn --run-record $(SYNTH_DIR)/run_record.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true

$(SYNTH_STAMP): $(SYNTH_NETLIST) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(SYNTH_NETLIST)

# CELLS BY UNIT
# Standard cells of each unit, read from synthesis's cell usage report into a table for runs/.
UNIT_CELLS_LABEL ?= $(GRADE_NAME) on $(shell git rev-parse --short HEAD)
.PHONY: unit-cells
unit-cells: $(SYNTH_STAMP)
	$(PYTHON) tools/unit_cells.py --report $(SYNTH_DIR)/reports/cell_usage.txt --top $(SYNTH_TOP) \
		--label "$(UNIT_CELLS_LABEL)" --out runs/unit_cells_table$(if $(GRADE),_$(GRADE)).rst

# EQUIVALENCE
# EQ_NETLIST names any netlist of the flow, for example build/flow/3_place.v. Netlists after scan insertion
# are compared in functional mode, with the scan outputs removed from both sides.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME := $(basename $(notdir $(EQ_NETLIST)))
EQ_SCAN ?= $(if $(filter $(SYNTH_NETLIST),$(EQ_NETLIST)),0,1)
EQ_LIBS := $(call asap7_libs,LVT RVT SLVT) $(MACRO_LIBS)
EQ_RUN := $(BUILD)/eq/$(EQ_NAME)
EQ_WALL_S ?= 3600

eqcheck: $(EQ_RUN)/pass

$(STAMPS)/eq_$(EQ_NAME).sha: $(STAMPS)/rtl.sha $(STAMPS)/synth_settings.txt $(filter $(SYNTH_NETLIST),$(EQ_NETLIST)) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(STAMPS)/rtl.sha $(STAMPS)/synth_settings.txt $(EQ_NETLIST) \
	  tools/eqcheck_job.py tools/tools.mk

$(EQ_RUN)/pass: $(STAMPS)/eq_$(EQ_NAME).sha
	rm -rf $(EQ_RUN)
	mkdir -p $(EQ_RUN)/in
	gatesyn ref --top $(SYNTH_TOP) --threads $(TOOL_THREADS) $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix -G ,$(SYNTH_PARAMS)) --remove-port scan_out --findings $(EQ_RUN)/in/ref.findings \
	  -o $(EQ_RUN)/in/ref.v $(RTL_FILES) > $(EQ_RUN)/ref.log 2>&1 || { tail -n 20 $(EQ_RUN)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --top $(SYNTH_TOP) --netlist $(EQ_NETLIST) --run $(EQ_RUN) --hints $(SYNTH_DIR)/hints \
	  --scan $(EQ_SCAN) --threads $(TOOL_THREADS) --wall $(EQ_WALL_S) --libs $(EQ_LIBS)
	cd "$$(realpath $(EQ_RUN))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: $(EQ_NETLIST) not proved"; exit 1; fi
	touch $@

# The rest of the project names the step, not the tool.
.PHONY: equiv
equiv: eqcheck
