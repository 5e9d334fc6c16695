# fre_top, with the four slices as a hardened block
export PLATFORM          = asap7
export DESIGN_NAME       = fre_top
export DESIGN_NICKNAME   = fre_top

FRE_CONFIG_DIR          := $(dir $(lastword $(MAKEFILE_LIST)))
FRE_ROOT                ?= $(abspath $(FRE_CONFIG_DIR)/../..)
FRE_SCRIPTS              = $(FRE_ROOT)/flow/scripts
FRE_FAKERAM              = $(FLOW_HOME)/platforms/asap7
FRE_SLICE                = $(FRE_ROOT)/build/fre_slice/results

# The slice RTL is read for its ports only and kept as a black box.
export VERILOG_FILES     = $(sort $(wildcard $(FRE_ROOT)/rtl/*.v))
export VERILOG_INCLUDE_DIRS = $(FRE_ROOT)/rtl
export SYNTH_BLACKBOXES  = fre_slice

# The SDC path under our own name, since the flow drops SDC_FILE before the
# clock tree step, where the constraints are read again.
export FRE_SDC_FILE      = $(FRE_ROOT)/constraints/fre_top.sdc
export SDC_FILE          = $(FRE_SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# LVT gives the flops and clock buffers; SLVT is held to 35% of cells.
export ASAP7_USE_VT      = LVT SLVT

# The slice's own SRAM is listed too, because synthesis elaborates the slice
# RTL before it makes it a black box.
FRE_BUFFER_MACROS        = fakeram7_256x256 fakeram7_256x32
export ADDITIONAL_LEFS   = $(foreach m,$(FRE_BUFFER_MACROS),$(FRE_FAKERAM)/lef/$(m).lef) $(FRE_SLICE)/fre_slice.lef
export ADDITIONAL_LIBS   = $(foreach m,$(FRE_BUFFER_MACROS) fakeram7_64x256,$(FRE_FAKERAM)/lib/NLDM/$(m).lib)
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(FRE_SLICE)/fre_slice_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(FRE_SLICE)/fre_slice_fast.lib
export LAYER_PARASITICS_FILE = $(FRE_SCRIPTS)/rc.tcl

# synth
export CORNER            = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE    =
export SYNTH_ARGS        = -noabc

# floorplan
# Synthesis leaves the clamp enables and other wide nets unbuffered, which the
# floorplan's sizing can't repair; buffering waits for placement.
export REMOVE_ABC_BUFFERS = 1
export FRE_UTILIZATION   = 52
export FRE_GROWTH        = 1.25
export FRE_CHANNEL       = 10
export FRE_OUTLINE       = $(OBJECTS_DIR)/outline.mk
-include $(FRE_OUTLINE)
export POST_FLOORPLAN_TCL = $(FRE_SCRIPTS)/scan_swap.tcl
export FOOTPRINT_TCL     = $(FRE_SCRIPTS)/pins_top.tcl
export FRE_PIN_ORDER     = $(FRE_CONFIG_DIR)pin_order.txt
export MACRO_PLACEMENT_TCL = $(FRE_SCRIPTS)/macros_top.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL           = $(FRE_SCRIPTS)/pdn_top.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# Timing repair neither swaps pins nor clones gates: on a clamp either
# would move the held net from its slice output onto another pin
# (ODB-0373 in the clock tree step of run top-clamps-1).
export SKIP_PIN_SWAP     = 1
export SKIP_GATE_CLONING = 1

# place
# Routed slews came out up to 24% over the estimates (slice, 0.397 ns
# against the 0.32 ns limit), so repair keeps that much in hand.
export SLEW_MARGIN       = 25
export CAP_MARGIN        = 20
export PLACE_DENSITY     = 0.60
# Timing-driven global placement buffers long nets, so the nets from the
# slice outputs to their clamps are held before it, and the clamps are fixed
# under their pins.
export PRE_GLOBAL_PLACE_TCL = $(FRE_SCRIPTS)/iso_nets.tcl
export POST_GLOBAL_PLACE_TCL = $(FRE_SCRIPTS)/supplies.tcl
# Chains are stitched by location once the cells are placed, ahead of repair,
# and each scan_out is gated by scan_en.
export PRE_RESIZE_TCL    = $(FRE_SCRIPTS)/scan_stitch_top.tcl
# The reg_clk flops end chain 4, whose scan_out the constraints time from
# reg_clk. Left to location, the stitch picked chain 2 or chain 4 from one
# placement to the next.
export FRE_SCAN_RUN_CHAIN = 4
# The slice's own chain lengths, which each top chain starts with
export FRE_SLICE_SCAN_LENGTHS = $(shell awk 'NR > 1 {print $$2}' $(FRE_SLICE)/../reports/scan_chains.txt 2>/dev/null)
export POST_RESIZE_TCL   = $(FRE_SCRIPTS)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FRE_SCRIPTS)/place_report.tcl

# cts
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST      = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL       = $(FRE_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL      = $(FRE_SCRIPTS)/cts_post_top.tcl
# Farthest a register may lie from its leaf buffer (um); the tree builder
# clusters within 50 um.
export FRE_CLOCK_LEAF_REACH = 50
# Slow-corner advance of each SRAM clock gate's tap over the mean register
# arrival, and the gate that drives the macro's clock pin, as in the slice
export FRE_SRAM_CLOCK_OFFSET = 140
export FRE_SRAM_GATE     = ICGx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
# Sign-off's extracted setup came out 47 ps below the flow's estimate at
# global routing on the first routed slice, so repair aims that much higher.
export SETUP_SLACK_MARGIN = 40

# route
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_ROUTE_TCL = $(FRE_SCRIPTS)/supplies.tcl

# eco
# Setup inside this margin (ps) on the routed database is repaired by moving
# cells on the failing paths from LVT to SLVT, in at most this many rounds,
# then by splitting wide nets and by sizing; hold gets delay cells up to
# FRE_ECO_HOLD_TARGET in flow/flow.mk.
export FRE_ECO_SETUP_MARGIN = 10
export FRE_ECO_ROUNDS    = 6

# finish
# The typical view is written for the chip's power analysis only.
export TYP_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(FRE_SLICE)/fre_slice_typ.lib
# The flow's own drop report, on this level's supply nets
export PWR_NETS_VOLTAGES = VDD $(VOLTAGE) VDD_SW $(VOLTAGE)
# The kit's fakeram macros come as a LEF without a layout, so they stay
# empty cells in the GDS. The slices' layout is merged in.
export GDS_ALLOW_EMPTY   = fakeram7_.*
export ADDITIONAL_GDS    = $(FRE_SLICE)/6_final.gds
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(FRE_SCRIPTS)/rc_upper.tcl

# targets
# Held by check_targets.tcl only
export FRE_TOP_LAYER     = M7
export FRE_SUPPLY_PIN_LAYER = M9
export FRE_SCAN_CHAINS   = 16
export FRE_POWER_TOML    = $(FRE_ROOT)/signoff/fre_top_power.toml
export FRE_BUMP_PITCH    = 50
export FRE_BUMP_PAD      = 16
