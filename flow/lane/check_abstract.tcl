# ===========================================================================
# check_abstract.tcl    Abstract LEF against the placed lane
# ===========================================================================
# Usage: run_stage.sh BUILD_DIR NAME check_abstract.tcl LEF

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
source [file join $::env(PROJECT_ROOT) flow/common/abstract_checks.tcl]
read_db [file join $build_dir 7_place.odb]
read_lef [file join $project_root $::env(STAGE_INPUT)]

set master [[ord::get_db] findMaster twc_lane]
if {$master eq "NULL"} {
    puts "FAIL the LEF holds no macro twc_lane"
    exit 1
}

# Outline and pins
check_abstract_outline $master "lane outline"
set view_pins [check_abstract_pins $master lane]
check_abstract_supplies $view_pins TopMetal1 0

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------
# Metal1 to Metal5 are closed over the whole outline, and nothing above
# them is obstructed.

check_abstract_obstructions $master {Metal1 Metal2 Metal3 Metal4 Metal5} lane

abstract_verdict check_abstract
