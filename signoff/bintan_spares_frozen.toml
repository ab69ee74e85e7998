# ----------------------------------------------------------------------
# bintan_spares_frozen.toml
# Outline and pins of release 2.3 held to 2.2's
# ----------------------------------------------------------------------
# 2.3 is laid out afresh, so only what the chip sees of 2.2 is frozen:
# die and core, pin shapes and the order of the pins on each edge
[frozen]
start  = "build/bintan_gated_eco/3_finish.def"
keep   = ["outline", "pins", "pin_order"]
reason = "release 2.3 is a fresh layout that must drop into 2.2's place in the chip"
