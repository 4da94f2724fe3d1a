SHELL := /bin/bash
PYTHON ?= python3

# SPEED GRADE
# GRADE=1g15 builds and judges the 1.15 GHz grade from the same files, in build/1g15. The 1.06 GHz grade has
# no suffix and builds in build/.
GRADE ?=
GRADE_NAME := sohag_acu$(if $(GRADE),_$(GRADE))
DESIGN_JSON := design$(if $(GRADE),_$(GRADE)).json
BUILD := build$(if $(GRADE),/$(GRADE))
STAMPS := $(BUILD)/stamps
export GRADE

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

.PHONY: all ci ci-function ci-grade ci-early FORCE
all: place

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
CI_OUT := $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# STAMPS
$(STAMPS)/rtl.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(DESIGN_JSON) $(RTL_FILES)

include tools/tools.mk
include flow/flow.mk
include formal/murphi/model.mk
include formal/mutants/mutants.mk
include checks/checks.mk
include tests/extra/extra.mk
include tests/probes/flow_checks.mk
include eco/eco.mk
include eco/eco2.mk

# CI
# Each step stops the run on failure.
ci:
	$(PYTHON) -m pytest -q tests
	$(MAKE) ci-function
	$(MAKE) ci-flow
	$(MAKE) equiv EQ_NETLIST=$(FLOW_RESULTS)/2_1_gpl.v
	$(MAKE) ci-early
	$(MAKE) mutant-proofs
	$(MAKE) extra-bench-mutant
	$(MAKE) extra-bench-reset-mutant
	$(MAKE) extra-bench-reset-seen-mutant
	$(MAKE) ci-eco
	$(MAKE) ci-grade GRADE=1g15

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function

# The 1.15 GHz grade shares the RTL and the bench. Its CI run repeats the bench at 870 ps and leaves
# mutants and coverage to the 1.06 GHz run.
ci-grade:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_OUT)/function
	$(MAKE) ci-flow
	$(MAKE) equiv EQ_NETLIST=$(FLOW_RESULTS)/2_1_gpl.v
	$(MAKE) ci-early

# The bench of the latest ECO on its patched RTL at 943 ps. Its layout needs the routed base, so CI
# leaves it to make signoff.
.PHONY: ci-eco
ci-eco: eco2-src
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out $(ECO2_BUILD)/ci/function

# SIGN-OFF
# Every part runs before the result is judged, so that one failure does not hide another. Each grade's
# ECOs follow its base, each starting from the routed layout of the one before.
.PHONY: signoff handoff signoff-all
signoff-all:
	status=0; \
	$(MAKE) signoff GRADE= || status=1; \
	$(MAKE) eco-signoff GRADE= || status=1; \
	$(MAKE) eco2-signoff GRADE= || status=1; \
	$(MAKE) signoff GRADE=1g15 || status=1; \
	$(MAKE) eco-signoff GRADE=1g15 || status=1; \
	$(MAKE) eco2-signoff GRADE=1g15 || status=1; \
	$(MAKE) mutant-proofs GRADE= || status=1; \
	exit $$status

signoff: $(FLOW_RESULTS)/6_final.odb
	$(MAKE) handoff
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) hold-report || status=1; \
	$(MAKE) root-gates || status=1; \
	$(MAKE) handoff-check || status=1; \
	$(MAKE) handoff-manifest || status=1; \
	exit $$status

# The worst setup and hold path of each mode, from the last whole sign-off run.
WORST_PATHS_LABEL ?= $(shell git rev-parse --short HEAD)
.PHONY: worst-paths
worst-paths:
	$(PYTHON) scripts/worst_paths.py $(BUILD)/signoff/full --label "$(WORST_PATHS_LABEL)" --out runs/worst_paths_excerpt$(if $(GRADE),_$(GRADE)).rst

# Static IR drop of both rails from the last whole sign-off run, with the bump feed points.
.PHONY: ir-map
ir-map:
	$(PYTHON) scripts/ir_map.py --ir $(BUILD)/signoff/full/ir --sources $(FLOW_RESULTS)/power_sources.toml \
		--def $(FLOW_RESULTS)/6_final.def --out runs/ir_map$(if $(GRADE),_$(GRADE)).png

