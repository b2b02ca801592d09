# ============================================================================
# nbic_port_stray_clock.sdc    Functional constraints plus a clock without sinks
# ============================================================================

source [file join [file dirname [info script]] ../../../constraints/nbic_port.func.sdc]

create_clock -name stray -period 941 [get_ports {eq_sym[0]}]
