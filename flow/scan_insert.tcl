# ============================================================================
# scan_insert.tcl    Swap flops for scan flops, join scan enable
# ============================================================================

# Every DFFHQNxN becomes SDFHxN of the same flavour under the same name.
# Both have only QN, so the data path keeps its polarity. The asynchronous
# clear flops of the reset synchronizers have no scan twin and stay out.
# SI is left open until the chains are stitched after global placement.
set block        [ord::get_db_block]
set db           [ord::get_db]
set scan_enable  [$block findNet $scan_enable_port]
set scan_flop_count 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name    [$inst getName]
    set clock   [[$inst findITerm CLK] getNet]
    set data    [[$inst findITerm D] getNet]
    set output  [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm D]   connect $data
    if {$output ne "NULL"} {
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr scan_flop_count
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------
# The tie cells that held SE low are removed with their nets.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set tie_net [$enable getNet]
    $enable disconnect
    $enable connect $scan_enable
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
}

puts "scan: $scan_flop_count flops replaced"
