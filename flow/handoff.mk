# Hand-off views of both levels for chip integration, one folder a level

FRE_HANDOFF ?= $(FRE_BUILD)/handoff
# The build tree that the views are collected from, laid out as build/ is
FRE_HANDOFF_FROM ?= $(FRE_BUILD)
# The folder that handoff-check reads
FRE_HANDOFF_CHECK ?= $(FRE_HANDOFF)
FRE_HANDOFF_CORES := 2
FRE_HANDOFF_CORNERS := SS TT FF
FRE_HANDOFF_LEVELS := fre_slice fre_top
# Layout run of each level in the run table, named in the sign-off summary
FRE_HANDOFF_RUN_fre_slice ?=
FRE_HANDOFF_RUN_fre_top ?=

# Flow view and kit Liberty of each corner
fre_view_SS := slow
fre_view_TT := typ
fre_view_FF := fast
fre_kit_SS := WC
fre_kit_TT := TC
fre_kit_FF := BC

# Hardened blocks inside a level, whose views come from their own hand-off folder
fre_handoff_blocks_fre_top := fre_slice

# $(1) level, $(2) hand-off folder, $(3) variable of the level's ORFS configuration
fre_handoff_var = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) FRE_ROOT=$(FRE_ROOT) \
	DESIGN_CONFIG=$(FRE_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FRE_HANDOFF)/work FRE_SLICE=$(2)/fre_slice \
	print-$(3) | sed 's/^[A-Z_]*: //')

# Timer inputs of a level in a hand-off folder: $(1) level, $(2) folder
fre_handoff_env = FRE_HANDOFF_DESIGN=$(1) FRE_HANDOFF_CORNERS='$(FRE_HANDOFF_CORNERS)' \
	FRE_HANDOFF_LEFS='$(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call fre_handoff_var,$(1),$(2),$(name)))' \
	$(foreach corner,$(FRE_HANDOFF_CORNERS),FRE_HANDOFF_LIBS_$(corner)='$(call fre_handoff_var,$(1),$(2),$(fre_kit_$(corner))_NLDM_LIB_FILES) \
		$(call fre_handoff_var,$(1),$(2),ADDITIONAL_LIBS) $(foreach block,$(fre_handoff_blocks_$(1)),$(2)/$(block)/$(block)_$(corner).lib)' \
		FRE_HANDOFF_SPEF_$(corner)=$(2)/$(1)/$(1)_$(corner).spef) \
	FRE_HANDOFF_NETLIST=$(2)/$(1)/$(1).v FRE_HANDOFF_FOLDER=$(2)/$(1)

.PHONY: handoff handoff-collect handoff-check handoff-check-bad
handoff: $(slice_RESULTS)/6_final.gds $(FRE_BUILD)/fre_slice/results/fre_slice.lef $(top_RESULTS)/6_final.gds \
		$(FRE_BUILD)/fre_top/results/fre_top.lef
	$(MAKE) --no-print-directory handoff-collect

