# ============================================================================
# pins.tcl    Ordered pin rows along a die edge
# ============================================================================

# Places pins in the given order from start (um, along the edge) with a fixed
# pitch, each on the nearest routing track of its layer.
proc place_pin_row {pins layer edge start pitch} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid  [$block findTrackGrid $tech_layer]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set depth [expr {4 * $width}]
    if {$edge in {north south}} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }

    set position $start
    foreach pin $pins {
        set target [ord::microns_to_dbu $position]
        set track  [lindex $tracks 0]
        foreach candidate $tracks {
            if {$candidate >= $target} {
                set track $candidate
                break
            }
        }
        set along [ord::dbu_to_microns $track]
        switch $edge {
            north { set location [list $along [ord::dbu_to_microns [$die yMax]]]; set size [list $width $depth] }
            south { set location [list $along [ord::dbu_to_microns [$die yMin]]]; set size [list $width $depth] }
            east  { set location [list [ord::dbu_to_microns [$die xMax]] $along]; set size [list $depth $width] }
            west  { set location [list [ord::dbu_to_microns [$die xMin]] $along]; set size [list $depth $width] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$along + $pitch}]
    }
    return $position
}

# Port names of a bus in bit order, or the single port itself
proc bus_bits {name} {
    set pattern [format {^%s\[(\d+)\]$} $name]
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName] -> bit]} {
            lappend bits $bit [$bterm getName]
        }
    }
    if {[llength $bits] == 0} {
        return $name
    }
    return [dict values [lsort -integer -stride 2 -index 0 $bits]]
}

proc port_list {names} {
    set pins {}
    foreach name $names {
        lappend pins {*}[bus_bits $name]
    }
    return $pins
}
