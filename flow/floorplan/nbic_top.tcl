# ============================================================================
# nbic_top.tcl    Top outline, partition row, macros, keep-out, pins
# ============================================================================

source $flow_dir/floorplan/pins.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Snaps to the placement site grid
proc snap_x {value} { return [expr {round($value / 0.054) * 0.054}] }
proc snap_y {value} { return [expr {round($value / 0.27) * 0.27}] }

proc numbered_insts {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[regexp $pattern [$inst getName] -> index]} {
            lappend found $index $inst
        }
    }
    return [lsort -integer -stride 2 -index 0 $found]
}

set partitions [numbered_insts nbic_port       {^u_port(\d+)$}]
set buffers    [numbered_insts fakeregfile_128x64 {^u_capbuf(\d+)\.}]
set states     [numbered_insts fakeram_256x64  {^u_state(\d+)\.}]
set powers     [numbered_insts fakeram7_256x32 {^u_power(\d+)\.}]

set partition_master [$db findMaster nbic_port]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set buffer_master    [$db findMaster fakeregfile_128x64]
set buffer_width     [um [$buffer_master getWidth]]
set buffer_height    [um [$buffer_master getHeight]]
set ram_height       [um [[$db findMaster fakeram_256x64] getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The width follows the partition row. The height gives the 1.6:1 outline
# unless the stack of partition, capture buffer and macro row needs more.
set port_count [expr {[llength $partitions] / 2}]
set die_width  [snap_x [expr {2 * $end_strip + $port_count * $partition_width \
                              + ($port_count - 1) * $partition_channel}]]
set stack      [expr {$south_strip + $partition_height + $capture_gap + $buffer_height \
                      + $macro_channel + $ram_height + $fec_strip}]
set die_height [snap_y [expr {max($die_width / $die_aspect, $stack)}]]

initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partition row and capture buffers
# ----------------------------------------------------------------------------
# Each capture buffer stands upright on its partition's north-east corner,
# its pins on the west edge over the partition's capture pins.
set partition_y [snap_y $south_strip]
foreach {port inst} $partitions {
    set x [snap_x [expr {$end_strip + $port * ($partition_width + $partition_channel)}]]
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
    dict set partition_x $port $x
}
foreach {port inst} $buffers {
    set x [snap_x [expr {[dict get $partition_x $port] + $partition_width - $buffer_width}]]
    set y [snap_y [expr {$partition_y + $partition_height + $capture_gap}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# ----------------------------------------------------------------------------
# PLL keep-out
# ----------------------------------------------------------------------------
set keepout_x0 [expr {$die_width * (1 - $keepout_width) / 2 - $keepout_halo}]
set keepout_x1 [expr {$die_width * (1 + $keepout_width) / 2 + $keepout_halo}]
set keepout_y0 [expr {$die_height * (1 - $keepout_height) - $keepout_halo}]
set keepout_y1 $die_height
set keepout_box [lmap value [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] {
    ord::microns_to_dbu $value
}]

odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# Rows are cut at the keep-out, so that no tap or filler lands in it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout_box 1] || [$box yMin] >= [lindex $keepout_box 3]} continue
    set name   [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set pitch  [$row getSpacing]
    set x0     [$box xMin]
    set x1     [$box xMax]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([lindex $keepout_box 0] - $x0) / $pitch}]
    set east_start [expr {$x0 + int(ceil(double([lindex $keepout_box 2] - $x0) / $pitch)) * $pitch}]
    set east_sites [expr {($x1 - $east_start) / $pitch}]
    odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL $west_sites $pitch
    odb::dbRow_create $block ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $pitch
}

# ----------------------------------------------------------------------------
# Engine macros
# ----------------------------------------------------------------------------
# A row under the north edge on each side of the keep-out, bin power macros
# in port order and the state macro next to the keep-out. West macros are
# mirrored, so that every macro's pins face the centre.
set ram_y [snap_y [expr {$die_height - $fec_strip - $ram_height}]]

set x [expr {$keepout_x0 - $macro_channel}]
foreach {name orient} [list \
        [dict get $states 0] MY \
        [dict get $powers 3] MY [dict get $powers 2] MY \
        [dict get $powers 1] MY [dict get $powers 0] MY] {
    set x [expr {$x - [um [[$name getMaster] getWidth]]}]
    place_macro -macro_name [$name getName] -location [list [snap_x $x] $ram_y] -orientation $orient
    set x [expr {$x - $macro_channel}]
}

set x [expr {$keepout_x1 + $macro_channel}]
foreach {name orient} [list \
        [dict get $states 1] R0 \
        [dict get $powers 4] R0 [dict get $powers 5] R0 \
        [dict get $powers 6] R0 [dict get $powers 7] R0] {
    place_macro -macro_name [$name getName] -location [list [snap_x $x] $ram_y] -orientation $orient
    set x [expr {$x + [um [[$name getMaster] getWidth]] + $macro_channel}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South edge: each port's equalizer bus, clock, reset and scan pins within
# its partition's span.
foreach {port inst} $partitions {
    set pins [port_list [list scan_rx${port}_in eq${port}_sym]]
    lappend pins clk_rx$port rst_rx${port}_n {*}[port_list scan_rx${port}_out]
    set span [expr {([llength $pins] - 1) * $pin_pitch}]
    set start [expr {[dict get $partition_x $port] + ($partition_width - $span) / 2}]
    place_pin_row $pins $pin_layer_vertical south $start $pin_pitch
}

# North edge: FEC outputs in port order, 0 to 3 west of the keep-out and
# 4 to 7 east of it, with clk_core beside its west edge.
set side_width [expr {$keepout_x0 - $core_margin}]
set group_width [expr {$side_width / 4}]
for {set port 0} {$port < 8} {incr port} {
    set pins [port_list fec${port}_sym]
    set span [expr {([llength $pins] - 1) * $pin_pitch}]
    if {$port < 4} {
        set start [expr {$core_margin + ($port + 0.5) * $group_width - $span / 2}]
    } else {
        set start [expr {$keepout_x1 + ($port - 4 + 0.5) * $group_width - $span / 2}]
    }
    place_pin_row $pins $pin_layer_vertical north $start $pin_pitch
}
place_pin_row clk_core $pin_layer_vertical north [expr {$keepout_x0 - 2.0}] $pin_pitch

# West edge: configuration and test, centred above the partition row.
set pins [port_list {rst_core_n cfg_in_valid cfg_in_ready cfg_in_data cfg_out_valid cfg_out_ready cfg_out_data
                     test_mode scan_clk scan_en scan_core_in scan_core_out}]
set span [expr {([llength $pins] - 1) * $pin_pitch}]
set low  [expr {$partition_y + $partition_height}]
place_pin_row $pins $pin_layer_horizontal west [expr {($low + $die_height - $span) / 2}] $pin_pitch
