# Flat timing of both levels from sign-off's own outputs: both final
# netlists, each slice's parasitics under its instance, every sign-off mode of
# the top at both corners
FRE_FLAT_CONFIG := signoff/fre_top.toml
FRE_FLAT_TOP ?= $(FRE_BUILD)/signoff/fre_top
FRE_FLAT_SLICE ?= $(FRE_BUILD)/signoff/fre_slice
FRE_FLAT_OUT ?= $(FRE_BUILD)/flat
fre_flat_out = $(abspath $(FRE_FLAT_OUT))
FRE_FLAT_THREADS := 4
FRE_PYTHON ?= python3.11
# Modes to time; empty for every mode of the configuration
FRE_FLAT_MODES ?=

# Kit views as sign-off reads them, every threshold voltage, and the macros' typical views
FRE_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
fre_kit_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(FRE_KIT_LIB)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(addprefix $(FRE_KIT_LIB)/,fakeram7_256x256.lib fakeram7_256x32.lib fakeram7_64x256.lib)

.PHONY: flat-timing
flat-timing:
	mkdir -p $(fre_flat_out)
	modes=$$($(FRE_PYTHON) $(FRE_SCRIPTS)/flat_modes.py $(FRE_ROOT) $(FRE_FLAT_CONFIG)) && [ -n "$$modes" ] || exit 1; \
	if [ -n "$(FRE_FLAT_MODES)" ]; then \
		for mode in $(FRE_FLAT_MODES); do \
			echo " $$modes " | grep -q " $$mode " || { echo "flat_timing: FAIL no mode $$mode in $(FRE_FLAT_CONFIG)"; exit 1; }; \
		done; \
		modes="$(FRE_FLAT_MODES)"; \
	fi; \
	failed=0; \
	for corner in SS FF; do \
		if [ $$corner = SS ]; then kit='$(call fre_kit_libs,SS)'; else kit='$(call fre_kit_libs,FF)'; fi; \
		libs=$$($(FRE_PYTHON) $(FRE_SCRIPTS)/flat_libs.py $(fre_flat_out)/liberty $$kit) || exit 1; \
		for mode in $$modes; do \
			sdc=$$(FLOW_HOME=$(FLOW_HOME) $(FRE_PYTHON) $(FRE_SCRIPTS)/flat_modes.py $(FRE_ROOT) $(FRE_FLAT_CONFIG) $$mode) || exit 1; \
			FRE_ROOT=$(FRE_ROOT) FRE_FLAT_MODE=$$mode FRE_FLAT_CORNER=$$corner FRE_FLAT_OUT=$(fre_flat_out) \
			FRE_FLAT_LIBS="$$libs" FRE_FLAT_SDC="$$sdc" \
			FRE_TOP_NETLIST=$(FRE_FLAT_TOP)/layout/final.v FRE_SLICE_NETLIST=$(FRE_FLAT_SLICE)/layout/final.v \
			FRE_TOP_SPEF=$(FRE_FLAT_TOP)/parasitics/$$corner.spef FRE_SLICE_SPEF=$(FRE_FLAT_SLICE)/parasitics/$$corner.spef \
			timeout 1800 sta -no_init -no_splash -threads $(FRE_FLAT_THREADS) -exit $(FRE_SCRIPTS)/flat_timing.tcl \
				> $(fre_flat_out)/$$mode.$$corner.log 2>&1 || failed=1; \
			grep "^flat_timing: \(annotation\|PASS\|FAIL\)" $(fre_flat_out)/$$mode.$$corner.log; \
			grep -q "^flat_timing: \(PASS\|FAIL\) $$mode $$corner" $(fre_flat_out)/$$mode.$$corner.log \
				|| { echo "flat_timing: FAIL $$mode $$corner: no result"; failed=1; }; \
		done; \
	done; \
	exit $$failed

# Bad input: the slice's parasitics left out (a SPEF with no net), which the
# annotation check must refuse before any timing
.PHONY: flat-timing-bad
flat-timing-bad:
	mkdir -p $(fre_flat_out)/bad
	libs=$$($(FRE_PYTHON) $(FRE_SCRIPTS)/flat_libs.py $(fre_flat_out)/liberty $(call fre_kit_libs,FF)) || exit 1; \
	sdc=$$(FLOW_HOME=$(FLOW_HOME) $(FRE_PYTHON) $(FRE_SCRIPTS)/flat_modes.py $(FRE_ROOT) $(FRE_FLAT_CONFIG) func) || exit 1; \
	if FRE_ROOT=$(FRE_ROOT) FRE_FLAT_MODE=func FRE_FLAT_CORNER=FF FRE_FLAT_OUT=$(fre_flat_out)/bad \
		FRE_FLAT_LIBS="$$libs" FRE_FLAT_SDC="$$sdc" \
		FRE_TOP_NETLIST=$(FRE_FLAT_TOP)/layout/final.v FRE_SLICE_NETLIST=$(FRE_FLAT_SLICE)/layout/final.v \
		FRE_TOP_SPEF=$(FRE_FLAT_TOP)/parasitics/FF.spef FRE_SLICE_SPEF=$(FRE_ROOT)/tests/cases/flat/no_nets.spef \
		timeout 1800 sta -no_init -no_splash -threads $(FRE_FLAT_THREADS) -exit $(FRE_SCRIPTS)/flat_timing.tcl \
		> $(fre_flat_out)/bad/no_nets.log 2>&1; then \
		echo "flat_timing: the check passed a slice without parasitics"; exit 1; \
	fi; \
	grep "^flat_timing: annotation" $(fre_flat_out)/bad/no_nets.log; \
	grep "^flat_timing: FAIL func FF: .* loaded drivers without full parasitics" $(fre_flat_out)/bad/no_nets.log
