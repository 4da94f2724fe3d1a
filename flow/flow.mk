include flow/config.mk
include tools/pnr.mk

FLOW_LOGS := $(FLOW_RESULTS)/logs

.PHONY: floorplan gpl place ci-flow place-image flow-clean

floorplan: $(FLOW_RESULTS)/1_3_pdn.odb
gpl: $(FLOW_RESULTS)/2_1_gpl.odb
place: $(FLOW_RESULTS)/3_place.odb

# Global placement plus the floorplan and scan checks on its DEF.
ci-flow: $(FLOW_RESULTS)/2_1_gpl.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_RESULTS)/2_1_gpl.def --config flow/config.mk \
		--report $(FLOW_RESULTS)/reports/check_floorplan_gpl.txt

place-image: $(FLOW_RESULTS)/place.png

flow-clean:
	rm -rf $(FLOW_RESULTS)

# STAMPS
# The functional SDC sources its neighbours, so every SDC beside it counts.
FLOW_SDC_FILES := $(sort $(wildcard $(dir $(FLOW_SDC))*.sdc))

$(STAMPS)/flow_inputs.sha: $(FLOW_NETLIST) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_NETLIST) $(FLOW_SDC_FILES)

$(STAMPS)/flow_1_floorplan.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/config.mk tools/pnr.mk flow/common.tcl flow/setup.tcl flow/floorplan.tcl flow/check_macros.tcl

$(STAMPS)/flow_1_2_scan.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/scan_swap.tcl

$(STAMPS)/flow_1_3_pdn.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/pdn.tcl flow/check_supply.tcl

$(STAMPS)/flow_2_1_gpl.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/global_place.tcl flow/scan_stitch.tcl flow/check_timing.tcl

$(STAMPS)/flow_3_place.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/place.tcl flow/check_macros.tcl flow/check_supply.tcl flow/check_timing.tcl

# STAGES
# Each stage reads the database of the one before it and writes its own, with a DEF beside it.
# FLOW_LAYOUT_GIVEN marks a build folder whose final layout comes from elsewhere (an ECO): it gets
# no stage rules, so that the targets below read that layout and never rebuild it.
define flow_stage
$(FLOW_RESULTS)/$(1).odb: $(2) $(STAMPS)/flow_$(1).sha
	@mkdir -p $(FLOW_LOGS) $(FLOW_RESULTS)/reports
	/usr/bin/time -f "$(1) %e s %M kB" -o $(FLOW_LOGS)/$(1).time \
		$(PNR) $(PNR_FLAGS) -log $(FLOW_LOGS)/$(1).log flow/$(3).tcl
	@cat $(FLOW_LOGS)/$(1).time
endef

ifeq ($(FLOW_LAYOUT_GIVEN),)
$(eval $(call flow_stage,1_floorplan,$(STAMPS)/flow_inputs.sha,floorplan))
$(eval $(call flow_stage,1_2_scan,$(FLOW_RESULTS)/1_floorplan.odb,scan_swap))
$(eval $(call flow_stage,1_3_pdn,$(FLOW_RESULTS)/1_2_scan.odb,pdn))
$(eval $(call flow_stage,2_1_gpl,$(FLOW_RESULTS)/1_3_pdn.odb,global_place))
$(eval $(call flow_stage,3_place,$(FLOW_RESULTS)/2_1_gpl.odb,place))
endif

# PICTURE
$(FLOW_RESULTS)/place.png: $(FLOW_RESULTS)/3_place.odb flow/image.tcl flow/common.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -gui flow/image.tcl > $(FLOW_LOGS)/image.log 2>&1

# LAYOUT STAGES
.PHONY: cts
cts: $(FLOW_RESULTS)/4_1_cts.odb

$(STAMPS)/flow_4_1_cts.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/cts.tcl flow/scan_order.tcl tools/pnr_clock_tree.tcl flow/check_macros.tcl flow/check_supply.tcl flow/check_endpoints.tcl

ifeq ($(FLOW_LAYOUT_GIVEN),)
$(eval $(call flow_stage,4_1_cts,$(FLOW_RESULTS)/3_place.odb,cts))
endif

.PHONY: cts-repair
cts-repair: $(FLOW_RESULTS)/4_cts.odb

$(STAMPS)/flow_4_cts.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/common.tcl flow/setup_scenes.tcl flow/cts_repair.tcl flow/check_macros.tcl flow/check_supply.tcl flow/check_endpoints.tcl

ifeq ($(FLOW_LAYOUT_GIVEN),)
$(eval $(call flow_stage,4_cts,$(FLOW_RESULTS)/4_1_cts.odb,cts_repair))
endif

.PHONY: global-route
global-route: $(FLOW_RESULTS)/5_1_grt.odb

$(STAMPS)/flow_5_1_grt.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/common.tcl flow/setup_scenes.tcl flow/global_route.tcl flow/check_macros.tcl flow/check_supply.tcl flow/check_endpoints.tcl

ifeq ($(FLOW_LAYOUT_GIVEN),)
$(eval $(call flow_stage,5_1_grt,$(FLOW_RESULTS)/4_cts.odb,global_route))
endif

.PHONY: route
route: $(FLOW_RESULTS)/5_route.odb

$(STAMPS)/flow_5_route.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/common.tcl flow/setup_scenes.tcl flow/detail_route.tcl flow/check_macros.tcl flow/check_supply.tcl

ifeq ($(FLOW_LAYOUT_GIVEN),)
$(eval $(call flow_stage,5_route,$(FLOW_RESULTS)/5_1_grt.odb,detail_route))
endif

