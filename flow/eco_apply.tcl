# ============================================================================
# eco_apply.tcl    Threshold-voltage swaps applied to the routed database
# ============================================================================

set build_dir $::env(BUILD_DIR)
read_db $build_dir/route.odb
set block [ord::get_db_block]

set swaps [open $build_dir/eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst   [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $swaps
puts "eco: $count swaps applied to the routed database"

write_db $build_dir/eco.odb
