# ============================================================================
# layout_boxes.tcl    Dump die, blockages and instance boxes
# ============================================================================

read_db $::env(ODB)

set block [ord::get_db_block]
set scale [expr {1.0 * [$block getDefUnits]}]
set out   [open $::env(BOXES) w]

proc box_line {kind name rect} {
    global scale
    return [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
        [expr {[$rect xMin] / $scale}] [expr {[$rect yMin] / $scale}] \
        [expr {[$rect xMax] / $scale}] [expr {[$rect yMax] / $scale}]]
}

puts $out [box_line die - [$block getDieArea]]
puts $out [box_line core - [$block getCoreArea]]

foreach blockage [$block getBlockages] {
    puts $out [box_line blockage - [$blockage getBBox]]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[$master isBlock]} {
        set kind macro
    } else {
        set kind cell
    }
    puts $out [box_line $kind [$inst getName] [$inst getBBox]]
}

# Clock tree as lines from each buffer to the buffers it drives
if {[info exists ::env(CLOCK)]} {
    proc center {inst} {
        global scale
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
    }
    set bterm [$block findBTerm $::env(CLOCK)]
    if {$bterm eq "NULL"} {
        error "no clock pin $::env(CLOCK)"
    }
    set pending [list [list [$bterm getNet] 0 [list [expr {[[$bterm getBBox] xCenter] / $scale}] [expr {[[$bterm getBBox] yCenter] / $scale}]]]]
    set lines 0
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net level from
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set output [$other getNet]
                }
            }
            if {$output eq "" || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} continue
            set to [center $inst]
            puts $out [format "tree %d %.3f %.3f %.3f %.3f" $level {*}$from {*}$to]
            incr lines
            lappend pending [list $output [expr {$level + 1}] $to]
        }
    }
    if {$lines == 0} {
        error "no tree below $::env(CLOCK)"
    }
}

close $out
