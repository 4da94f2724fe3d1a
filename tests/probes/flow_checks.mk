# SETTINGS
PROBE_DIR := $(BUILD)/probe_flow
PROBE_SCRIPTS := tests/probes/flow_checks
PROBE_SDC := $(notdir $(FLOW_SDC))
PROBE_PNR = FLOW_THREADS=$(TOOL_THREADS) $(PNR) $(PNR_FLAGS)
PROBE_NAMES := setup cts_sdc scenes_sdc check_timing check_endpoints check_macros check_supply check_grid scan_swap \
	read_views
PROBE_TARGETS := $(addprefix probe-,$(subst _,-,$(PROBE_NAMES)))

# Every probe runs before the result is judged, so that one miss does not hide another.
.PHONY: flow-check-probes $(PROBE_TARGETS)

flow-check-probes: $(PROBE_TARGETS)
	@missed=$$(grep -L 'as expected$$' $(foreach name,$(PROBE_NAMES),$(PROBE_DIR)/$(name)/result)); \
	if [ -n "$$missed" ]; then echo "Flow check probes missed: $$missed"; exit 1; fi

# HELPERS
# probe_folder: name. Starts the probe in an empty folder of its own.
probe_folder = rm -rf $(PROBE_DIR)/$(1) && mkdir -p $(PROBE_DIR)/$(1)/reports

# probe_database: folder, stage. The databases of the last flow run are linked, never named as
# prerequisites, so that a probe never starts the flow.
probe_database = test -f $(FLOW_RESULTS)/$(2).odb || { echo "$(FLOW_RESULTS)/$(2).odb is missing"; exit 1; }; \
	ln -sfn $(abspath $(FLOW_RESULTS))/$(2).odb $(PROBE_DIR)/$(1)/$(2).odb

# probe_constraints: folder. A copy of every SDC beside the mode file, which sources its neighbours.
probe_constraints = mkdir -p $(PROBE_DIR)/$(1)/sdc && cp $(FLOW_SDC_FILES) $(PROBE_DIR)/$(1)/sdc/

# probe_check: folder, setup script, stage, checks, mode file
probe_check = PROBE_SETUP=$(2) PROBE_STAGE=$(3) PROBE_CHECKS="$(4)" FLOW_SDC=$(5) FLOW_RESULTS=$(PROBE_DIR)/$(1) \
	$(PROBE_PNR) $(PROBE_SCRIPTS)/run_check.tcl

# probe_result: folder, check, bad input, pattern of the stop message. The recipe leaves the exit
# codes of the two runs in good and bad, and their output in good.log and bad.log.
probe_result = \
	if [ $$good -ne 0 ]; then echo "$(2): failed on the good input, see $(PROBE_DIR)/$(1)/good.log"; \
	elif [ $$bad -eq 0 ]; then echo "$(2): passed on $(3)"; \
	elif ! grep -m 1 -E '$(4)' $(PROBE_DIR)/$(1)/bad.log > $(PROBE_DIR)/$(1)/message; then \
	  echo "$(2): stopped on $(3) without its message, see $(PROBE_DIR)/$(1)/bad.log"; \
	else echo "$(2): failed on $(3) as expected"; fi | tee $(PROBE_DIR)/$(1)/result

# UNMATCHED CONSTRAINT
# The bad line times the byte strobes of APB4, which this APB port does not have.
probe-setup:
	@$(call probe_folder,setup)
	@$(call probe_database,setup,2_1_gpl)
	@$(call probe_constraints,setup)
	@echo 'set_input_delay 5000 -clock pclk [get_ports apb_pstrb*]' >> $(PROBE_DIR)/setup/sdc/$(PROBE_SDC)
	@good=0; bad=0; \
	$(call probe_check,setup,setup,2_1_gpl,,$(FLOW_SDC)) > $(PROBE_DIR)/setup/good.log 2>&1 || good=$$?; \
	$(call probe_check,setup,setup,2_1_gpl,,$(PROBE_DIR)/setup/sdc/$(PROBE_SDC)) > $(PROBE_DIR)/setup/bad.log 2>&1 || bad=$$?; \
	$(call probe_result,setup,setup.tcl,an SDC naming the missing port apb_pstrb,FLOW FAILED: .*match nothing)

