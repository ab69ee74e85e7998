# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of release 2.3, by 1.1's view script
# ----------------------------------------------------------------------
# 1.1's script is read unchanged, with a larger model margin at the slow
# and typical corners. With 10 ps, the model's earliest clock-to-output
# of ahb_hrdata[1], from the configuration crossing's pending flag, came
# out 12.5 ps later than flat timing at the slow corner on 2.3's layout,
# which is optimistic for the chip's hold checks.
set spares_model_margin [dict create slow 0.025 typ 0.025 fast 0.010]

proc spares_margin {name index op} {
    trace remove variable ::model_margin write spares_margin
    set ::model_margin $::spares_model_margin
}
trace add variable ::model_margin write spares_margin

source eco/flow/views.tcl
