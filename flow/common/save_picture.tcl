# ===========================================================================
# save_picture.tcl    Layout picture of a database
# ===========================================================================
# Usage: run_stage.sh BUILD_DIR NAME save_picture.tcl DATABASE; the picture
# is written beside the database as a PNG, at PICTURE_RESOLUTION um per
# pixel (1.0 when unset), or to PICTURE_OUT when that is set. The layers
# named in PICTURE_HIDE are left out, so that the supply straps of a top
# level can be hidden.

set database [file join $::env(PROJECT_ROOT) $::env(STAGE_INPUT)]
read_db $database

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set resolution 1.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
set picture [file rootname $database].png
if {[info exists ::env(PICTURE_OUT)]} {
    set picture $::env(PICTURE_OUT)
}
set options {}
if {[info exists ::env(PICTURE_HIDE)]} {
    foreach layer $::env(PICTURE_HIDE) {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -resolution $resolution {*}$options $picture
