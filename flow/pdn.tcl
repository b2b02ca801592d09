# ============================================================================
# pdn.tcl    Power grid
# ============================================================================

set stage_input $::env(BUILD_DIR)/floorplan.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]

source $flow_dir/pdn/$level.tcl
pdngen

# Supply check
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build_dir/pdn.odb
