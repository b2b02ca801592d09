# ============================================================================
# rx_registers.tcl    Top rx I/O registers placed at their pins
# ============================================================================

source $flow_dir/floorplan/pins.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row_site   [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]

set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# The flops have only QN, so an inverter or a buffer may stand between a
# register and its port. The search passes through up to three of them.
proc register_behind {net} {
    for {set hop 0} {$hop < 3} {incr hop} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return $driver
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

proc register_ahead {net} {
    for {set hop 0} {$hop < 3} {incr hop} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    return $inst
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set next [$output getNet]
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

proc pin_centre {pins} {
    set block [ord::get_db_block]
    set sum 0
    foreach pin $pins {
        set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
        incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Registers in bit order fill columns of the given number of rows from west
# to east, centred on x. The first row is at y and the others follow in the
# given direction (1 north, -1 south).
proc place_register_block {registers x y rows direction} {
    global core row_height site_width row_orient io_registers
    set width   [[[lindex $registers 0] getMaster] getWidth]
    set columns [expr {([llength $registers] + $rows - 1) / $rows}]
    set x0 [expr {$x - $columns * $width / 2}]
    set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / $site_width * $site_width}]
    set index 0
    foreach register $registers {
        set row_y [expr {$y + $direction * ($index % $rows) * $row_height}]
        $register setOrient [dict get $row_orient $row_y]
        $register setLocation [expr {$x0 + ($index / $rows) * $width}] $row_y
        lappend io_registers $register
        incr index
    }
}

# ----------------------------------------------------------------------------
# Registers of each port
# ----------------------------------------------------------------------------
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nbic_port"} continue
    regexp {^u_port(\d+)$} [$inst getName] -> port

    set output_registers {}
    set output_pins [port_list fec${port}_sym]
    foreach pin $output_pins {
        set register [register_behind [[$block findBTerm $pin] getNet]]
        if {$register eq ""} {
            error "rx registers: no register drives $pin"
        }
        lappend output_registers $register
    }

    set input_registers {}
    set input_pins [port_list eq${port}_sym]
    foreach pin $input_pins {
        set register [register_ahead [[$block findBTerm $pin] getNet]]
        if {$register eq ""} {
            error "rx registers: no register takes $pin"
        }
        lappend input_registers $register
    }

    # FEC outputs in the top rows, under their pins
    place_register_block $output_registers [pin_centre $output_pins] \
        [expr {[$core yMax] - $row_height}] $fec_register_rows -1

    # Equalizer inputs in the middle of the south strip, over their pins
    set strip_rows [expr {([[$inst getBBox] yMin] - [$core yMin]) / $row_height}]
    set first_row  [expr {($strip_rows - $eq_register_rows) / 2}]
    place_register_block $input_registers [pin_centre $input_pins] \
        [expr {[$core yMin] + $first_row * $row_height}] $eq_register_rows 1

    incr placed [expr {[llength $output_registers] + [llength $input_registers]}]
}
puts "rx registers: $placed placed at their pins"
