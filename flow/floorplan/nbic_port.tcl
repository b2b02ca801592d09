# ============================================================================
# nbic_port.tcl    Partition outline and pin plan
# ============================================================================

source $flow_dir/floorplan/pins.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Sized from the netlist: the scan swap and the repair buffers still to come
# are covered by a lower starting utilization.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set row_pair   0.54
set site_width 0.054
set core_area  [expr {$cell_area / $floorplan_utilization}]
set core_width [expr {ceil(sqrt($core_area / $partition_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_pair) * $row_pair}]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South edge: the clock and reset in the middle of the symbol inputs, scan at
# the west end.
set south_pins [port_list {scan_en test_mode scan_in scan_out}]
set symbol_pins [port_list eq_sym]
set half [expr {[llength $symbol_pins] / 2}]
lappend south_pins {*}[lrange $symbol_pins 0 [expr {$half - 1}]] clk_rx rst_rx_n {*}[lrange $symbol_pins $half end]
set south_span [expr {([llength $south_pins] - 1) * $pin_pitch}]
place_pin_row $south_pins $pin_layer_vertical south [expr {($die_width - $south_span) / 2}] $pin_pitch

# North edge, west to east: register access, residual output, and the
# capture write port at the east end under the capture buffer.
set north_pins [port_list {acc_req acc_write acc_addr acc_wdata acc_ack acc_rdata cap_done cap_seq fec_sym}]
set capture_pins [port_list {cap_wen cap_waddr cap_wdata}]
set capture_span [expr {[llength $capture_pins] * $pin_pitch}]
set capture_start [expr {$die_width - $core_margin - $capture_span}]
place_pin_row $capture_pins $pin_layer_vertical north $capture_start $pin_pitch
set north_span [expr {[llength $north_pins] * $pin_pitch}]
place_pin_row $north_pins $pin_layer_vertical north [expr {$capture_start - $pin_pitch - $north_span}] $pin_pitch
