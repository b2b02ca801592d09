# ============================================================================
# reset_x.tcl    Four-state reset simulation of a level's RTL
# ============================================================================

set root     [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(LEVEL)
set work_dir $::env(WORK_DIR)
set override [expr {[info exists ::env(RTL_OVERRIDE)] ? $::env(RTL_OVERRIDE) : ""}]

file mkdir $work_dir

proc fail {message} {
    puts "reset_x: FAIL $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc json_list {json key} {
    if {![regexp [format {"%s":\s*\[([^\]]*)\]} $key] $json -> body]} {
        fail "no $key list in the design file"
    }
    return [lmap {match item} [regexp -all -inline {"([^"]+)"} $body] {set item}]
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# A file of the same name in RTL_OVERRIDE takes the place of the listed one.
set design [read_text $root/designs/$level.json]

set files {}
foreach file [json_list $design files] {
    if {$override ne "" && [file exists $override/[file tail $file]]} {
        lappend files [file normalize $override/[file tail $file]]
    } else {
        lappend files $root/$file
    }
}
set includes [lmap folder [json_list $design inc] {string cat -I $root/$folder}]

# ----------------------------------------------------------------------------
# RTL to plain Verilog
# ----------------------------------------------------------------------------
# Icarus 13 rejects some of the RTL (an assignment pattern with default in
# nbic_tone_slot, variable indices into packed arrays in
# nbic_subtract_slice and nbic_picker_back, conditional expressions of enum
# type in nbic_cfg_engine and nbic_picker_back). The RTL is therefore
# elaborated by read_slang and written back after proc only, with no
# optimization and no mapping, and every register still starts unknown.
# Only the constant case tables get initial contents, as ROMs. The x
# constants slang writes for don't-care values can only add unknowns, and
# bwmuxmap turns the bitwise muxes Icarus has no model for into gates.
set script "read_slang --top $level --no-synthesis-define --ignore-assertions --best-effort-hierarchy"
append script " $includes $files\n"
append script "hierarchy -check -top $level\n"
append script "proc -norom\n"
append script "bwmuxmap\n"
append script "write_verilog -noattr $work_dir/${level}_rtl.v\n"
set channel [open $work_dir/rtl.ys w]
puts $channel $script
close $channel
if {[catch {exec yosys -q -l $work_dir/rtl.log -s $work_dir/rtl.ys} message]} {
    fail "RTL conversion, see $work_dir/rtl.log"
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
set defines [expr {$level eq "nbic_top" ? "-DNBIC_TOP" : ""}]
if {[catch {exec iverilog -g2012 {*}$defines -s reset_x_tb -o $work_dir/reset_x.vvp \
        $root/tb/reset_x/reset_x_tb.sv $root/tb/reset_x/reset_x_probe.sv \
        $work_dir/${level}_rtl.v >& $work_dir/compile.log} message]} {
    fail "compile, see $work_dir/compile.log\n[join [lrange [split [read_text $work_dir/compile.log] \n] 0 4] \n]"
}
if {[catch {exec vvp -n $work_dir/reset_x.vvp > $work_dir/simulation.log 2>@1} message]} {
    fail "simulation, see $work_dir/simulation.log"
}

set log [read_text $work_dir/simulation.log]
foreach line [lsort [split $log \n]] {
    if {[regexp {^\S+ +(control|data|never) } $line]} {
        puts $line
    }
}
if {![regexp -line {^reset_x: (PASS|FAIL) .*$} $log verdict result]} {
    fail "no verdict in $work_dir/simulation.log"
}
puts $verdict
exit [expr {$result ne "PASS"}]