# Collect one level: $(1) level. Parasitics are sign-off's own extraction of
# each corner, and the sign-off summary refuses results made on another GDS.
define fre_handoff_collect
	rm -rf $(FRE_HANDOFF)/$(1)
	mkdir -p $(FRE_HANDOFF)/$(1) $(FRE_HANDOFF)/logs
	cp $(FRE_HANDOFF_FROM)/$(1)/results/6_final.gds $(FRE_HANDOFF)/$(1)/$(1).gds
	cp $(FRE_HANDOFF_FROM)/$(1)/results/$(1).lef $(FRE_HANDOFF)/$(1)/$(1).lef
	$(foreach corner,$(FRE_HANDOFF_CORNERS),cp $(FRE_HANDOFF_FROM)/$(1)/results/$(1)_$(fre_view_$(corner)).lib \
		$(FRE_HANDOFF)/$(1)/$(1)_$(corner).lib &&) true
	cp $(FRE_HANDOFF_FROM)/$(1)/results/6_final.v $(FRE_HANDOFF)/$(1)/$(1).v
	$(foreach corner,$(FRE_HANDOFF_CORNERS),cp $(FRE_HANDOFF_FROM)/signoff/$(1)/parasitics/$(corner).spef \
		$(FRE_HANDOFF)/$(1)/$(1)_$(corner).spef &&) true
	cp $(FRE_HANDOFF_FROM)/signoff/$(1)/report.json $(FRE_HANDOFF)/$(1)/$(1)_signoff.json
	python3 $(FRE_SCRIPTS)/handoff_signoff.py --level $(1) --report $(FRE_HANDOFF)/$(1)/$(1)_signoff.json \
		--gds $(FRE_HANDOFF)/$(1)/$(1).gds --config $(FRE_ROOT)/signoff/$(1).toml \
		--run '$(FRE_HANDOFF_RUN_$(1))' --pending $(FRE_ROOT)/signoff/pending $(if $(filter fre_top,$(1)),--own-checks) \
		--out $(FRE_HANDOFF)/$(1)/$(1)_signoff.txt

	python3 $(FRE_SCRIPTS)/handoff_modes.py $(FRE_ROOT)/signoff/$(1).toml > $(FRE_HANDOFF)/logs/$(1).modes
	@while read mode files; do \
		$(call fre_handoff_env,$(1),$(FRE_HANDOFF)) FRE_HANDOFF_SDC="$$files" FRE_HANDOFF_OUT=$(FRE_HANDOFF)/$(1)/$(1)_$$mode.sdc \
		openroad -no_init -no_splash -threads $(FRE_HANDOFF_CORES) -exit $(FRE_SCRIPTS)/handoff_sdc.tcl \
			> $(FRE_HANDOFF)/logs/$(1)_$$mode.sdc.log 2>&1 || { tail -5 $(FRE_HANDOFF)/logs/$(1)_$$mode.sdc.log; exit 1; }; \
		grep "^handoff_sdc:" $(FRE_HANDOFF)/logs/$(1)_$$mode.sdc.log || exit 1; \
	done < $(FRE_HANDOFF)/logs/$(1).modes

	python3 $(FRE_SCRIPTS)/handoff_scan.py --level $(1) --netlist $(FRE_HANDOFF)/$(1)/$(1).v \
		--chains $(FRE_HANDOFF_FROM)/$(1)/reports/scan_chains.txt \
		$(foreach block,$(fre_handoff_blocks_$(1)),--block $(block) $(FRE_HANDOFF_FROM)/$(block)/reports/scan_chains.txt) \
		--sdc $(FRE_HANDOFF)/$(1)/$(1)_shift.sdc --report $(FRE_HANDOFF)/$(1)/$(1)_signoff.json \
		--coverage $(FRE_HANDOFF_FROM)/dft/$(1)/summary.json --patterns $(1)_patterns.txt.gz \
		--out $(FRE_HANDOFF)/$(1)/$(1)_scan.txt

	gzip -n -c $(FRE_HANDOFF_FROM)/dft/$(1)/patterns.txt > $(FRE_HANDOFF)/$(1)/$(1)_patterns.txt.gz
	cp $(FRE_HANDOFF_FROM)/dft/$(1)/coverage.txt $(FRE_HANDOFF)/$(1)/$(1)_coverage.txt
endef

handoff-collect:
	$(call fre_handoff_collect,fre_slice)
	python3 $(FRE_SCRIPTS)/handoff_upf.py --level fre_slice --lef $(FRE_HANDOFF)/fre_slice/fre_slice.lef \
		--upf $(FRE_ROOT)/upf/fre_top.upf --out $(FRE_HANDOFF)/fre_slice/fre_slice.upf
	cd $(FRE_HANDOFF)/fre_slice && sha256sum fre_slice* > SHA256SUMS

	$(call fre_handoff_collect,fre_top)
	cp $(FRE_ROOT)/upf/fre_top.upf $(FRE_HANDOFF)/fre_top/fre_top.upf
	cp $(FRE_ROOT)/flow/fre_top/pin_order.txt $(FRE_HANDOFF)/fre_top/fre_top_pin_order.txt
	cd $(FRE_HANDOFF)/fre_top && sha256sum fre_top* > SHA256SUMS
	@echo "handoff: $(FRE_HANDOFF)/fre_slice and $(FRE_HANDOFF)/fre_top collected"

