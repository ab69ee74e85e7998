# ----------------------------------------------------------------------
# bintan_eco.toml
# Sign-off of release 1.1, an ECO of 1.0's layout
# ----------------------------------------------------------------------
include = ["signoff/bintan.limits.toml", "signoff/bintan_sources.toml", "signoff/bintan_eco_frozen.toml"]
design  = "eco/design.json"
patience = 3

[decks]
extra_rules = false

[files]
synth = "build/bintan_eco/synth/bintan.v"
def   = "build/bintan_eco/4_finish.def"
gds   = "build/bintan_eco/4_finish.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bintan_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bintan_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a 32-bit word; HTRANS bit 1 alone separates NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has no wait states and answers OKAY to every transfer"

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latches where a chain passes from one clock domain to the other"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, released through reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan shift the reset synchronizer passes the pin through and the resets are held inactive"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_config.request", "u_cdc_config.acknowledge_c"]
reason = "four-phase request and acknowledge of the configuration snapshot"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_config.snapshot"]
reason = "snapshot held while the request is high; captured on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_status.request", "u_cdc_status.acknowledge_h", "u_cdc_status.core_ready"]
reason = "four-phase request and acknowledge of the status snapshot; core reset state"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_status.snapshot"]
reason = "snapshot held while the request is high; captured on the synchronized request"

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------
# Size of the change against the 1.0 layout, a little above the ECO's
# own counts, and no cell that 1.0 placed moved or resized
[[goal]]
figure = "cells_added"
max    = 3700

[[goal]]
figure = "cells_removed"
max    = 1700

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 7000

# Timing keeps 1.0's worst setup slack at the slow corner and its worst
# hold margin
[[goal]]
figure = "setup_slack_ns"
min    = 0.816

[[goal]]
figure = "hold_slack_ns"
min    = 0.072

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------
# Committed views of 1.1, written by eco/flow/views.tcl
# ----------------------------------------------------------------------
[[rebuilt]]
committed = "eco/views/bintan.lef"
built     = "build/bintan_eco/views/bintan.lef"

[[rebuilt]]
committed = "eco/views/bintan_slow.lib"
built     = "build/bintan_eco/views/bintan_slow.lib"

[[rebuilt]]
committed = "eco/views/bintan_typ.lib"
built     = "build/bintan_eco/views/bintan_typ.lib"

[[rebuilt]]
committed = "eco/views/bintan_fast.lib"
built     = "build/bintan_eco/views/bintan_fast.lib"
