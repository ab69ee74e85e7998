# ----------------------------------------------------------------------
# stage.tcl
# One stage of the flow with the settings of release 2.3
# ----------------------------------------------------------------------
# Release 2.3 runs the stage scripts of flow/ and gated/flow/ unchanged.
# Each time a script has read the flow's settings, this wrapper reads
# 2.1's settings and then spares/flow/settings.tcl after them, which
# states what 2.3 does differently. The stage script is named by
# STAGE_SCRIPT.
set spares_flow_settings   [file normalize flow/settings.tcl]
set spares_gated_settings  [file normalize gated/flow/settings.tcl]
set spares_release_settings [file normalize [file join [file dirname [info script]] settings.tcl]]

proc spares_after_source {command code result op} {
    if {$code != 0} return
    set file [file normalize [lindex $command end]]
    if {$file eq $::spares_flow_settings} {
        uplevel #0 [list source $::spares_gated_settings]
        uplevel #0 [list source $::spares_release_settings]
    }
}
trace add execution source leave spares_after_source

if {![info exists ::env(STAGE_SCRIPT)]} {
    error "STAGE_SCRIPT names no stage script"
}
source $::env(STAGE_SCRIPT)