# Every view present, unchanged since the collect, and read by the tool that
# uses it: KLayout the GDS, OpenROAD the LEF and Liberty, OpenSTA the netlist
# with each SPEF and each written SDC
fre_handoff_views = $(1).gds $(1).lef $(FRE_HANDOFF_CORNERS:%=$(1)_%.lib) $(1).v $(FRE_HANDOFF_CORNERS:%=$(1)_%.spef) \
	$(shell python3 $(FRE_SCRIPTS)/handoff_modes.py $(FRE_ROOT)/signoff/$(1).toml | awk '{print "$(1)_" $$1 ".sdc"}') \
	$(1).upf $(1)_scan.txt $(1)_patterns.txt.gz $(1)_coverage.txt $(1)_signoff.json $(1)_signoff.txt \
	$(if $(filter fre_top,$(1)),$(1)_pin_order.txt)

# $(1) level
define fre_handoff_check
	$(PYTHON_EXE) $(FRE_SCRIPTS)/handoff_check_files.py --folder $(FRE_HANDOFF_CHECK)/$(1) --level $(1) \
		--cells '$(fre_handoff_blocks_$(1))' $(call fre_handoff_views,$(1)) || failed=1; \
	python3 $(FRE_SCRIPTS)/handoff_check_patterns.py --level $(1) --patterns $(FRE_HANDOFF_CHECK)/$(1)/$(1)_patterns.txt.gz \
		--scan $(FRE_HANDOFF_CHECK)/$(1)/$(1)_scan.txt || failed=1; \
	for corner in $(FRE_HANDOFF_CORNERS); do \
		$(call fre_handoff_env,$(1),$(FRE_HANDOFF_CHECK)) FRE_HANDOFF_CORNER=$$corner \
		openroad -no_init -no_splash -threads $(FRE_HANDOFF_CORES) -exit $(FRE_SCRIPTS)/handoff_check_views.tcl \
			> $(FRE_HANDOFF_CHECK)/logs/$(1)_$$corner.views.log 2>&1; \
		grep "^handoff_check" $(FRE_HANDOFF_CHECK)/logs/$(1)_$$corner.views.log; \
		grep -q "^handoff_check: views pass" $(FRE_HANDOFF_CHECK)/logs/$(1)_$$corner.views.log || \
			{ echo "handoff_check: FAIL $(1) $$corner: LEF and Liberty, see $(FRE_HANDOFF_CHECK)/logs/$(1)_$$corner.views.log"; failed=1; }; \
		$(call fre_handoff_env,$(1),$(FRE_HANDOFF_CHECK)) FRE_HANDOFF_CORNER=$$corner \
		FRE_HANDOFF_MODES="$$(awk '{print $$1}' $(FRE_HANDOFF_CHECK)/logs/$(1).modes)" \
		timeout 1800 sta -no_init -no_splash -threads $(FRE_HANDOFF_CORES) -exit $(FRE_SCRIPTS)/handoff_check_timing.tcl \
			> $(FRE_HANDOFF_CHECK)/logs/$(1)_$$corner.timing.log 2>&1; \
		grep "^handoff_check" $(FRE_HANDOFF_CHECK)/logs/$(1)_$$corner.timing.log; \
		if grep -E "^(Warning|Error)" $(FRE_HANDOFF_CHECK)/logs/$(1)_$$corner.timing.log; then \
			echo "handoff_check: FAIL $(1) $$corner: OpenSTA warned while reading"; failed=1; \
		elif grep -q "^handoff_check: timing views read" $(FRE_HANDOFF_CHECK)/logs/$(1)_$$corner.timing.log; then \
			echo "handoff_check: timing views pass $(1) $$corner"; \
		else \
			echo "handoff_check: FAIL $(1) $$corner: netlist, SPEF or SDC, see $(FRE_HANDOFF_CHECK)/logs/$(1)_$$corner.timing.log"; failed=1; \
		fi; \
	done;
