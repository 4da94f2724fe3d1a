# ECO 2
# Release 1.3 repairs the MBIST status at the end of a run and times the paths of the BIST select register,
# as an ECO on each grade's routed database of release 1.2. Its RTL and bench changes are patches applied
# after those of release 1.2, and its mode files stand in constraints/eco2, so that release 1.1 and
# release 1.2 still rebuild from their own files.
ECO2_NAME := $(GRADE_NAME)_eco2
ECO2_CONFIG := signoff/$(ECO2_NAME).toml
ECO2_DESIGN_JSON := eco/design$(if $(GRADE),_$(GRADE))_eco2.json
ECO2_SRC := build/eco2/src
ECO2_PATCHES := $(ECO_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_BUILD := $(BUILD)/eco2
ECO2_STAMPS := $(ECO2_BUILD)/stamps
ECO2_RESULTS := $(ECO2_BUILD)/flow
ECO2_SDC := constraints/eco2/$(GRADE_NAME)_eco2_func.sdc
ECO2_SDC_FILES := $(sort $(wildcard constraints/*.sdc constraints/eco2/*.sdc))

.PHONY: eco2-src eco2-synth eco2-base-check eco2-layout eco2-signoff eco2-run eco2-image

# PATCHED SOURCES
eco2-src: $(ECO2_SRC)/stamp

build/eco2/src_inputs.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO2_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/macros/*.v))

$(ECO2_SRC)/stamp: build/eco2/src_inputs.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
		patch --quiet --forward --no-backup-if-mismatch -d $(ECO2_SRC) -p1 < $$patch || exit 1; \
	done
	touch $@

# PATCHED SYNTHESIS
# The same synthesis as the base, on the patched RTL, as the reference of the equivalence checks. It
# reads the base's functional mode file, whose case analysis matches no pin before the flops are
# mapped, so the BIST select's paths are timed there too.
ECO2_SYNTH_DIR := $(ECO2_BUILD)/synth

eco2-synth: $(ECO2_SRC)/stamp
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO2_DESIGN_JSON) STAMPS=$(ECO2_STAMPS) SYNTH_DIR=$(ECO2_SYNTH_DIR)

# BASE CHECK
# The ECO starts only from the routed layout of release 1.2. A rebuilt first ECO whose DEF differs from
# the checksum recorded at that release stops it.
ECO2_BASE_DEF ?= $(ECO_RESULTS)/6_final.def
ECO2_BASE_SHA256 := $(if $(GRADE),8c13aecbccb7f024e68196a780b6d7005251447324035016384a6ab46f20c36b,caff0199869918e0719e9de015bde006c51138ed888d25058b21991a392d9388)

eco2-base-check: $(ECO2_STAMPS)/base.sha

$(ECO2_STAMPS)/base.sha: $(ECO_RESULTS)/6_final.odb FORCE
	@mkdir -p $(@D)
	@echo "$(ECO2_BASE_SHA256)  $(ECO2_BASE_DEF)" | sha256sum --check --status || { \
		echo "ECO STOP: $(ECO2_BASE_DEF) has SHA-256 $$(sha256sum $(ECO2_BASE_DEF) | cut -c1-64),"; \
		echo "not $(ECO2_BASE_SHA256) of release 1.2"; exit 1; }
	@$(PYTHON) scripts/stamp.py $@ $(ECO2_BASE_DEF)
	@echo "base layout $(ECO2_BASE_DEF) is the one of release 1.2"

# BASE CHECK PROBE
# A copy of release 1.2's DEF with one cell moved by one site, which the base check must stop on.
ECO2_PROBE := $(ECO2_BUILD)/probe

.PHONY: eco2-base-probe
eco2-base-probe: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(ECO2_PROBE)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		moved = re.sub(r"(\+ PLACED \( )(\d+)( \d+ \) N ;)", lambda m: m.group(1) + str(int(m.group(2)) + 54) + m.group(3), text, count=1); \
		assert moved != text; open(sys.argv[2], "w").write(moved)' $(ECO_RESULTS)/6_final.def $(ECO2_PROBE)/6_final.def
	if $(MAKE) --no-print-directory eco2-base-check ECO2_BASE_DEF=$(ECO2_PROBE)/6_final.def ECO2_STAMPS=$(ECO2_PROBE)/stamps \
		> $(ECO2_PROBE)/check.log 2>&1; then \
		echo "the base check passed a moved base"; cat $(ECO2_PROBE)/check.log; exit 1; \
	fi
	grep 'ECO STOP' $(ECO2_PROBE)/check.log
	@echo "the base check stopped on the moved base, as it must"

# LAYOUT
eco2-layout: $(ECO2_RESULTS)/6_final.odb

$(ECO2_STAMPS)/layout_inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ flow/eco2.tcl flow/common.tcl flow/setup_scenes.tcl flow/config.mk tools/pnr_eco_repair.tcl \
		tools/pnr_extract.tcl flow/def_to_gds.py flow/check_macros.tcl flow/check_supply.tcl $(ECO2_SDC_FILES)

$(ECO2_RESULTS)/6_final.odb: $(ECO2_STAMPS)/base.sha $(ECO2_STAMPS)/layout_inputs.sha
	@mkdir -p $(ECO2_RESULTS)/logs $(ECO2_RESULTS)/reports
	FLOW_RESULTS=$(ECO_RESULTS) FLOW_SDC=$(ECO2_SDC) ECO2_RESULTS=$(ECO2_RESULTS) \
		/usr/bin/time -f "eco2 %e s %M kB" -o $(ECO2_RESULTS)/logs/eco2.time \
		$(PNR) $(PNR_FLAGS) -log $(ECO2_RESULTS)/logs/eco2.log flow/eco2.tcl
	@cat $(ECO2_RESULTS)/logs/eco2.time
	cp $(FLOW_RESULTS)/power_sources.toml $(ECO2_RESULTS)/

# SIGN-OFF
# As for the first ECO, the base's own targets run on this ECO's build folder, with its design JSON,
# configuration, patched bench and mode files.
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) DESIGN_JSON=$(ECO2_DESIGN_JSON) \
	SIGNOFF_CONFIG=$(ECO2_CONFIG) FLOW_LAYOUT_GIVEN=1 CHECK_BENCH_DIR=$(ECO2_SRC)/tb \
	CHECK_UTILISATION_DEF=$(FLOW_RESULTS)/3_place.def FLOW_SDC=$(ECO2_SDC) FLOW_SDC_FILES="$(ECO2_SDC_FILES)" \
	CHECK_SDC=$(ECO2_SDC)

# ECO2_SIGNOFF_FLAGS passes --record or --release to the sign-off command of this ECO alone.
ECO2_SIGNOFF_FLAGS ?=

eco2-signoff: $(ECO2_RESULTS)/6_final.odb eco2-synth
	status=0; \
	$(ECO2_MAKE) signoff SIGNOFF_FLAGS="$(ECO2_SIGNOFF_FLAGS)" || status=1; \
	$(MAKE) --no-print-directory eco2-select-paths || status=1; \
	exit $$status

# BIST SELECT PATHS
# The worst setup path at SS and hold path at FF of those that the BIST select register starts, in func
# and mbist, with the parasitics of the last whole sign-off run.
ECO2_SELECT_REPORT := $(ECO2_RESULTS)/reports/select_paths.txt
ECO2_SPEF_DIR := $(ECO2_BUILD)/signoff/full/parasitics

.PHONY: eco2-select-paths
eco2-select-paths: $(ECO2_RESULTS)/6_final.odb flow/select_paths.tcl flow/common.tcl
	printf '%-6s %-3s %-5s %9s %9s %9s  %s\n' mode "" check "slack ps" paths failing "worst endpoint" \
		> $(ECO2_SELECT_REPORT).part
	for mode in func mbist; do \
		for corner in ss ff; do \
			SELECT_MODE=$$mode SELECT_CORNER=$$corner SELECT_DEF=$(ECO2_RESULTS)/6_final.def \
			SELECT_SPEF=$(ECO2_SPEF_DIR)/$$(echo $$corner | tr a-z A-Z).spef SELECT_REPORT=$(ECO2_SELECT_REPORT).part \
			FLOW_SDC=$(ECO2_SDC) openroad -no_splash -exit -threads $(FLOW_THREADS) flow/select_paths.tcl \
			> $(ECO2_RESULTS)/logs/select_paths_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 20 $(ECO2_RESULTS)/logs/select_paths_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	mv $(ECO2_SELECT_REPORT).part $(ECO2_SELECT_REPORT)
	cat $(ECO2_SELECT_REPORT)

# Any target of the base on this ECO's build folder, for example 'make eco2-run ECO2_TARGET=own-checks'.
ECO2_TARGET ?= own-checks

eco2-run: $(ECO2_RESULTS)/6_final.odb eco2-synth
	$(ECO2_MAKE) $(ECO2_TARGET)

# PICTURE
ECO2_IMAGE := runs/eco2_region$(if $(GRADE),_$(GRADE)).png

eco2-image: $(ECO2_RESULTS)/6_final.odb
	FLOW_RESULTS=$(ECO2_RESULTS) FLOW_IMAGE_FILE=$(ECO2_IMAGE) ECO_CELLS=eco2_cells.txt QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit -gui flow/eco1_image.tcl > $(ECO2_RESULTS)/logs/image.log 2>&1 \
		|| { tail -n 20 $(ECO2_RESULTS)/logs/image.log; exit 1; }
