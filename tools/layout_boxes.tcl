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

close $out
