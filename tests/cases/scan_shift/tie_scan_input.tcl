# ============================================================================
# tie_scan_input.tcl    Partition netlist with one chain cut
# ============================================================================

# Ties the scan input of the 100th flop of chain scan_in[1] low in a copy
# of the netlist, so the chain reads stuck from its scan output.
lassign $argv netlist chain_file copy

set channel [open $chain_file]
set chains [read $channel]
close $channel
if {![regexp {chain \S+ scan_in\[1\] -> \S+\n((?:  \S+\n){100})} $chains -> flops]} {
    error "chain scan_in\[1\] not found or shorter than 100 flops in $chain_file"
}
set flop [string map {\\ ""} [lindex $flops end]]

set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first "\\$flop  (" $text]
if {$start < 0} {
    error "$flop not found in $netlist"
}
set end [string first ");" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.SI\([^)]*\)} $instance {.SI(1'b0)} instance]} {
    error "$flop has no SI connection"
}

set channel [open $copy w]
puts -nonewline $channel [string replace $text $start $end $instance]
close $channel
puts "scan input of $flop tied low"
