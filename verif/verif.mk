# Proofs that two fre_bank mutants change nothing that the slice uses, and that
# the pressure step reaches a bank only after its pass

SBY ?= sby
VERIF_BUILD ?= build/verif/sby

.PHONY: verif

# A proof passes only on PASS (exit 0). Each bad input must end in a
# counterexample (exit 2), so an error or an undecided run fails too.
verif:
	@mkdir -p $(VERIF_BUILD)
	$(SBY) -f -d $(VERIF_BUILD)/fre_bank_last verif/sby/fre_bank_last.sby
	$(SBY) -f -d $(VERIF_BUILD)/fre_bank_stamp verif/sby/fre_bank_stamp.sby
	$(SBY) -f -d $(VERIF_BUILD)/fre_passctl verif/sby/fre_passctl.sby
	$(SBY) -f -d $(VERIF_BUILD)/fre_bank_last_bad tests/cases/verif/fre_bank_last_bad.sby > $(VERIF_BUILD)/fre_bank_last_bad.log; \
		test $$? -eq 2 || { tail -n 20 $(VERIF_BUILD)/fre_bank_last_bad.log; exit 1; }
	$(SBY) -f -d $(VERIF_BUILD)/fre_bank_stamp_bad tests/cases/verif/fre_bank_stamp_bad.sby > $(VERIF_BUILD)/fre_bank_stamp_bad.log; \
		test $$? -eq 2 || { tail -n 20 $(VERIF_BUILD)/fre_bank_stamp_bad.log; exit 1; }
	$(SBY) -f -d $(VERIF_BUILD)/fre_passctl_bad tests/cases/verif/fre_passctl_bad.sby > $(VERIF_BUILD)/fre_passctl_bad.log; \
		test $$? -eq 2 || { tail -n 20 $(VERIF_BUILD)/fre_passctl_bad.log; exit 1; }
