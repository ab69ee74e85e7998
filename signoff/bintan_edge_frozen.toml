# ----------------------------------------------------------------------
# bintan_edge_frozen.toml
# Outline and pins of release 2.8 held to 2.7's
# ----------------------------------------------------------------------
# 2.8 is laid out afresh, so only what the chip sees of 2.7 is frozen:
# die and core, pin shapes and the order of the pins on each edge
[frozen]
start  = "build/bintan_gap/7_eco.def"
keep   = ["outline", "pins", "pin_order"]
reason = "release 2.8 is a fresh layout that must drop into 2.7's place in the chip"
