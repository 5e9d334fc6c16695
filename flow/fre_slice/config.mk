# fre_slice, hardened once and placed four times at the top
export PLATFORM          = asap7
export DESIGN_NAME       = fre_slice
export DESIGN_NICKNAME   = fre_slice

FRE_CONFIG_DIR          := $(dir $(lastword $(MAKEFILE_LIST)))
FRE_ROOT                ?= $(abspath $(FRE_CONFIG_DIR)/../..)
FRE_SCRIPTS              = $(FRE_ROOT)/flow/scripts
FRE_FAKERAM              = $(FLOW_HOME)/platforms/asap7

FRE_SLICE_SOURCES       ?= $(addprefix $(FRE_ROOT)/rtl/,fre_slice.v fre_bank.v fre_sweep.v fre_rst_sync.v fre_sram_64x256.v fre_clkgate.v)
export VERILOG_FILES     = $(FRE_SLICE_SOURCES)
export VERILOG_INCLUDE_DIRS = $(FRE_ROOT)/rtl

# The SDC path under our own name, since the flow drops SDC_FILE before the
# clock tree step, where the constraints are read again.
export FRE_SDC_FILE      = $(FRE_ROOT)/constraints/fre_slice.sdc
export SDC_FILE          = $(FRE_SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# LVT gives the flops and clock buffers; SLVT is held to 35% of cells.
export ASAP7_USE_VT      = LVT SLVT

export ADDITIONAL_LEFS   = $(FRE_FAKERAM)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS   = $(FRE_FAKERAM)/lib/NLDM/fakeram7_64x256.lib
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical view is written for the top's power analysis only.
export TYP_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FRE_SCRIPTS)/rc.tcl

# synth
export CORNER            = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE    =
export SYNTH_ARGS        = -noabc

# floorplan
export FRE_BANKS         = $(shell sed -n 's/.*BANKS *= *\([0-9]*\).*/\1/p' $(FRE_ROOT)/rtl/fre_config.vh)
export FRE_UTILIZATION   = 52
export FRE_ASPECT        = 2.0
export FRE_GROWTH        = 1.25
export FRE_OUTLINE       = $(OBJECTS_DIR)/outline.mk
-include $(FRE_OUTLINE)
export POST_FLOORPLAN_TCL = $(FRE_SCRIPTS)/scan_swap.tcl
export FOOTPRINT_TCL     = $(FRE_SCRIPTS)/pins_slice.tcl
export MACRO_PLACEMENT_TCL = $(FRE_SCRIPTS)/macros_slice.tcl
export FRE_HEADER_MATCH  = head|hdr
export FRE_COVERAGE_MATCH = cov
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL           = $(FRE_SCRIPTS)/pdn_slice.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# place
# Routed slews came out up to 24% over the estimates (slice, 0.397 ns
# against the 0.32 ns limit), so repair keeps that much in hand.
export SLEW_MARGIN       = 25
export CAP_MARGIN        = 20
export PLACE_DENSITY     = 0.60
export POST_GLOBAL_PLACE_TCL = $(FRE_SCRIPTS)/supplies.tcl
# Chains are stitched by location once the cells are placed, ahead of repair.
export PRE_RESIZE_TCL    = $(FRE_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL   = $(FRE_SCRIPTS)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FRE_SCRIPTS)/place_report.tcl

# cts
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST      = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL       = $(FRE_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL      = $(FRE_SCRIPTS)/cts_post.tcl
# Slow-corner advance of each SRAM clock gate's tap over the mean register
# arrival, which puts the gates on the root buffer's output. The gate's own
# 57 ps at SS comes after the tap, and the rest is the SRAM clock's advance
# for the macros' 50 ps input hold.
export FRE_SRAM_CLOCK_OFFSET = 140
export FRE_SRAM_GATE     = ICGx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
# Sign-off's extracted setup came out 47 ps below the flow's estimate at
# global routing on the first routed slice, so repair aims that much higher.
export SETUP_SLACK_MARGIN = 50

# route
export SKIP_REPORT_METRICS = 1
# Gate clones of the timing repair at global routing loaded a BUFx10 with 66
# loads in the bank until four pins came out over 320 ps after routing, and
# the slice without clones missed setup by 13.7 ps, so slews are repaired
# again after the timing repair.
export POST_GLOBAL_ROUTE_TCL = $(FRE_SCRIPTS)/grt_slews.tcl

# eco
# As at the top. The slice's registered ports keep the moved and added cells
# on paths between its own registers.
export FRE_ECO_SETUP_MARGIN = 10
export FRE_ECO_ROUNDS    = 6

# finish
# The flow's own drop report, on this level's supply nets
export PWR_NETS_VOLTAGES = VDD_SW $(VOLTAGE)
# The kit's fakeram macros come as a LEF without a layout, so they stay
# empty cells in the GDS.
export GDS_ALLOW_EMPTY   = fakeram7_.*

# targets
# Held by check_targets.tcl only
export FRE_TOP_LAYER     = M5
export FRE_SUPPLY_PIN_LAYER = M6
export FRE_SCAN_CHAINS   = 4
