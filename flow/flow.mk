# Implementation flow of both levels on OpenROAD-flow-scripts

FRE_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME    ?= /opt/orfs/flow
FRE_BUILD    := $(FRE_ROOT)/build
FRE_SCRIPTS  := $(FRE_ROOT)/flow/scripts
FRE_STAMPS   := $(FRE_BUILD)/flow/stamps
FRE_CORES    := 8
FRE_STAMP    := python3 $(FRE_SCRIPTS)/stamp.py

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
FRE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# $(1) level
fre_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) FRE_ROOT=$(FRE_ROOT) \
	DESIGN_CONFIG=$(FRE_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FRE_BUILD)/$(1) \
	RESULTS_DIR=$(FRE_BUILD)/$(1)/results \
	LOG_DIR=$(FRE_BUILD)/$(1)/logs \
	REPORTS_DIR=$(FRE_BUILD)/$(1)/reports \
	OBJECTS_DIR=$(FRE_BUILD)/$(1)/objects \
	NUM_CORES=$(FRE_CORES) \
	DONT_USE_CELLS='$(FRE_DONT_USE)' \
	FRE_SLICE_SOURCES='$(FRE_SLICE_SOURCES)'

# $(1) level, $(2) config section, $(3) files
fre_stamp = $(FRE_STAMP) $@ --config $(FRE_ROOT)/flow/$(1)/config.mk --section $(2) \
	--files $(3) --text '$(FRE_DONT_USE) $(FRE_CORES)'

# RTL of each level; the top sees the slice as a black box.
FRE_SLICE_SOURCES ?= $(addprefix $(FRE_ROOT)/rtl/,fre_slice.v fre_bank.v fre_sweep.v fre_rst_sync.v \
	fre_sram_64x256.v fre_clkgate.v)
