# ============================================================================
# partition_spef_dropped.tcl    Flat timing with one partition SPEF left out
# ============================================================================

# u_port7 stays linked but is read without its parasitics
set partitions {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6}
