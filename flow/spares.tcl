# ============================================================================
# spares.tcl    Spare cell clusters in free sites
# ============================================================================

# Standard cells of the design, without taps, ties and earlier spares
proc spare_placed_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [string match ENDCAP* [$master getType]]} continue
        if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
        lappend cells $inst
    }
    return $cells
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One cluster for each tile of the grid that holds standard cells, at the
# centroid of those cells: near a macro or the keep-out the tile's centre
# can fall where no row is.
proc spare_sites {pitch_um} {
    set pitch [ord::microns_to_dbu $pitch_um]
    set core [[ord::get_db_block] getCoreArea]
    set tiles [dict create]
    foreach inst [spare_placed_cells] {
        lassign [inst_center $inst] x y
        set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
        if {[dict exists $tiles $key]} {
            lassign [dict get $tiles $key] count sum_x sum_y
            dict set tiles $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
        } else {
            dict set tiles $key [list 1 $x $y]
        }
    }
    set sites {}
    foreach key [lsort -dictionary [dict keys $tiles]] {
        lassign [dict get $tiles $key] count sum_x sum_y
        lappend sites [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    return $sites
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# The cells of the design are locked around the legalization, so that only
# the new spares move into free sites. Every input of a cluster hangs on
# one tie-low cell, the outputs stay open, and the cells are dont_touch so
# that no later repair takes or moves them.
proc insert_spares {pitch_um kinds tie_master report} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set sites [spare_sites $pitch_um]

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }

    set spares {}
    set index 0
    foreach site $sites {
        lassign $site x y
        set cluster {}
        foreach {master_name count} [concat $kinds [list $tie_master 1]] {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            set kind [regsub {_ASAP7_75t_.*} $master_name {}]
            set flavour [regsub {.*_ASAP7_75t_} $master_name {}]
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block $master spare_${index}_${kind}_${flavour}_$n]
                $inst setLocation $x $y
                $inst setOrient R0
                $inst setPlacementStatus PLACED
                lappend cluster $inst
            }
        }
        lappend spares [list $index $site $cluster]
        incr index
    }

    detailed_placement
    foreach entry $held {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }

    set cell_count 0
    set area 0.0
    foreach entry $spares {
        lassign $entry index site cluster
        set tie [lindex $cluster end]
        set net [odb::dbNet_create $block spare_${index}_tie]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach inst [lrange $cluster 0 end-1] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
        }
        foreach inst $cluster {
            $inst setPlacementStatus FIRM
            incr cell_count
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }

    # Supplies first, since global_connect passes over dont_touch cells
    global_connect
    foreach entry $spares {
        foreach inst [lindex $entry 2] {
            $inst setDoNotTouch 1
        }
        [$block findNet spare_[lindex $entry 0]_tie] setDoNotTouch 1
    }

    # Reach of the clusters
    set spare_centers {}
    foreach entry $spares {
        set sum_x 0
        set sum_y 0
        set cluster [lindex $entry 2]
        foreach inst $cluster {
            lassign [inst_center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend spare_centers [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    }
    set farthest 0
    set farthest_cell ""
    foreach inst [spare_placed_cells] {
        lassign [inst_center $inst] x y
        set nearest -1
        foreach center $spare_centers {
            lassign $center center_x center_y
            set distance [expr {hypot($x - $center_x, $y - $center_y)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
        }
    }

    set spread 0
    foreach entry $spares center $spare_centers {
        foreach inst [lindex $entry 2] {
            lassign [inst_center $inst] x y
            lassign $center center_x center_y
            set spread [expr {max($spread, hypot($x - $center_x, $y - $center_y))}]
        }
    }

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set farthest [expr {$farthest / $dbu}]
    set spread   [expr {$spread / $dbu}]
    set file [open $report w]
    puts $file [format "%-24s %d" clusters [llength $spares]]
    puts $file [format "%-24s %d" cells $cell_count]
    puts $file [format "%-24s %.3f" area_um2 $area]
    puts $file [format "%-24s %.1f" pitch_um $pitch_um]
    puts $file [format "%-24s %.1f" farthest_um $farthest]
    puts $file [format "%-24s %s" farthest_cell $farthest_cell]
    puts $file [format "%-24s %.1f" cluster_spread_um $spread]
    foreach entry $spares center $spare_centers {
        lassign $center x y
        puts $file [format "cluster %-4d %9.2f %9.2f" [lindex $entry 0] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    close $file
    puts "spares: [llength $spares] clusters, $cell_count cells, [format %.1f $area] um2, farthest cell [format %.1f $farthest] um from a cluster"
}