# UNMATCHED CONSTRAINT AFTER THE TREE
# The bad line is read only once the tree is built, so the check before the tree passes it and
# the clock tree script's own check must stop on it. The gate it names does not exist.
probe-cts-sdc:
	@$(call probe_folder,cts_sdc)
	@$(call probe_database,cts_sdc,3_place)
	@$(call probe_constraints,cts_sdc)
	@printf '%s\n' 'if {[info exists ::clock_tree_built] && $$::clock_tree_built} {' \
	  '  set_propagated_clock [get_pins u_missing_gate/GCLK]' '}' >> $(PROBE_DIR)/cts_sdc/sdc/$(PROBE_SDC)
	@good=0; bad=0; \
	FLOW_RESULTS=$(PROBE_DIR)/cts_sdc $(PROBE_PNR) flow/cts.tcl > $(PROBE_DIR)/cts_sdc/good.log 2>&1 || good=$$?; \
	FLOW_SDC=$(PROBE_DIR)/cts_sdc/sdc/$(PROBE_SDC) FLOW_RESULTS=$(PROBE_DIR)/cts_sdc $(PROBE_PNR) flow/cts.tcl \
	  > $(PROBE_DIR)/cts_sdc/bad.log 2>&1 || bad=$$?; \
	$(call probe_result,cts_sdc,cts.tcl,an SDC naming a missing gate once the tree is built,FLOW FAILED: .*match nothing after the clock tree)

# UNMATCHED CONSTRAINT IN A LATER MODE
# Stages with scenes read every mode's file. The bad line is in the memory test mode only, so
# that the functional mode, read first, passes.
PROBE_MBIST_SDC := $(subst _func.sdc,_mbist.sdc,$(PROBE_SDC))

probe-scenes-sdc:
	@$(call probe_folder,scenes_sdc)
	@$(call probe_database,scenes_sdc,4_cts)
	@$(call probe_constraints,scenes_sdc)
	@echo 'set_input_delay 5000 -clock pclk [get_ports apb_pstrb*]' >> $(PROBE_DIR)/scenes_sdc/sdc/$(PROBE_MBIST_SDC)
	@good=0; bad=0; \
	$(call probe_check,scenes_sdc,setup_scenes,4_cts,,$(FLOW_SDC)) > $(PROBE_DIR)/scenes_sdc/good.log 2>&1 || good=$$?; \
	$(call probe_check,scenes_sdc,setup_scenes,4_cts,,$(PROBE_DIR)/scenes_sdc/sdc/$(PROBE_SDC)) \
	  > $(PROBE_DIR)/scenes_sdc/bad.log 2>&1 || bad=$$?; \
	$(call probe_result,scenes_sdc,setup_scenes.tcl,a memory test mode SDC naming the missing port apb_pstrb,FLOW FAILED: constraints of mode mbist match nothing)

# UNCONSTRAINED REGISTERS
# Without the input delays of the request lanes, the lane skid registers have no arrival.
PROBE_PORTS := sohag_acu_ports.sdc

probe-check-timing:
	@$(call probe_folder,check_timing)
	@$(call probe_database,check_timing,2_1_gpl)
	@$(call probe_constraints,check_timing)
	@sed -i '/^set_input_delay .*request_inputs/d' $(PROBE_DIR)/check_timing/sdc/$(PROBE_PORTS)
	@good=0; bad=0; \
	$(call probe_check,check_timing,setup,2_1_gpl,check_timing,$(FLOW_SDC)) > $(PROBE_DIR)/check_timing/good.log 2>&1 || good=$$?; \
	$(call probe_check,check_timing,setup,2_1_gpl,check_timing,$(PROBE_DIR)/check_timing/sdc/$(PROBE_SDC)) \
	  > $(PROBE_DIR)/check_timing/bad.log 2>&1 || bad=$$?; \
	$(call probe_result,check_timing,check_timing.tcl,an SDC without the request lane input delays,FLOW FAILED: .*unconstrained)

