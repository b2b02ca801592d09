# ============================================================================
# wrong_top_layer.tcl    Partition settings routed one layer too high
# ============================================================================

source [file join [file dirname [file normalize [info script]]] ../../../flow/settings/nbic_port.tcl]
set max_routing_layer M7
