# ===========================================================================
# views.tcl    Netlist and parasitics of one level for flat timing
# ===========================================================================

set database $::env(FLAT_DB)
set netlist  $::env(FLAT_NETLIST)
set spef     $::env(FLAT_SPEF)
set extract  [expr {[info exists ::env(FLAT_EXTRACT)] && $::env(FLAT_EXTRACT)}]

# Wire estimates need no timing view, but the SRAMs must be known cells.
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

read_db $database
source $platform/setRC.tcl

# A net named like an instance makes the SPEF's inner nodes (net:N) read as
# pins of that instance, so such nets are renamed in this session only.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "renamed $renamed net(s) that shared an instance's name"

# Placement estimates and the flow's extraction rules are each one RC set,
# so the same file serves both corners.
if {$extract} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
} else {
    estimate_parasitics -placement -spef_file $spef
}
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $netlist

puts "wrote $netlist and $spef from $database"
