# ============================================================================
# load.tcl    Common OpenROAD session set-up
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/yosys/$level.tcl
source $flow_dir/settings/$level.tcl

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# A stage that repairs hold names its corners before sourcing this file.
# Each partition view is read for its own corner.
if {![info exists corners]} {
    set corners {SS}
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    foreach macro $macros {
        read_liberty -corner $corner [dict get $macro_libs $macro]
    }
    foreach view $partition_views {
        read_liberty -corner $corner $build_dir/../$view/abstract_$corner.lib
    }
}

if {[info exists stage_input] && [file extension $stage_input] eq ".v"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macros {
        read_lef [dict get $macro_lefs $macro]
    }
    foreach view $partition_views {
        read_lef $build_dir/../$view/abstract.lef
    }
    read_verilog $stage_input
    link_design $design
} else {
    read_db $stage_input
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {![info exists sdc_file]} {
    set sdc_file $::env(SDC)
}
# The port budgets name the register nearest the mean clock arrival when
# they are read. Read on unloaded wires, they named another register than
# sign-off does (run T11, shift at SS: one clocked at 853.0 ps against
# 841.5 ps), so that the flow read every shift port path 11.5 ps better.
# A session that repairs port paths therefore gives the script of its
# parasitics here, to run ahead of the constraints.
if {[info exists parasitics_before_sdc]} {
    eval $parasitics_before_sdc
}
read_sdc $sdc_file

# On-chip variation as sign-off applies it. The fakeram views are typical
# only, so they take twice the cell derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
foreach macro $macros {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Parasitics estimate
# ----------------------------------------------------------------------------
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set dont_use_lib_cells {}
foreach pattern $dont_use_cells {
    lappend dont_use_lib_cells {*}[get_lib_cells */$pattern]
}
set_dont_use $dont_use_lib_cells
