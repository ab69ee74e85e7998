# ----------------------------------------------------------------------
# stage.tcl
# One stage of the flow with the settings of release 2.1
# ----------------------------------------------------------------------
# Release 2.1 runs the stage scripts of flow/ unchanged, so that every
# input of a 1.0 or 2.0 stage stays as it is. Each time a script has read
# the flow's settings, this wrapper reads gated/flow/settings.tcl after
# them, which states what 2.1 does differently. The stage script is named
# by STAGE_SCRIPT.
set gated_flow_settings    [file normalize flow/settings.tcl]
set gated_release_settings [file normalize [file join [file dirname [info script]] settings.tcl]]

proc gated_after_source {command code result op} {
    if {$code != 0} return
    set file [file normalize [lindex $command end]]
    if {$file eq $::gated_flow_settings} {
        uplevel #0 [list source $::gated_release_settings]
    }
}
trace add execution source leave gated_after_source

if {![info exists ::env(STAGE_SCRIPT)]} {
    error "STAGE_SCRIPT names no stage script"
}
source $::env(STAGE_SCRIPT)
