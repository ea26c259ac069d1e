# ============================================================================
# scan.tcl    Scan flops and chains of twc_top
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/chains.tcl

load_stage grid

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Each flop is rebuilt under its own name as the scan flop of the same drive,
# since the scan flop has more pins than swapMaster allows.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue

    set name  [$inst getName]
    set pins  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    dict for {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr replaced
}
puts "replaced $replaced flops by scan flops"

global_connect

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Chains are stitched in name order here and again by position after global
# placement. They stay open at the scan_out ports until the port buffers
# exist.
stitch_chains -open

check_constrained
check_supplies
save_stage scan