endef

handoff-check:
	mkdir -p $(FRE_HANDOFF_CHECK)/logs
	$(foreach level,$(FRE_HANDOFF_LEVELS),python3 $(FRE_SCRIPTS)/handoff_modes.py $(FRE_ROOT)/signoff/$(level).toml \
		> $(FRE_HANDOFF_CHECK)/logs/$(level).modes &&) true
	@failed=0; \
	$(call fre_handoff_check,fre_slice) \
	$(call fre_handoff_check,fre_top) \
	if [ $$failed = 0 ]; then echo "handoff_check: PASS $(FRE_HANDOFF_CHECK)"; else echo "handoff_check: FAIL $(FRE_HANDOFF_CHECK)"; fi; \
	exit $$failed

# The check on bad copies of the hand-off: a GDS, a SPEF and the top's pattern
# file cut in half, a missing LEF and a shift SDC that names a port the design
# does not have (tests/cases/handoff). It passes only when handoff-check fails.
FRE_HANDOFF_BAD ?= $(TMPDIR)/fre_handoff_bad
handoff-check-bad:
	rm -rf $(FRE_HANDOFF_BAD)
	mkdir -p $(FRE_HANDOFF_BAD)
	cp -rs $(FRE_HANDOFF)/fre_slice $(FRE_HANDOFF)/fre_top $(FRE_HANDOFF_BAD)/
	rm $(FRE_HANDOFF_BAD)/fre_top/fre_top.gds $(FRE_HANDOFF_BAD)/fre_slice/fre_slice_TT.spef \
		$(FRE_HANDOFF_BAD)/fre_slice/fre_slice.lef $(FRE_HANDOFF_BAD)/fre_slice/fre_slice_shift.sdc \
		$(FRE_HANDOFF_BAD)/fre_top/fre_top_patterns.txt.gz
	head -c $$(( $$(stat -c %s $(FRE_HANDOFF)/fre_top/fre_top_patterns.txt.gz) / 2 )) $(FRE_HANDOFF)/fre_top/fre_top_patterns.txt.gz \
		> $(FRE_HANDOFF_BAD)/fre_top/fre_top_patterns.txt.gz
	head -c $$(( $$(stat -c %s $(FRE_HANDOFF)/fre_top/fre_top.gds) / 2 )) $(FRE_HANDOFF)/fre_top/fre_top.gds \
		> $(FRE_HANDOFF_BAD)/fre_top/fre_top.gds
	head -c $$(( $$(stat -c %s $(FRE_HANDOFF)/fre_slice/fre_slice_TT.spef) / 2 )) $(FRE_HANDOFF)/fre_slice/fre_slice_TT.spef \
		> $(FRE_HANDOFF_BAD)/fre_slice/fre_slice_TT.spef
	cat $(FRE_HANDOFF)/fre_slice/fre_slice_shift.sdc $(FRE_ROOT)/tests/cases/handoff/unknown_port.sdc \
		> $(FRE_HANDOFF_BAD)/fre_slice/fre_slice_shift.sdc
	if $(MAKE) --no-print-directory handoff-check FRE_HANDOFF_CHECK=$(FRE_HANDOFF_BAD); then \
		echo "handoff_check_bad: FAIL the check passed on bad copies"; exit 1; \
	else \
		echo "handoff_check_bad: PASS the check failed on the bad copies in $(FRE_HANDOFF_BAD)"; \
	fi