# UNCONSTRAINED PORTS AFTER THE TREE
probe-check-endpoints:
	@$(call probe_folder,check_endpoints)
	@$(call probe_database,check_endpoints,4_cts)
	@$(call probe_constraints,check_endpoints)
	@sed -i '/^set_output_delay .*verdict_outputs/d' $(PROBE_DIR)/check_endpoints/sdc/$(PROBE_PORTS)
	@good=0; bad=0; \
	$(call probe_check,check_endpoints,setup_scenes,4_cts,check_endpoints,$(FLOW_SDC)) \
	  > $(PROBE_DIR)/check_endpoints/good.log 2>&1 || good=$$?; \
	$(call probe_check,check_endpoints,setup_scenes,4_cts,check_endpoints,$(PROBE_DIR)/check_endpoints/sdc/$(PROBE_SDC)) \
	  > $(PROBE_DIR)/check_endpoints/bad.log 2>&1 || bad=$$?; \
	$(call probe_result,check_endpoints,check_endpoints.tcl,an SDC without the verdict output delays,FLOW FAILED: .*unconstrained)

# TURNED MACRO
probe-check-macros:
	@$(call probe_folder,check_macros)
	@$(call probe_database,check_macros,3_place)
	@PROBE_IN=$(PROBE_DIR)/check_macros/3_place.odb PROBE_OUT=$(PROBE_DIR)/check_macros/turned_macro.odb \
	  $(PROBE_PNR) $(PROBE_SCRIPTS)/turn_macro.tcl > $(PROBE_DIR)/check_macros/make_bad.log 2>&1 \
	  || { tail -n 5 $(PROBE_DIR)/check_macros/make_bad.log; exit 1; }
	@good=0; bad=0; \
	$(call probe_check,check_macros,setup,3_place,check_macros,$(FLOW_SDC)) > $(PROBE_DIR)/check_macros/good.log 2>&1 || good=$$?; \
	$(call probe_check,check_macros,setup,turned_macro,check_macros,$(FLOW_SDC)) > $(PROBE_DIR)/check_macros/bad.log 2>&1 || bad=$$?; \
	$(call probe_result,check_macros,check_macros.tcl,3_place.odb with one macro turned to R180,FLOW FAILED: illegal macros)

# FLOATING SUPPLY PIN
probe-check-supply:
	@$(call probe_folder,check_supply)
	@$(call probe_database,check_supply,2_1_gpl)
	@PROBE_IN=$(PROBE_DIR)/check_supply/2_1_gpl.odb PROBE_OUT=$(PROBE_DIR)/check_supply/floating_supply.odb \
	  $(PROBE_PNR) $(PROBE_SCRIPTS)/float_supply_pin.tcl > $(PROBE_DIR)/check_supply/make_bad.log 2>&1 \
	  || { tail -n 5 $(PROBE_DIR)/check_supply/make_bad.log; exit 1; }
	@good=0; bad=0; \
	$(call probe_check,check_supply,setup,2_1_gpl,check_supply,$(FLOW_SDC)) > $(PROBE_DIR)/check_supply/good.log 2>&1 || good=$$?; \
	$(call probe_check,check_supply,setup,floating_supply,check_supply,$(FLOW_SDC)) > $(PROBE_DIR)/check_supply/bad.log 2>&1 || bad=$$?; \
	$(call probe_result,check_supply,check_supply.tcl,2_1_gpl.odb with one VDD pin off its net,FLOW FAILED: .*supply pins are unconnected)

# SUPPLY STRAP WITHOUT VIAS
# Before detailed placement the supply check judges the grid alone. The bad copy has one VDD strap
# on M7 cut off from M6 and M8.
probe-check-grid:
	@$(call probe_folder,check_grid)
	@$(call probe_database,check_grid,2_1_gpl)
	@PROBE_IN=$(PROBE_DIR)/check_grid/2_1_gpl.odb PROBE_OUT=$(PROBE_DIR)/check_grid/cut_strap.odb \
	  $(PROBE_PNR) $(PROBE_SCRIPTS)/cut_strap_vias.tcl > $(PROBE_DIR)/check_grid/make_bad.log 2>&1 \
	  || { tail -n 5 $(PROBE_DIR)/check_grid/make_bad.log; exit 1; }
	@good=0; bad=0; \
	$(call probe_check,check_grid,setup,2_1_gpl,check_supply,$(FLOW_SDC)) > $(PROBE_DIR)/check_grid/good.log 2>&1 || good=$$?; \
	$(call probe_check,check_grid,setup,cut_strap,check_supply,$(FLOW_SDC)) > $(PROBE_DIR)/check_grid/bad.log 2>&1 || bad=$$?; \
	$(call probe_result,check_grid,check_supply.tcl,2_1_gpl.odb with one VDD strap on M7 without vias,Check connectivity failed on VDD)

