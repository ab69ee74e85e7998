# ----------------------------------------------------------------------
# picture.tcl
# Layout picture of a checkpoint from its DEF
# ----------------------------------------------------------------------
# Run by OpenROAD itself, which cannot read the router's databases
source [file join [file dirname [info script]] settings.tcl]

set def_file   $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    foreach folder [list $platform/lef $kit/sg13g2_sram/lef] {
        if {[file exists $folder/$macro.lef]} { read_lef $folder/$macro.lef; break }
    }
}
read_def $def_file

gui::set_display_controls "*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 1.0}]
save_image -resolution $resolution $image_file
