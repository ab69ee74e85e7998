# ----------------------------------------------------------------------
# stage.tcl
# One flow stage with the settings of release 2.4
# ----------------------------------------------------------------------
# Release 2.4 runs the stage scripts of flow/, gated/flow/ and spares/flow/
# unchanged. Each time a script has read the flow's settings, this wrapper
# reads 2.1's and 2.3's settings and then mbist/flow/settings.tcl after
# them. The stage script is named by STAGE_SCRIPT.
set mbist_flow_settings    [file normalize flow/settings.tcl]
set mbist_earlier_settings [list [file normalize gated/flow/settings.tcl] [file normalize spares/flow/settings.tcl]]
set mbist_release_settings [file normalize [file join [file dirname [info script]] settings.tcl]]

proc mbist_after_source {command code result op} {
    if {$code != 0} return
    set file [file normalize [lindex $command end]]
    if {$file eq $::mbist_flow_settings} {
        foreach settings $::mbist_earlier_settings {
            uplevel #0 [list source $settings]
        }
        uplevel #0 [list source $::mbist_release_settings]
    }
}
trace add execution source leave mbist_after_source

if {![info exists ::env(STAGE_SCRIPT)]} {
    error "STAGE_SCRIPT names no stage script"
}
source $::env(STAGE_SCRIPT)
