# ----------------------------------------------------------------------
# formal.mk
# Proofs that 2.2's surviving mutants are unobservable
# ----------------------------------------------------------------------
# The mutation check leaves the same six mutants undecided on 2.2's RTL.
# Five are in units that 2.2 does not change and are tried with 2.1's
# edits. Mutant 6 is tried under the reset widths of the Interface
# document with the clocks at 120 and 50 MHz, once with near-coincident clock edges and once
# with none, for up to two hours each (98 and 7 minutes in run 037). As
# in 2.1, every fault must give a counterexample, and the target fails
# unless all are proved.
GEC_FORMAL       := $(GEC_BUILD)/formal
GEC_FORMAL_TOOLS := $(wildcard gated/formal/*.py gated/formal/*.v gated/formal/edits/*.v \
                               gated/formal/invariants/*.sv gated/formal/environment/*.sv \
                               gated_eco/formal/*.py gated_eco/formal/environment/*.sv)

.PHONY: gated-eco-mutant-proofs

# Three runs at a time, one core each but two for the k-induction run
gated-eco-mutant-proofs: $(GEC_SRC)/tests/cases/smoke.hex $(GEC_FORMAL_TOOLS)
	rm -rf $(GEC_FORMAL)
	mkdir -p $(GEC_FORMAL)
	python3 gated_eco/formal/prove.py --rtl $(GEC_SRC)/rtl --out $(GEC_FORMAL) --jobs 3 --limit 300

# ----------------------------------------------------------------------
# Status handshake
# ----------------------------------------------------------------------
# snapshot_held of the status crossing proved under the Interface
# document's reset widths with the clocks at 120 and 50 MHz, and seen to fail on a copy
# whose request does not wait for the settle chain. The two runs take
# about 16 and 5 minutes side by side; run by hand, not in CI.
GEC_HANDSHAKE := $(GEC_BUILD)/formal_handshake

.PHONY: gated-eco-handshake-proof

gated-eco-handshake-proof: $(GEC_SRC)/tests/cases/smoke.hex $(GEC_FORMAL_TOOLS)
	rm -rf $(GEC_HANDSHAKE)
	mkdir -p $(GEC_HANDSHAKE)
	python3 gated_eco/formal/handshake.py --rtl $(GEC_SRC)/rtl --out $(GEC_HANDSHAKE) --limit 2400
