# SETUP
export FLOW_DESIGN ?= sohag_acu
export FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
# These follow the grade. They are set with := so that a make for one grade, started from another's
# recipe, does not take the exported values of the first.
export FLOW_NETLIST := $(BUILD)/synth/sohag_acu.v
export FLOW_SDC := constraints/$(GRADE_NAME)_func.sdc
export FLOW_RESULTS := $(BUILD)/flow
export FLOW_THREADS := 8
export FLOW_VT := L R SL
export FLOW_MACROS := fakeram_256x64 fakeram7_256x32
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*

# FLOORPLAN
export FLOOR_UTILISATION := 0.53
export FLOOR_ASPECT := 1.6
export FLOOR_CORE_MARGIN := 2.16
# Outline fixed at RTL freeze (c5e089d): the core that 53% and 1.6:1 gave for the measured area.
export FLOOR_CORE_WIDTH := 209.736
export FLOOR_CORE_HEIGHT := 129.600
export MACRO_BACK_GAP := 1.08
export MACRO_HALO_TOP := 2.16
export TAP_DISTANCE := 25
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# SCAN
export SCAN_SYNC_PATTERNS := *u_sync_*.* u_core_reset.* u_apb_reset.*
export SCAN_CORE_CHAINS := 15
export SCAN_CORE_CLOCK := clk
export SCAN_APB_CLOCK := pclk
export SCAN_EN_GROUP := 24
export SCAN_EN_BUFFER := BUFx4_ASAP7_75t_L
export SCAN_BAND := 10.8

# POWER GRID
export BUMP_PITCH := 50
export BUMP_SIZE := 15
export TOP_STRAPS_PER_BUMP := 50
export TOP_STRAP_WIDTH := 0.44

# PLACEMENT
export PLACE_DENSITY := 0.60

# CHECKS
export CHECK_UTILISATION_TOLERANCE := 0.025

# CLOCK TREE
export CTS_ROOT_GATES := u_clock_control.*u_icg
export CTS_ROOT_GATE_GAP := 4
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW := 35
export CTS_MACRO_CLOCK_PIN := clk
export CTS_MACRO_LEAD := 50
export CTS_MACRO_BUFFER := BUFx4_ASAP7_75t_L

# TIMING REPAIR
export FLOW_MODES := func shift mbist
export FLOW_CORNERS := ss tt ff
export REPAIR_SETUP_MARGIN := 10
export REPAIR_HOLD_MARGIN := 15
export REPAIR_SLEW_MARGIN := 15
export CASE_PORTS := scan_en test_mode
export CASE_PORT_DRIVE := 4

# ECO
export ECO_ROUNDS := 2
export ECO_HOLD_MARGIN := 10

# FINISH
export FILL_CELLS := $(foreach vt,$(FLOW_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# HAND-OFF VIEWS
export VIEW_CORNERS := ss tt ff