FRE_TOP_SOURCES := $(filter-out $(addprefix $(FRE_ROOT)/rtl/,fre_bank.v fre_sweep.v fre_sram_64x256.v), \
	$(sort $(wildcard $(FRE_ROOT)/rtl/*.v)))
fre_slice_RTL := $(FRE_SLICE_SOURCES) $(FRE_ROOT)/rtl/fre_config.vh
fre_top_RTL  := $(FRE_TOP_SOURCES) $(FRE_ROOT)/rtl/fre_config.vh
FRE_FLOORPLAN_SCRIPTS := scan_swap.tcl rc.tcl
FRE_PLACE_SCRIPTS := rc.tcl supplies.tcl place_report.tcl scan_stitch.tcl
FRE_CTS_SCRIPTS := rc.tcl cts_pre.tcl cts_post.tcl
FRE_ROUTE_SCRIPTS := rc.tcl supplies.tcl
# Scripts of one level only
fre_top_PLACE_SCRIPTS := scan_stitch_top.tcl iso_nets.tcl
fre_top_CTS_SCRIPTS := cts_post_top.tcl cts_leaves.tcl
fre_slice_ROUTE_SCRIPTS := grt_slews.tcl
# The database that each level's finish step reads: the ECO's (see below)
fre_slice_ROUTED := 5_4_eco.odb
fre_top_ROUTED := 5_4_eco.odb

.PHONY: FORCE
FORCE:

# Stages of one level: $(1) level, $(2) short name, $(3) its own floorplan scripts,
# $(4) views of hardened blocks, $(5) what placement and the later stages read of them,
# $(6) their layouts
define fre_level
$(2)_RESULTS := $(FRE_BUILD)/$(1)/results

# synth: the netlist, then the database, which also reads the views of
# hardened blocks
$(FRE_STAMPS)/$(1).synth: FORCE
	$$(call fre_stamp,$(1),synth,$$($(1)_RTL) $(wildcard $(FRE_ROOT)/constraints/$(1)*.sdc))
$$($(2)_RESULTS)/1_2_yosys.v: $(FRE_STAMPS)/$(1).synth
	$$(call fre_orfs,$(1)) do-yosys-canonicalize do-yosys
.PHONY: $(2)-netlist
$(2)-netlist: $$($(2)_RESULTS)/1_2_yosys.v
$(FRE_STAMPS)/$(1).synth_odb: $$($(2)_RESULTS)/1_2_yosys.v FORCE $(4)
	$$(call fre_stamp,$(1),synth,$$< $(4))
$$($(2)_RESULTS)/1_synth.odb: $(FRE_STAMPS)/$(1).synth_odb
	$$(call fre_orfs,$(1)) do-1_synth
.PHONY: $(2)-synth
$(2)-synth: $$($(2)_RESULTS)/1_synth.odb

# floorplan
$(FRE_STAMPS)/$(1).floorplan: $$($(2)_RESULTS)/1_synth.odb FORCE
	$$(call fre_stamp,$(1),floorplan,$$< $$($(2)_RESULTS)/1_synth.sdc $(addprefix $(FRE_SCRIPTS)/,$(FRE_FLOORPLAN_SCRIPTS) $(3)))
$$($(2)_RESULTS)/2_floorplan.odb: $(FRE_STAMPS)/$(1).floorplan
	$$(call fre_orfs,$(1)) run RUN_SCRIPT=$(FRE_SCRIPTS)/outline_$(2).tcl RUN_LOG_NAME_STEM=2_0_outline
	$$(call fre_orfs,$(1)) do-floorplan
.PHONY: $(2)-floorplan
$(2)-floorplan: $$($(2)_RESULTS)/2_floorplan.odb

# global placement
$(FRE_STAMPS)/$(1).gpl: $$($(2)_RESULTS)/2_floorplan.odb FORCE
	$$(call fre_stamp,$(1),place,$$< $$($(2)_RESULTS)/2_floorplan.sdc $(addprefix $(FRE_SCRIPTS)/,$(FRE_PLACE_SCRIPTS) $($(1)_PLACE_SCRIPTS)))
$$($(2)_RESULTS)/3_3_place_gp.odb: $(FRE_STAMPS)/$(1).gpl
	$$(call fre_orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
.PHONY: $(2)-gpl
$(2)-gpl: $$($(2)_RESULTS)/3_3_place_gp.odb

# repair and detailed placement
$(FRE_STAMPS)/$(1).dpl: $$($(2)_RESULTS)/3_3_place_gp.odb FORCE $(5)
	$$(call fre_stamp,$(1),place,$$< $$($(2)_RESULTS)/2_floorplan.sdc $(addprefix $(FRE_SCRIPTS)/,$(FRE_PLACE_SCRIPTS) $($(1)_PLACE_SCRIPTS)) $(5))
$$($(2)_RESULTS)/3_place.odb: $(FRE_STAMPS)/$(1).dpl
	$$(call fre_orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
.PHONY: $(2)-place
$(2)-place: $$($(2)_RESULTS)/3_place.odb

# cts
$(FRE_STAMPS)/$(1).cts: $$($(2)_RESULTS)/3_place.odb FORCE $(5)
	$$(call fre_stamp,$(1),cts,$$< $$($(2)_RESULTS)/3_place.sdc $(addprefix $(FRE_SCRIPTS)/,$(FRE_CTS_SCRIPTS) $($(1)_CTS_SCRIPTS)) $(wildcard $(FRE_ROOT)/constraints/$(1)*.sdc) $(5))
$$($(2)_RESULTS)/4_cts.odb: $(FRE_STAMPS)/$(1).cts
	$$(call fre_orfs,$(1)) do-cts
.PHONY: $(2)-cts
$(2)-cts: $$($(2)_RESULTS)/4_cts.odb

# route
$(FRE_STAMPS)/$(1).route: $$($(2)_RESULTS)/4_cts.odb FORCE $(5)
	$$(call fre_stamp,$(1),route,$$< $$($(2)_RESULTS)/4_cts.sdc $(addprefix $(FRE_SCRIPTS)/,$(FRE_ROUTE_SCRIPTS) $($(1)_ROUTE_SCRIPTS)) $(5))
$$($(2)_RESULTS)/5_route.odb: $(FRE_STAMPS)/$(1).route
	$$(call fre_orfs,$(1)) do-route
.PHONY: $(2)-route
$(2)-route: $$($(2)_RESULTS)/5_route.odb

# finish and GDS, from the ECO's database where the level has one
$(FRE_STAMPS)/$(1).finish: $$($(2)_RESULTS)/$$(or $$($(1)_ROUTED),5_route.odb) FORCE $(6)
	$$(call fre_stamp,$(1),finish,$$< $$($(2)_RESULTS)/5_route.sdc $(6))
$$($(2)_RESULTS)/6_final.gds: $(FRE_STAMPS)/$(1).finish
	$$(call fre_orfs,$(1)) do-finish
	$$(call fre_orfs,$(1)) do-gds
.PHONY: $(2)-final
$(2)-final: $$($(2)_RESULTS)/6_final.gds

# floorplan and scan targets on the placed database
.PHONY: $(2)-check
$(2)-check: $$($(2)_RESULTS)/3_place.odb
	$$(call fre_orfs,$(1)) run RUN_SCRIPT=$(FRE_SCRIPTS)/check_targets.tcl RUN_LOG_NAME_STEM=3_check_targets \
		FRE_CHECK_ODB=$$<

.PHONY: $(2)-check-final
$(2)-check-final: $$($(2)_RESULTS)/6_final.gds
	$$(call fre_orfs,$(1)) run RUN_SCRIPT=$(FRE_SCRIPTS)/check_targets.tcl RUN_LOG_NAME_STEM=6_check_targets \
		FRE_CHECK_ODB=$$($(2)_RESULTS)/6_final.odb

.PHONY: $(2)-early
$(2)-early: $$($(2)_RESULTS)/3_place.odb
	signoff run signoff/$(1).toml --early $$< --out $(FRE_BUILD)/flow/early_$(2)
endef

$(eval $(call fre_level,fre_slice,slice,outline_slice.tcl pins_slice.tcl macros_slice.tcl pdn_slice.tcl))
$(eval $(call fre_level,fre_top,top,outline_top.tcl pins_top.tcl macros_top.tcl pdn_top.tcl ../fre_top/pin_order.txt,$(FRE_BUILD)/fre_slice/results/fre_slice.lef,$(FRE_BUILD)/fre_slice/reports/scan_chains.txt $(addprefix $(FRE_BUILD)/fre_slice/results/fre_slice_,slow.lib typ.lib fast.lib),$(FRE_BUILD)/fre_slice/results/6_final.gds))

# ECO on each routed level: Vt swaps, split nets, sizing and hold buffers, routed
# in place, from the routed and filled database (5_3_fillcell.odb, which the
# ECO leaves as it is). The incremental route runs in sessions of its own, a
# new one after each stop on a pin without an access point (eco_route.tcl).
# Extraction runs in sessions of its own, because it drops the router's
# patches from the database in memory. The thread count is pinned, so that a
# rebuild routes the same way. Its result replaces
# 5_route.odb, which the finish step reads, and is extracted and timed again.
FRE_ECO_CORES := 8
# Hold under this slack (ps) at either corner gets a hold buffer.
FRE_ECO_HOLD_TARGET := 12
FRE_ECO_SCRIPTS := $(addprefix $(FRE_SCRIPTS)/,eco.tcl eco_route.tcl eco_extract.tcl eco_measure.tcl eco_report.tcl)
# $(1) level, $(2) short name, $(3) timing views of hardened blocks
define fre_eco_stage
$$($(2)_RESULTS)/5_3_fillcell.odb: $$($(2)_RESULTS)/5_route.odb
$(FRE_STAMPS)/$(1).eco: $$($(2)_RESULTS)/5_3_fillcell.odb FORCE $(3)
	$(FRE_STAMP) $$@ --config $(FRE_ROOT)/flow/$(1)/config.mk --section eco \
		--files $$< $$($(2)_RESULTS)/5_route.sdc $(FRE_ECO_SCRIPTS) $(3) \
		--text '$(FRE_DONT_USE) $(FRE_ECO_CORES) $(FRE_ECO_HOLD_TARGET)'
$$($(2)_RESULTS)/5_4_eco.odb: $(FRE_STAMPS)/$(1).eco
	$$(call fre_eco,$(1)) RUN_SCRIPT=$(FRE_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
		FRE_ECO_INPUT=5_3_fillcell.odb FRE_ECO_SPEF=5_3_fillcell.spef
	$$(call fre_eco,$(1)) RUN_SCRIPT=$(FRE_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		FRE_ECO_INPUT=5_3_fillcell.odb FRE_ECO_SPEF=5_3_fillcell.spef FRE_ECO_EDIT=5_4_eco_edit.odb
	for attempt in 1 2 3 4 5; do \
		rm -f $(FRE_BUILD)/$(1)/objects/eco_retry; \
		$$(call fre_eco,$(1)) RUN_SCRIPT=$(FRE_SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$$$attempt \
			FRE_ECO_EDIT=5_4_eco_edit.odb FRE_ECO_RETRY=eco_retry FRE_ECO_OUTPUT=5_4_eco.odb && break; \
		test -f $(FRE_BUILD)/$(1)/objects/eco_retry || exit 1; \
		test $$$$attempt -lt 5 || { echo "eco: the route stopped on DRT-1231 five times"; exit 1; }; \
	done
	$$(call fre_eco,$(1)) RUN_SCRIPT=$(FRE_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_check_extract \
		FRE_ECO_INPUT=5_4_eco.odb FRE_ECO_SPEF=5_4_eco.spef
	$$(call fre_eco,$(1)) RUN_SCRIPT=$(FRE_SCRIPTS)/eco_report.tcl RUN_LOG_NAME_STEM=5_4_eco_report \
		FRE_ECO_INPUT=5_4_eco.odb FRE_ECO_SPEF=5_4_eco.spef
	cp $$@ $$($(2)_RESULTS)/5_route.odb
.PHONY: $(2)-eco
$(2)-eco: $$($(2)_RESULTS)/5_4_eco.odb
endef
fre_eco = $(call fre_orfs,$(1)) run NUM_CORES=$(FRE_ECO_CORES) FRE_ECO_HOLD_TARGET=$(FRE_ECO_HOLD_TARGET)
$(eval $(call fre_eco_stage,fre_slice,slice))
$(eval $(call fre_eco_stage,fre_top,top,$(addprefix $(FRE_BUILD)/fre_slice/results/fre_slice_,slow.lib typ.lib fast.lib)))

# Slice views for the top from the final layout and its parasitics, each
# corner in a session of its own
FRE_VIEW_STAGE ?= 6_final
$(slice_RESULTS)/6_final.odb: $(slice_RESULTS)/6_final.gds
$(FRE_STAMPS)/fre_slice.views: $(slice_RESULTS)/$(FRE_VIEW_STAGE).odb FORCE
	$(call fre_stamp,fre_slice,views,$< $(FRE_SCRIPTS)/views.tcl $(FRE_ROOT)/constraints/fre_slice.sdc)
$(FRE_BUILD)/fre_slice/results/fre_slice.lef: $(FRE_STAMPS)/fre_slice.views
	for corner in slow typ fast; do \
		$(call fre_orfs,fre_slice) run RUN_SCRIPT=$(FRE_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			CORNERS=$$corner FRE_VIEW_STAGE=$(FRE_VIEW_STAGE) || exit 1; \
	done
.PHONY: slice-views
slice-views: $(FRE_BUILD)/fre_slice/results/fre_slice.lef

# Pin order file of the top, from the port list
.PHONY: pin-order
pin-order:
	python3 $(FRE_SCRIPTS)/pin_order.py $(FRE_ROOT)/rtl/fre_top.v $(FRE_ROOT)/flow/fre_top/pin_order.txt

# The top's own views for the chip, the same way
$(FRE_STAMPS)/fre_top.views: $(top_RESULTS)/6_final.odb FORCE
	$(call fre_stamp,fre_top,views,$< $(FRE_SCRIPTS)/views.tcl $(FRE_ROOT)/constraints/fre_top.sdc)
$(top_RESULTS)/6_final.odb: $(top_RESULTS)/6_final.gds
$(FRE_BUILD)/fre_top/results/fre_top.lef: $(FRE_STAMPS)/fre_top.views
	for corner in slow typ fast; do \
		$(call fre_orfs,fre_top) run RUN_SCRIPT=$(FRE_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			CORNERS=$$corner FRE_VIEW_STAGE=6_final || exit 1; \
	done
.PHONY: top-views
top-views: $(FRE_BUILD)/fre_top/results/fre_top.lef

# CI: the slice through global placement, held in every mode to its
# constraints, and to legal macros and connected supplies
.PHONY: ci-flow
ci-flow: $(slice_RESULTS)/3_3_place_gp.odb
	for mode in flow func shift capture; do \
		$(call fre_orfs,fre_slice) run RUN_SCRIPT=$(FRE_SCRIPTS)/ci_checks.tcl RUN_LOG_NAME_STEM=3_3_ci_$$mode \
			FRE_CHECK_ODB=$< FRE_CHECK_MODE=$$mode || exit 1; \
	done
