# Stuck-at patterns simulated on the final netlists of both levels

PATCHECK_STAGE ?= 6_final
PATCHECK_SLICE_NETLIST ?= build/fre_slice/results/$(PATCHECK_STAGE).v
PATCHECK_TOP_NETLIST ?= build/fre_top/results/$(PATCHECK_STAGE).v
PATCHECK_SLICE_CHAINS ?= build/fre_slice/reports/scan_chains.txt
PATCHECK_TOP_CHAINS ?= build/fre_top/reports/scan_chains.txt
PATCHECK_PATTERN_DIR ?= $(or $(ATPG_BUILD),build/dft)
PATCHECK_SLICE_PATTERNS ?= $(PATCHECK_PATTERN_DIR)/fre_slice/patterns.txt
PATCHECK_TOP_PATTERNS ?= $(PATCHECK_PATTERN_DIR)/fre_top/patterns.txt
PATCHECK_COUNT ?= 64
PATCHECK_OUT ?= build/dft/patcheck
PATCHECK_THREADS ?= 4
PATCHECK_SEEDS ?= 4
PATCHECK_TOP_FOUR_STATE ?= 4
PATCHECK_BAD_COUNT ?= 8

# SRAM outputs at capture as the ATPG's test model takes them
PATCHECK_SRAM_DATA ?= $(if $(filter model,$(ATPG_SRAM)),model,unknown)

PATCHECK := python3 dft/patcheck/patcheck.py --threads $(PATCHECK_THREADS) --sram-data $(PATCHECK_SRAM_DATA)
PATCHECK_SLICE := $(PATCHECK_SLICE_NETLIST) --chains $(PATCHECK_SLICE_CHAINS)
PATCHECK_TOP := $(PATCHECK_TOP_NETLIST) $(PATCHECK_SLICE_NETLIST) --chains $(PATCHECK_TOP_CHAINS)
PATCHECK_CASES := tests/cases/dft/patcheck

.PHONY: patcheck patcheck-slice patcheck-top patcheck-top-four-state patcheck-chain patcheck-bad

patcheck: patcheck-slice patcheck-top

# The slice in Icarus, four-state, with every requested pattern
patcheck-slice:
	$(PATCHECK) $(PATCHECK_SLICE) --patterns $(PATCHECK_SLICE_PATTERNS) --count $(PATCHECK_COUNT) \
		--out $(PATCHECK_OUT)/fre_slice

# The top in Verilator, two-state, once for each seed. Icarus takes about
# nine minutes for the first four capture patterns of the top, so its
# four-state run is a target of its own.
patcheck-top:
	$(PATCHECK) $(PATCHECK_TOP) --patterns $(PATCHECK_TOP_PATTERNS) --count $(PATCHECK_COUNT) \
		--simulator verilator --seeds $(PATCHECK_SEEDS) --out $(PATCHECK_OUT)/fre_top

patcheck-top-four-state:
	$(PATCHECK) $(PATCHECK_TOP) --patterns $(PATCHECK_TOP_PATTERNS) --count $(PATCHECK_TOP_FOUR_STATE) \
		--out $(PATCHECK_OUT)/fre_top_four_state

# Chain test patterns alone, without the ATPG
patcheck-chain:
	python3 dft/patcheck/chain_patterns.py $(PATCHECK_SLICE_NETLIST) --chains $(PATCHECK_SLICE_CHAINS) \
		--out $(PATCHECK_OUT)/chain/fre_slice.txt
	python3 dft/patcheck/chain_patterns.py $(PATCHECK_TOP_NETLIST) $(PATCHECK_SLICE_NETLIST) \
		--chains $(PATCHECK_TOP_CHAINS) --out $(PATCHECK_OUT)/chain/fre_top.txt
	$(PATCHECK) $(PATCHECK_SLICE) --patterns $(PATCHECK_OUT)/chain/fre_slice.txt --count 0 \
		--out $(PATCHECK_OUT)/chain/fre_slice
	$(PATCHECK) $(PATCHECK_TOP) --patterns $(PATCHECK_OUT)/chain/fre_top.txt --count 0 \
		--simulator verilator --seeds 2 --out $(PATCHECK_OUT)/chain/fre_top