.PHONY: eco finish route-image
eco: $(FLOW_RESULTS)/5_2_eco.odb
finish: $(FLOW_RESULTS)/6_final.odb
route-image: $(FLOW_RESULTS)/route.png

$(STAMPS)/flow_5_2_eco.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/common.tcl flow/setup_scenes.tcl flow/eco.tcl tools/pnr_extract.tcl flow/check_macros.tcl flow/check_supply.tcl

ifeq ($(FLOW_LAYOUT_GIVEN),)
$(eval $(call flow_stage,5_2_eco,$(FLOW_RESULTS)/5_route.odb,eco))
endif

$(STAMPS)/flow_6_final.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/common.tcl flow/setup_scenes.tcl flow/finish.tcl tools/pnr_extract.tcl flow/def_to_gds.py flow/check_macros.tcl flow/check_supply.tcl

ifeq ($(FLOW_LAYOUT_GIVEN),)
$(eval $(call flow_stage,6_final,$(FLOW_RESULTS)/5_2_eco.odb,finish))
endif

$(FLOW_RESULTS)/route.png: $(FLOW_RESULTS)/5_route.odb flow/image.tcl flow/common.tcl
	FLOW_IMAGE_STAGE=5_route QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -gui flow/image.tcl > $(FLOW_LOGS)/route_image.log 2>&1
	mv $(FLOW_RESULTS)/5_route.png $@

# HAND-OFF VIEWS
FLOW_VIEWS := $(FLOW_RESULTS)/views
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(FLOW_VIEWS)/$(FLOW_DESIGN)_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(FLOW_MODES),$(FLOW_VIEWS)/$(FLOW_DESIGN)_$(mode).sdc)

.PHONY: views
views: $(VIEW_LIBS) $(VIEW_SDCS)

$(FLOW_VIEWS)/constraints/stamp: $(FLOW_SDC_FILES)
	@mkdir -p $(@D)
	for file in $(FLOW_SDC_FILES); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	touch $@

# The session of the first corner also writes the abstract and the netlist.
$(FLOW_VIEWS)/$(FLOW_DESIGN)_%.lib: $(FLOW_RESULTS)/6_final.odb $(FLOW_VIEWS)/constraints/stamp flow/views.tcl flow/common.tcl tools/pnr_extract.tcl
	VIEW_CORNER=$* $(PNR) $(PNR_FLAGS) -log $(FLOW_LOGS)/views_$*.log flow/views.tcl

# One mode's constraints as read at the slow and at the fast corner. The fast session also
# records the clock arrivals at both corners' reference pins, for the join below.
.PRECIOUS: $(FLOW_VIEWS)/sdc/%_ss.sdc $(FLOW_VIEWS)/sdc/%_ff.sdc
$(FLOW_VIEWS)/sdc/%_ss.sdc: $(VIEW_LIBS) $(FLOW_SDC_FILES) flow/write_sdc.tcl flow/common.tcl
	@mkdir -p $(@D)
	VIEW_MODE=$* VIEW_CORNER=ss openroad -no_splash -exit -threads $(FLOW_THREADS) flow/write_sdc.tcl \
		> $(FLOW_LOGS)/views_sdc_$*_ss.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/views_sdc_$*_ss.log; exit 1; }

$(FLOW_VIEWS)/sdc/%_ff.sdc: $(FLOW_VIEWS)/sdc/%_ss.sdc
	VIEW_MODE=$* VIEW_CORNER=ff VIEW_OTHER_SDC=$< openroad -no_splash -exit -threads $(FLOW_THREADS) flow/write_sdc.tcl \
		> $(FLOW_LOGS)/views_sdc_$*_ff.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/views_sdc_$*_ff.log; exit 1; }

$(FLOW_VIEWS)/$(FLOW_DESIGN)_%.sdc: $(FLOW_VIEWS)/sdc/%_ss.sdc $(FLOW_VIEWS)/sdc/%_ff.sdc scripts/merge_sdc.py
	$(PYTHON) scripts/merge_sdc.py --slow $< --fast $(word 2,$^) --fast-arrivals $(FLOW_VIEWS)/sdc/$*_ff.arrivals --out $@

# HOLD CELL REPORT
.PHONY: hold-report
hold-report: $(FLOW_RESULTS)/reports/hold_cells.txt

$(FLOW_RESULTS)/reports/hold_cells.txt: $(FLOW_RESULTS)/6_final.odb flow/hold_report.tcl flow/common.tcl flow/setup_scenes.tcl
	$(PNR) $(PNR_FLAGS) -log $(FLOW_LOGS)/hold_report.log flow/hold_report.tcl

# ROOT GATE REPORT
# Enable slack of every root clock gate in func and mbist at SS, with the parasitics of the last whole
# sign-off run, so that it reads as the sign-off timer does.
.PHONY: root-gates
root-gates: $(FLOW_RESULTS)/reports/root_gates.txt

GATE_SPEF := $(BUILD)/signoff/full/parasitics/SS.spef

$(FLOW_RESULTS)/reports/root_gates.txt: $(FLOW_RESULTS)/6_final.odb $(GATE_SPEF) flow/root_gates.tcl flow/common.tcl $(FLOW_SDC_FILES)
	rm -f $@.part
	for mode in func mbist; do \
		GATE_MODE=$$mode GATE_DEF=$(FLOW_RESULTS)/6_final.def GATE_SPEF=$(GATE_SPEF) GATE_REPORT=$@.part \
		openroad -no_splash -exit -threads $(FLOW_THREADS) flow/root_gates.tcl > $(FLOW_LOGS)/root_gates_$$mode.log 2>&1 \
		|| { tail -n 20 $(FLOW_LOGS)/root_gates_$$mode.log; exit 1; }; \
	done
	mv $@.part $@
	cat $@
