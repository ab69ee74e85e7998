# ----------------------------------------------------------------------
# formal.mk
# Proofs that 2.3's surviving mutants are unobservable
# ----------------------------------------------------------------------
# The mutation check draws 2.2's mutants on 2.3's RTL and leaves five of
# them undecided, 6, 17, 20, 28 and 31, all in units that 2.3 does not
# change. The units are first held byte-identical to 2.2's, then 2.2's
# proofs run on 2.3's copy, mutant 7 included, with the same limits;
# every fault must give a counterexample, and the target fails unless
# all are proved.
SPR_FORMAL         := $(SPR_BUILD)/formal
SPR_SURVIVOR_UNITS := cdc_status.v context_scheduler.v decision_unit.v

.PHONY: spares-mutant-proofs spares-survivor-units

spares-survivor-units: $(SPR_SRC)/tests/cases/smoke.hex
	@for unit in $(SPR_SURVIVOR_UNITS); do \
	    cmp -s $(GEC_SRC)/rtl/$$unit $(SPR_SRC)/rtl/$$unit || { echo "$$unit differs from 2.2's"; exit 1; }; \
	done
	@echo "units of the survivors equal to 2.2's: $(SPR_SURVIVOR_UNITS)"

# Three runs at a time, one core each but two for the k-induction run
spares-mutant-proofs: spares-survivor-units $(GEC_FORMAL_TOOLS)
	rm -rf $(SPR_FORMAL)
	mkdir -p $(SPR_FORMAL)
	python3 gated_eco/formal/prove.py --rtl $(SPR_SRC)/rtl --out $(SPR_FORMAL) --jobs 3 --limit 300
