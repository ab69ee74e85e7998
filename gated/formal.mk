# ----------------------------------------------------------------------
# formal.mk
# Proofs that 2.1's surviving mutants are unobservable
# ----------------------------------------------------------------------
# The mutation check gives up on six mutants of 2.1's RTL after its time
# limit. Each is tried here on its own unit against the original, and the
# same miter is run once more on an observable fault of the unit, which
# must give a counterexample. The target fails unless all six are proved.
GTD_FORMAL       := $(GTD_BUILD)/formal
GTD_FORMAL_TOOLS := $(wildcard gated/formal/*.py gated/formal/*.v gated/formal/edits/*.v gated/formal/invariants/*.sv gated/formal/environment/*.sv)

.PHONY: gated-mutant-proofs

# Three runs at a time, one core each but two for the k-induction run
gated-mutant-proofs: $(GTD_SRC)/tests/cases/smoke.hex $(GTD_FORMAL_TOOLS)
	rm -rf $(GTD_FORMAL)
	mkdir -p $(GTD_FORMAL)
	python3 gated/formal/prove.py --rtl $(GTD_SRC)/rtl --out $(GTD_FORMAL) --jobs 3 --limit 300
