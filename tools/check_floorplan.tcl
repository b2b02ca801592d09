# ============================================================================
# check_floorplan.tcl    Placed or routed design against floorplan and scan targets
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set root      [file dirname [file dirname [file normalize [info script]]]]
set settings  $root/flow/settings/$level.tcl
if {[info exists ::env(SETTINGS)]} {
    set settings $::env(SETTINGS)
}
source $settings

set stage place
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
read_db $build_dir/$stage.odb

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc pass {message} {
    puts "ok    $message"
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The top layer is the one the sign-off limits give for this level.
set limits [open $root/signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
if {$max_routing_layer ne $top_layer} {
    fail "maximum routing layer $max_routing_layer, sign-off allows $top_layer"
} else {
    pass "maximum routing layer $max_routing_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_pins
            }
        }
    }
}
if {$high_pins > 0} {
    fail "$high_pins signal pin shapes above $top_layer"
} else {
    pass "signal pins at or below $top_layer"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Fill and decap cells of the finished design are left out, so that the
# figure stays the one of placement. The target is the one of RTL freeze,
# without spare cells, which are reported beside it.
if {[info exists utilization_target]} {
    set core [$block getCoreArea]
    set cell_area  0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    if {abs($utilization - $utilization_target) > $utilization_tolerance} {
        fail [format "utilization %.1f %%, target %s +- %s" $utilization $utilization_target $utilization_tolerance]
    } else {
        pass [format "utilization %.1f %%" $utilization]
    }
    puts [format "      utilization with spare cells %.2f %% (%.1f um2 of spares)" \
        [expr {100.0 * ($cell_area + $spare_area) / $core_area}] $spare_area]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
set die [$block getDieArea]
foreach {pattern side} $pin_sides {
    set misplaced {}
    set matched 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr matched
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {$box eq ""} {
            lappend misplaced [$bterm getName]
            continue
        }
        switch $side {
            north { set on_side [expr {[$box yMax] == [$die yMax]}] }
            south { set on_side [expr {[$box yMin] == [$die yMin]}] }
            east  { set on_side [expr {[$box xMax] == [$die xMax]}] }
            west  { set on_side [expr {[$box xMin] == [$die xMin]}] }
        }
        if {!$on_side} {
            lappend misplaced [$bterm getName]
        }
    }
    if {$matched == 0} {
        fail "no pin matches $pattern"
    } elseif {[llength $misplaced] > 0} {
        fail "[llength $misplaced] pins of $pattern off the $side edge, first [lindex $misplaced 0]"
    } else {
        pass "$matched pins of $pattern on the $side edge"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$inst getOrient] ni {R0 MY}} {
        fail "[$inst getName] ([$master getName]) placed [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] not fixed"
    }
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The keep-out must hold a hard placement blockage and a routing obstruction
# on every signal layer, and no instance may reach into it.
if {[info exists keepout_width]} {
    set width  [um [$die dx]]
    set height [um [$die dy]]
    set x0 [ord::microns_to_dbu [expr {$width * (1 - $keepout_width) / 2 - $keepout_halo}]]
    set x1 [ord::microns_to_dbu [expr {$width * (1 + $keepout_width) / 2 + $keepout_halo}]]
    set y0 [ord::microns_to_dbu [expr {$height * (1 - $keepout_height) - $keepout_halo}]]
    set y1 [$die yMax]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "keep-out without a placement blockage"
    }
    set layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    for {set level_index 1} {$level_index <= $top_level} {incr level_index} {
        set layer_name [[$tech findRoutingLayer $level_index] getName]
        if {$layer_name ni $layers} {
            fail "keep-out has no routing obstruction on $layer_name"
        }
    }
    set intruders 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
        }
    }
    if {$intruders > 0} {
        fail "$intruders instances inside the keep-out"
    } else {
        pass "keep-out clear"
    }
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
if {[info exists channel_limit]} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "nbic_port"} {
            lappend partitions [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    set partitions [lsort -integer -index 0 $partitions]
    set widest 0.0
    for {set index 1} {$index < [llength $partitions]} {incr index} {
        set gap [um [expr {[lindex $partitions $index 0] - [lindex $partitions [expr {$index - 1}] 1]}]]
        set widest [expr {max($widest, $gap)}]
    }
    if {$widest > $channel_limit} {
        fail "channel of $widest um between partitions, limit $channel_limit"
    } else {
        pass "channels at most $widest um"
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set plain_flops 0
set scan_flops  0
set open_inputs 0
set spare_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[string match SDFH* $name]} {
            incr spare_flops
        }
    } elseif {[string match DFFH* $name] || [string match DFFL* $name]} {
        incr plain_flops
    } elseif {[string match SDFH* $name]} {
        incr scan_flops
        foreach pin {SI SE} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                incr open_inputs
            }
        }
    }
}
if {$scan_flops == 0} {
    fail "no scan flops"
} elseif {$plain_flops > 0 || $open_inputs > 0} {
    fail "$plain_flops flops without scan, $open_inputs open scan inputs"
} else {
    pass "$scan_flops scan flops, all stitched, and $spare_flops spare flops off the chains"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
