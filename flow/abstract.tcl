# ============================================================================
# abstract.tcl    Partition LEF and slow-corner timing model
# ============================================================================

# The model is written with the slow corner alone and without the port
# driving cells: a driver counted into every arc would make the top read
# hold from the partition some 25 ps better than flat timing does. The
# constraints are read as committed, with set_driving_cell made a no-op.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}

set stage_input $::env(ABSTRACT_SOURCE)
source [file join [file dirname [file normalize [info script]]] load.tcl]

rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# The top derates the model as one of its own cells.
unset_timing_derate
estimate_parasitics -placement

write_timing_model -library_name ${design}_lib -cell_name $design $build_dir/abstract.lib
write_abstract_lef -bloat_occupied_layers $build_dir/abstract.lef