# HAND-OFF
# The manifest is written again after the sign-off run, so that it names that run's verdict.
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECK := $(BUILD)/handoff_check

.PHONY: handoff-manifest handoff-check
handoff: views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/$(FLOW_DESIGN).gds
	cp $(FLOW_VIEWS)/$(FLOW_DESIGN).lef $(FLOW_VIEWS)/$(FLOW_DESIGN).v $(VIEW_LIBS) $(VIEW_SDCS) $(HANDOFF)/
	cp $(foreach corner,$(VIEW_CORNERS),$(FLOW_VIEWS)/$(FLOW_DESIGN)_$(corner).spef) $(HANDOFF)/
	$(MAKE) handoff-manifest

handoff-manifest:
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --signoff $(BUILD)/signoff/full/report.json --design-json $(DESIGN_JSON)

# Reads the hand-off folder as chip integration would. It needs a routed layout, so CI leaves it out.
# The exported SDCs are compared with the mode files that the layout was timed with.
HANDOFF_SOURCE_DIR = $(patsubst %/,%,$(dir $(FLOW_SDC)))
HANDOFF_SOURCE_NAME = $(patsubst %_func.sdc,%,$(notdir $(FLOW_SDC)))

handoff-check:
	status=0; \
	$(PYTHON) tests/handoff/check_sdc.py --handoff $(HANDOFF) --constraints $(HANDOFF_SOURCE_DIR) \
		--source-name $(HANDOFF_SOURCE_NAME) --out $(HANDOFF_CHECK)/sdc || status=1; \
	$(PYTHON) tests/handoff/read_views.py --handoff $(HANDOFF) --design-json $(DESIGN_JSON) --out $(HANDOFF_CHECK)/views || status=1; \
	$(PYTHON) tests/handoff/read_gds.py --gds $(HANDOFF)/$(FLOW_DESIGN).gds --lef $(HANDOFF)/$(FLOW_DESIGN).lef \
		--design-json $(DESIGN_JSON) --out $(HANDOFF_CHECK)/gds || status=1; \
	exit $$status

# Bad copies of the hand-off GDS, each of which the GDS read-back must fail (about 8 minutes).
.PHONY: handoff-gds-probe
handoff-gds-probe:
	$(PYTHON) tests/probes/handoff_gds.py --gds $(HANDOFF)/$(FLOW_DESIGN).gds --lef $(HANDOFF)/$(FLOW_DESIGN).lef \
		--design-json $(DESIGN_JSON) --out $(BUILD)/probes/handoff_gds

ci-early: $(FLOW_RESULTS)/2_1_gpl.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/2_1_gpl.def --out $(CI_OUT)/early

# LOG PROBE
# The conflicts run on the RTL with a monitor on the violation log, at the grade's clock. It prints every
# cycle in which a lane denies and the lane that the log took, so that a deny the bench misses can be traced.
LOG_PROBE := $(BUILD)/probes/log

.PHONY: log-probe
log-probe: $(CHECK_DIR)/cells/asap7_L.v
	@mkdir -p $(LOG_PROBE)
	printf '%s\n' -v $< -Itb tb/acu_sram_activity_pkg.sv $(CHECK_MACRO_MODELS) $(RTL_FILES) tb/sohag_acu_tb.sv \
		tests/probes/log_monitor.sv > $(LOG_PROBE)/run.f
	$(call check_sim,$(LOG_PROBE)/run.f,sohag_acu_tb,+test=conflicts +seed=2 +period_ns=$(CHECK_CLOCK_NS),$(LOG_PROBE)/run.log)
	grep -E '^(LOG|ERROR|BENCH)' $(LOG_PROBE)/run.log

# INTEGRATION TABLES
# Pins, bumps and scan chains of doc/integration.rst, read from the final layout as it stands.
# The rule names no layout file as a prerequisite, so that it never starts the flow.
INTEGRATION_TABLES ?= doc/integration_tables$(if $(GRADE),_$(GRADE)).rst

.PHONY: integration-tables
integration-tables:
	$(PYTHON) scripts/integration_tables.py --def $(FLOW_RESULTS)/6_final.def --netlist $(FLOW_RESULTS)/6_final.v \
		--sources $(FLOW_RESULTS)/power_sources.toml --out $(INTEGRATION_TABLES)

FORCE:

