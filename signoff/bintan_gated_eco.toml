# ----------------------------------------------------------------------
# bintan_gated_eco.toml
# Sign-off of release 2.2, an ECO of release 2.1
# ----------------------------------------------------------------------
include = ["signoff/bintan_gated.limits.toml", "signoff/bintan_gated_eco_sources.toml",
           "signoff/bintan_gated_eco_frozen.toml"]
design  = "gated_eco/design.json"
patience = 3

[decks]
extra_rules = false

[files]
synth = "build/bintan_gated_eco/synth/bintan.v"
def   = "build/bintan_gated_eco/3_finish.def"
gds   = "build/bintan_gated_eco/3_finish.gds"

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

# ----------------------------------------------------------------------
# Bench additions
# ----------------------------------------------------------------------
# The locked bench never resets one side alone during a handshake;
# each case of the snapshot-hold bench does, on either crossing, and the
# slip case releases a core reset just ahead of a status capture
[[extra_bench]]
top      = "snapshot_hold_tb"
files    = ["gated_eco/tb/snapshot_hold_tb.sv"]
plusargs = ["+test=after", "+test=window", "+test=width", "+test=long", "+test=config", "+test=slip"]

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
# Size of the change against 2.1's layout: a tie cell for each group of
# snapshot registers on one reset net, two inverters for each register
# that 2.1 held complemented, two cells of the ID read, the three flops
# and three gates of the status request's settle chain, the reset buffers
# left without a load, and no cell of 2.1 moved or resized
[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "cells_removed"
max    = 4

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 175

# Timing keeps 2.1's worst setup slack at the slow corner (0.62463 ns in
# run 026) within 1 ps, since the reroute moves the coupling of nets
# beside the changed ones, and its worst hold margin
[[goal]]
figure = "setup_slack_ns"
min    = 0.6236

[[goal]]
figure = "hold_slack_ns"
min    = 0.042

# ----------------------------------------------------------------------
# Committed views of 2.2, written by eco/flow/views.tcl
# ----------------------------------------------------------------------
[[rebuilt]]
committed = "gated_eco/views/bintan.lef"
built     = "build/bintan_gated_eco/views/bintan.lef"

[[rebuilt]]
committed = "gated_eco/views/bintan_slow.lib"
built     = "build/bintan_gated_eco/views/bintan_slow.lib"

[[rebuilt]]
committed = "gated_eco/views/bintan_typ.lib"
built     = "build/bintan_gated_eco/views/bintan_typ.lib"

[[rebuilt]]
committed = "gated_eco/views/bintan_fast.lib"
built     = "build/bintan_gated_eco/views/bintan_fast.lib"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
[power]
workload = "test=workload"