# Each bad input must end in mismatches (exit code 1), and the truncated
# pattern file in a parse error (exit code 2). A pass, or a failure for any
# other reason, fails the target. The slice's cases run in Icarus on fewer
# patterns, which still hold the flipped bit and the cut chain.
PATCHECK_BAD := $(PATCHECK_OUT)/bad
patcheck_status = { $(1); } > $(2).log 2>&1; status=$$?; tail -n 1 $(2).log; test $$status -eq $(3)
patcheck_mismatch = $(call patcheck_status,$(1),$(2),1)

patcheck-bad:
	mkdir -p $(PATCHECK_BAD)
	head -n 1000 $(PATCHECK_SLICE_PATTERNS) > $(PATCHECK_BAD)/fre_slice_truncated.txt
	$(call patcheck_status,$(PATCHECK) $(PATCHECK_SLICE) --patterns $(PATCHECK_BAD)/fre_slice_truncated.txt \
		--out $(PATCHECK_BAD)/fre_slice_truncated,$(PATCHECK_BAD)/fre_slice_truncated,2)
	grep -q "has no 'end'" $(PATCHECK_BAD)/fre_slice_truncated.log
	python3 $(PATCHECK_CASES)/flip_unload.py $(PATCHECK_SLICE_PATTERNS) $(PATCHECK_BAD)/fre_slice_flip.txt
	$(call patcheck_mismatch,$(PATCHECK) $(PATCHECK_SLICE) --patterns $(PATCHECK_BAD)/fre_slice_flip.txt \
		--count $(PATCHECK_BAD_COUNT) --out $(PATCHECK_BAD)/fre_slice_flip,$(PATCHECK_BAD)/fre_slice_flip)
	grep -q "FAIL fre_slice: 1 of " $(PATCHECK_BAD)/fre_slice_flip.log
	python3 $(PATCHECK_CASES)/cut_chain.py $(PATCHECK_SLICE_NETLIST) $(PATCHECK_BAD)/fre_slice_cut.v
	$(call patcheck_mismatch,$(PATCHECK) $(PATCHECK_BAD)/fre_slice_cut.v --chains $(PATCHECK_SLICE_CHAINS) \
		--patterns $(PATCHECK_SLICE_PATTERNS) --count $(PATCHECK_BAD_COUNT) --out $(PATCHECK_BAD)/fre_slice_cut,$(PATCHECK_BAD)/fre_slice_cut)
	python3 $(PATCHECK_CASES)/flip_unload.py $(PATCHECK_TOP_PATTERNS) $(PATCHECK_BAD)/fre_top_flip.txt
	$(call patcheck_mismatch,$(PATCHECK) $(PATCHECK_TOP) --patterns $(PATCHECK_BAD)/fre_top_flip.txt \
		--count $(PATCHECK_COUNT) --simulator verilator --seeds $(PATCHECK_SEEDS) --out $(PATCHECK_BAD)/fre_top_flip,$(PATCHECK_BAD)/fre_top_flip)
	grep -q "FAIL fre_top: 1 of " $(PATCHECK_BAD)/fre_top_flip.log
	$(call patcheck_mismatch,$(PATCHECK) $(PATCHECK_TOP) --patterns $(PATCHECK_TOP_PATTERNS) --both-clocks \
		--count $(PATCHECK_COUNT) --simulator verilator --seeds $(PATCHECK_SEEDS) --out $(PATCHECK_BAD)/fre_top_both_clocks,$(PATCHECK_BAD)/fre_top_both_clocks)
	python3 $(PATCHECK_CASES)/cut_chain.py $(PATCHECK_TOP_NETLIST) $(PATCHECK_BAD)/fre_top_cut.v
	$(call patcheck_mismatch,$(PATCHECK) $(PATCHECK_BAD)/fre_top_cut.v $(PATCHECK_SLICE_NETLIST) --chains $(PATCHECK_TOP_CHAINS) \
		--patterns $(PATCHECK_TOP_PATTERNS) --count $(PATCHECK_COUNT) --simulator verilator --seeds $(PATCHECK_SEEDS) \
		--out $(PATCHECK_BAD)/fre_top_cut,$(PATCHECK_BAD)/fre_top_cut)
