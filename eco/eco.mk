# ECO 1
# Release 1.2 adds the parity interrupt cause to release 1.1 as an ECO on each grade's routed database.
# The RTL and bench changes are patches, applied here to copies under build/eco/src, so that the frozen
# files of release 1.1 stay as they are and still rebuild the base.
ECO_NAME := $(GRADE_NAME)_eco1
ECO_CONFIG := signoff/$(ECO_NAME).toml
ECO_DESIGN_JSON := eco/design$(if $(GRADE),_$(GRADE))_eco1.json
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_BUILD := $(BUILD)/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_RESULTS := $(ECO_BUILD)/flow

.PHONY: eco-src eco-synth eco-base-check eco-layout eco-signoff

# PATCHED SOURCES
eco-src: $(ECO_SRC)/stamp

build/eco/src_inputs.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/macros/*.v))

$(ECO_SRC)/stamp: build/eco/src_inputs.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch --quiet --forward --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; \
	done
	touch $@

# PATCHED SYNTHESIS
# The same synthesis as the base, on the patched RTL. Its netlist is the reference of the equivalence
# checks, and its cells give the estimate that bounds the ECO's own cell count.
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/sohag_acu.v

eco-synth: $(ECO_SRC)/stamp
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN_JSON) STAMPS=$(ECO_STAMPS) SYNTH_DIR=$(ECO_SYNTH_DIR)

# BASE CHECK
# The ECO starts only from the routed layout of release 1.1. A rebuilt base whose DEF differs from the
# checksum recorded at that release stops it.
ECO_BASE_DEF ?= $(FLOW_RESULTS)/6_final.def
ECO_BASE_SHA256 := $(if $(GRADE),f1276a54d1e50b320133e39c42121b7f7db8d479d6687d749d4ff1f5647bc25b,cd20e2ed5691abf3ff1f8e21723e3ff15fa2d5f8dafb2c8b4391496d1a85ae67)

eco-base-check: $(ECO_STAMPS)/base.sha

$(ECO_STAMPS)/base.sha: $(FLOW_RESULTS)/6_final.odb FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_BASE_SHA256)  $(ECO_BASE_DEF)" | sha256sum --check --status || { \
		echo "ECO STOP: $(ECO_BASE_DEF) has SHA-256 $$(sha256sum $(ECO_BASE_DEF) | cut -c1-64),"; \
		echo "not $(ECO_BASE_SHA256) of release 1.1"; exit 1; }
	@$(PYTHON) scripts/stamp.py $@ $(ECO_BASE_DEF)
	@echo "base layout $(ECO_BASE_DEF) is the one of release 1.1"

# LAYOUT
eco-layout: $(ECO_RESULTS)/6_final.odb

$(ECO_STAMPS)/layout_inputs.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/eco1.tcl flow/common.tcl flow/setup_scenes.tcl flow/config.mk \
		tools/pnr_extract.tcl flow/def_to_gds.py flow/check_macros.tcl flow/check_supply.tcl $(FLOW_SDC_FILES)

$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/base.sha $(ECO_STAMPS)/layout_inputs.sha
	@mkdir -p $(ECO_RESULTS)/logs $(ECO_RESULTS)/reports
	ECO_RESULTS=$(ECO_RESULTS) /usr/bin/time -f "eco1 %e s %M kB" -o $(ECO_RESULTS)/logs/eco1.time \
		$(PNR) $(PNR_FLAGS) -log $(ECO_RESULTS)/logs/eco1.log flow/eco1.tcl
	@cat $(ECO_RESULTS)/logs/eco1.time
	cp $(FLOW_RESULTS)/power_sources.toml $(ECO_RESULTS)/

# BASE CHECK PROBE
# A copy of the base DEF with one cell moved by one site, which the base check must stop on.
ECO_PROBE := $(ECO_BUILD)/probe

.PHONY: eco-base-probe
eco-base-probe: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(ECO_PROBE)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		moved = re.sub(r"(\+ PLACED \( )(\d+)( \d+ \) N ;)", lambda m: m.group(1) + str(int(m.group(2)) + 54) + m.group(3), text, count=1); \
		assert moved != text; open(sys.argv[2], "w").write(moved)' $(FLOW_RESULTS)/6_final.def $(ECO_PROBE)/6_final.def
	if $(MAKE) --no-print-directory eco-base-check ECO_BASE_DEF=$(ECO_PROBE)/6_final.def ECO_STAMPS=$(ECO_PROBE)/stamps \
		> $(ECO_PROBE)/check.log 2>&1; then \
		echo "the base check passed a moved base"; cat $(ECO_PROBE)/check.log; exit 1; \
	fi
	grep 'ECO STOP' $(ECO_PROBE)/check.log
	@echo "the base check stopped on the moved base, as it must"

# SIGN-OFF
# The ECO is judged by the base's own targets, run on the ECO's build folder with its design JSON,
# its configuration and the patched bench. That folder's layout is the ECO's, and the base's stage
# rules are left out there so that nothing rebuilds it. Utilisation is a figure of the placed base.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON) \
	SIGNOFF_CONFIG=$(ECO_CONFIG) FLOW_LAYOUT_GIVEN=1 CHECK_BENCH_DIR=$(ECO_SRC)/tb \
	CHECK_UTILISATION_DEF=$(FLOW_RESULTS)/3_place.def

# ECO_SIGNOFF_FLAGS passes --record or --release to the sign-off command of the ECO alone.
ECO_SIGNOFF_FLAGS ?=

eco-signoff: $(ECO_RESULTS)/6_final.odb eco-synth
	$(ECO_MAKE) signoff SIGNOFF_FLAGS="$(ECO_SIGNOFF_FLAGS)"

# Any target of the base on the ECO's build folder, for example 'make eco-run ECO_TARGET=own-checks'.
ECO_TARGET ?= own-checks
.PHONY: eco-run
eco-run: $(ECO_RESULTS)/6_final.odb eco-synth
	$(ECO_MAKE) $(ECO_TARGET)

# PICTURE
# The region of the added cells, with their nets, into runs/.
ECO_IMAGE := runs/eco1_region$(if $(GRADE),_$(GRADE)).png

.PHONY: eco-image
eco-image: $(ECO_RESULTS)/6_final.odb
	FLOW_RESULTS=$(ECO_RESULTS) FLOW_IMAGE_FILE=$(ECO_IMAGE) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit -gui flow/eco1_image.tcl > $(ECO_RESULTS)/logs/image.log 2>&1 \
		|| { tail -n 20 $(ECO_RESULTS)/logs/image.log; exit 1; }
