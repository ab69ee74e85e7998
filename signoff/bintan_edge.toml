# ----------------------------------------------------------------------
# bintan_edge.toml
# Sign-off of release 2.8, 2.7 with a frame that starts at the end of another
# sender's preamble received
# ----------------------------------------------------------------------
include = ["signoff/bintan_gated.limits.toml", "signoff/bintan_edge_sources.toml",
           "signoff/bintan_edge_frozen.toml"]
design  = "edge/design.json"
patience = 3

[decks]
extra_rules = false

[files]
synth = "build/bintan_edge/synth/bintan.v"
def   = "build/bintan_edge/7_eco.def"
gds   = "build/bintan_edge/7_eco.gds"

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
# slip case releases a core reset just ahead of a status capture. Its
# default ID is 2.2's, so each run is given 2.8's.
[[extra_bench]]
top      = "snapshot_hold_tb"
files    = ["gated_eco/tb/snapshot_hold_tb.sv"]
plusargs = ["+test=after +id=42530107", "+test=window +id=42530107", "+test=width +id=42530107",
            "+test=long +id=42530107", "+test=config +id=42530107", "+test=slip +id=42530107"]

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
# Committed views of 2.8, written through spares/flow/views.tcl
# ----------------------------------------------------------------------
[[rebuilt]]
committed = "edge/views/bintan.lef"
built     = "build/bintan_edge/views/bintan.lef"

[[rebuilt]]
committed = "edge/views/bintan_slow.lib"
built     = "build/bintan_edge/views/bintan_slow.lib"

[[rebuilt]]
committed = "edge/views/bintan_typ.lib"
built     = "build/bintan_edge/views/bintan_typ.lib"

[[rebuilt]]
committed = "edge/views/bintan_fast.lib"
built     = "build/bintan_edge/views/bintan_fast.lib"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
[power]
workload = "test=workload"