# FLOP WITHOUT A SCAN TWIN
# The scan swap is run whole, as its stage is, from a floorplan in a folder of its own.
probe-scan-swap:
	@$(call probe_folder,scan_swap)
	@mkdir -p $(PROBE_DIR)/scan_swap/good/reports $(PROBE_DIR)/scan_swap/bad/reports
	@$(call probe_database,scan_swap/good,1_floorplan)
	@PROBE_IN=$(PROBE_DIR)/scan_swap/good/1_floorplan.odb PROBE_OUT=$(PROBE_DIR)/scan_swap/bad/1_floorplan.odb \
	  $(PROBE_PNR) $(PROBE_SCRIPTS)/drop_scan_twin.tcl > $(PROBE_DIR)/scan_swap/make_bad.log 2>&1 \
	  || { tail -n 5 $(PROBE_DIR)/scan_swap/make_bad.log; exit 1; }
	@good=0; bad=0; \
	FLOW_RESULTS=$(PROBE_DIR)/scan_swap/good $(PROBE_PNR) flow/scan_swap.tcl > $(PROBE_DIR)/scan_swap/good.log 2>&1 || good=$$?; \
	FLOW_RESULTS=$(PROBE_DIR)/scan_swap/bad $(PROBE_PNR) flow/scan_swap.tcl > $(PROBE_DIR)/scan_swap/bad.log 2>&1 || bad=$$?; \
	$(call probe_result,scan_swap,scan_swap.tcl,1_floorplan.odb with one negative-edge flop,FLOW FAILED: .*no scan twin)

# VIEW READ-BACK
# The abstract and the timing views are written from the final database as the views rule writes
# them. The bad copy loses the interrupt pin from the slow Liberty view.
PROBE_VIEWS := $(PROBE_DIR)/read_views/views
PROBE_CUT := $(PROBE_DIR)/read_views/cut

probe-read-views:
	@$(call probe_folder,read_views)
	@$(call probe_database,read_views,6_final)
	@mkdir -p $(PROBE_VIEWS)/constraints $(PROBE_CUT)
	@for file in $(FLOW_SDC_FILES); do sed '/set_driving_cell/d' $$file > $(PROBE_VIEWS)/constraints/$$(basename $$file); done
	@for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner FLOW_RESULTS=$(PROBE_DIR)/read_views $(PROBE_PNR) flow/views.tcl \
	    > $(PROBE_DIR)/read_views/views_$$corner.log 2>&1 || { tail -n 5 $(PROBE_DIR)/read_views/views_$$corner.log; exit 1; }; \
	done
	@cp $(PROBE_VIEWS)/$(FLOW_DESIGN).lef $(PROBE_VIEWS)/$(FLOW_DESIGN).v $(PROBE_VIEWS)/*.lib $(PROBE_CUT)/
	@sed '/^    pin("apb_irq") {/,/^    }/d' $(PROBE_VIEWS)/$(FLOW_DESIGN)_ss.lib > $(PROBE_CUT)/$(FLOW_DESIGN)_ss.lib
	@good=0; bad=0; \
	$(PYTHON) tests/handoff/read_views.py --handoff $(PROBE_VIEWS) --design-json $(DESIGN_JSON) \
	  --out $(PROBE_DIR)/read_views/good > $(PROBE_DIR)/read_views/good.log 2>&1 || good=$$?; \
	$(PYTHON) tests/handoff/read_views.py --handoff $(PROBE_CUT) --design-json $(DESIGN_JSON) \
	  --out $(PROBE_DIR)/read_views/bad > $(PROBE_DIR)/read_views/bad.log 2>&1 || bad=$$?; \
	$(call probe_result,read_views,read_views.py,an SS Liberty view without pin apb_irq,liberty ss pins +FAIL)
