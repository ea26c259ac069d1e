# ===========================================================================
# save_picture.tcl    Layout picture of a database
# ===========================================================================
# Usage: run_stage.sh BUILD_DIR NAME save_picture.tcl DATABASE; the picture
# is written beside the database as a PNG.

set database [file join $::env(PROJECT_ROOT) $::env(STAGE_INPUT)]
read_db $database

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 1.0 [file rootname $database].png
