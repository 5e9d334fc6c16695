# Stuck-at ATPG of the final netlists

ATPG_BUILD ?= /var/cache/ischia-fre/dft-dev
ATPG_ENGINE ?= $(ATPG_BUILD)/bin/fre_atpg_engine
ATPG_PYTHON ?= python3
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
ATPG_TARGET ?= 95
# SRAM read data at capture: blackbox (X), bound (1 or X as the ATPG likes) or model
ATPG_SRAM ?= blackbox
ATPG_CXXFLAGS ?= -O2 -std=c++17 -pthread -Wall

ATPG_SLICE_NETLIST ?= build/fre_slice/results/6_final.v
ATPG_TOP_NETLIST ?= build/fre_top/results/6_final.v
ATPG_SLICE_CHAINS ?= build/fre_slice/reports/scan_chains.txt
ATPG_TOP_CHAINS ?= build/fre_top/reports/scan_chains.txt

# The top is run flat, with the slice netlist in each of its four instances
ATPG_NETLISTS_fre_slice = $(ATPG_SLICE_NETLIST)
ATPG_NETLISTS_fre_top = $(ATPG_TOP_NETLIST) $(ATPG_SLICE_NETLIST)
ATPG_CHAINS_fre_slice = $(ATPG_SLICE_CHAINS)
ATPG_CHAINS_fre_top = $(ATPG_TOP_CHAINS)

LEVEL ?= fre_slice
OUT ?= $(ATPG_BUILD)/$(LEVEL)

$(ATPG_ENGINE): dft/atpg/engine.cpp
	mkdir -p $(dir $@)
	g++ $(ATPG_CXXFLAGS) -o $@ $<

.PHONY: atpg atpg-engine atpg-selftest atpg-replay

atpg-engine: $(ATPG_ENGINE)

atpg: $(ATPG_ENGINE)
	@test -n "$(ATPG_NETLISTS_$(LEVEL))" || { echo "atpg: FAIL unknown LEVEL $(LEVEL)"; exit 1; }
	$(ATPG_PYTHON) dft/atpg/atpg.py $(ATPG_NETLISTS_$(LEVEL)) --level $(LEVEL) \
	  --chains $(ATPG_CHAINS_$(LEVEL)) --engine $(ATPG_ENGINE) --out $(OUT) \
	  --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --target $(ATPG_TARGET) --sram $(ATPG_SRAM)

# First patterns of a level's file, replayed on its netlist in Icarus. Memory-model patterns need the
# kit's SRAM behaviour.
ATPG_REPLAY_COUNT ?= 8
ATPG_REPLAY_FIRST ?= 0
ATPG_REPLAY_MODELS ?= $(if $(filter model,$(ATPG_SRAM)),kit,testbench)
atpg-replay:
	$(ATPG_PYTHON) dft/atpg/replay.py $(ATPG_NETLISTS_$(LEVEL)) --patterns $(OUT)/patterns.txt \
	  --first $(ATPG_REPLAY_FIRST) --count $(ATPG_REPLAY_COUNT) --sram-models $(ATPG_REPLAY_MODELS) \
	  --work $(ATPG_BUILD)/replay/$(LEVEL)

atpg-selftest: $(ATPG_ENGINE)
	$(ATPG_PYTHON) dft/atpg/selftest.py --engine $(ATPG_ENGINE) --work $(ATPG_BUILD)/selftest
