# Ischia-FRE build and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
NUM_CORES ?= 6

.PHONY: all ci signoff bench mutants coverage xcheck power-cycle scan-shift model cases check-cases clean

all: ci

include model/model.mk
include flow/flow.mk
include flow/ir.mk
include flow/flat.mk
include flow/handoff.mk
include verif/verif.mk

# Stuck-at patterns of the final netlists and their simulation through the chains
ATPG_BUILD := $(FRE_BUILD)/dft
ATPG_SRAM := model
PATCHECK_OUT := $(FRE_BUILD)/dft/patcheck
include dft/atpg/atpg.mk
include dft/patcheck/patcheck.mk

# Testbench on the RTL at both levels
bench:
	$(SIGNOFF) run signoff/fre_top.toml --only lock,design,bench --out build/signoff/bench_top
	$(SIGNOFF) run signoff/fre_slice.toml --only lock,design,bench --out build/signoff/bench_slice

mutants:
	$(SIGNOFF) run signoff/fre_top.toml --only mutants --out build/signoff/mutants_top
	$(SIGNOFF) run signoff/fre_slice.toml --only mutants --out build/signoff/mutants_slice

# What CI runs on every landing
ci:
	bash scripts/ci.sh

# Both levels from the checkout to GDS, the sign-off command and our own checks
signoff:
	bash scripts/signoff.sh

# No control output unknown after reset, four-state, at both levels
XCHECK_STAGE ?= 1_2_yosys
xcheck:
	python3 scripts/xcheck/xcheck.py --level fre_slice build/fre_slice/results/$(XCHECK_STAGE).v
	python3 scripts/xcheck/xcheck.py --level fre_top build/fre_top/results/$(XCHECK_STAGE).v \
		build/fre_slice/results/$(XCHECK_STAGE).v

clean:
	rm -rf build/*

# Shift through every chain of both levels, in the final netlists
SCAN_STAGE ?= 6_final
scan-shift:
	python3 scripts/scan_shift.py --chains build/fre_slice/reports/scan_chains.txt \
		build/fre_slice/results/$(SCAN_STAGE).v
	python3 scripts/scan_shift.py --chains build/fre_top/reports/scan_chains.txt \
		build/fre_top/results/$(SCAN_STAGE).v build/fre_slice/results/$(SCAN_STAGE).v

# Power cycle with the slice outputs and state unknown while off, on the RTL and on the
# netlists of a stage, each with the bad inputs of tests/cases/powercycle, and the UPF read back
POWER_STAGE ?= 6_final
POWER_TOP ?= build/fre_top/results/$(POWER_STAGE).v
POWER_SLICE ?= build/fre_slice/results/$(POWER_STAGE).v
POWER_SLICE_LEF ?= build/fre_slice/results/fre_slice.lef
power-cycle:
	scripts/powercycle/run rtl
	scripts/powercycle/run faults
	scripts/powercycle/run netlist $(POWER_TOP) $(POWER_SLICE)
	scripts/powercycle/run faults $(POWER_TOP) $(POWER_SLICE)
	scripts/powercycle/run upf $(POWER_TOP) $(POWER_SLICE_LEF)

# Layout pictures of the routed levels for runs/img (committed, made by this target)
FRE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
FRE_CELL_LEFS := $(FRE_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(FRE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: pictures
pictures: runs/img/fre_slice_final.png runs/img/fre_top_final.png

build/pictures/%.def: build/%/results/6_final.odb
	mkdir -p build/pictures
	ODB=$< DEF=$@ openroad -no_init -no_splash -exit flow/scripts/write_def.tcl

runs/img/fre_slice_final.png: build/pictures/fre_slice.def
	klayout -zz -r flow/scripts/picture.py -rd def=$< -rd png=$@ \
		-rd lefs="$(FRE_CELL_LEFS) $(FRE_LEF_DIR)/fakeram7_64x256.lef"

runs/img/fre_top_final.png: build/pictures/fre_top.def
	klayout -zz -r flow/scripts/picture.py -rd def=$< -rd png=$@ \
		-rd lefs="$(FRE_CELL_LEFS) $(FRE_LEF_DIR)/fakeram7_256x256.lef $(FRE_LEF_DIR)/fakeram7_256x32.lef build/fre_slice/results/fre_slice.lef"

coverage:
	$(SIGNOFF) run signoff/fre_top.toml --only coverage --out build/signoff/coverage_top
	$(SIGNOFF) run signoff/fre_slice.toml --only coverage --out build/signoff/coverage_slice
