// ============================================================================
// icg_cells.v    ASAP7 integrated clock gate models
// ============================================================================

// The enable is latched while CLK is low, as in the kit's
// latch_posedge_precontrol gate. Yosys read_liberty drops these cells.
`define NBIC_ICG(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable; \
    always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
    assign GCLK = CLK & enable; \
endmodule

`NBIC_ICG(ICGx1_ASAP7_75t_L)
`NBIC_ICG(ICGx2_ASAP7_75t_L)
`NBIC_ICG(ICGx2p67DC_ASAP7_75t_L)
`NBIC_ICG(ICGx3_ASAP7_75t_L)
`NBIC_ICG(ICGx4DC_ASAP7_75t_L)
`NBIC_ICG(ICGx4_ASAP7_75t_L)
`NBIC_ICG(ICGx5_ASAP7_75t_L)
`NBIC_ICG(ICGx5p33DC_ASAP7_75t_L)
`NBIC_ICG(ICGx6p67DC_ASAP7_75t_L)
`NBIC_ICG(ICGx8DC_ASAP7_75t_L)
`NBIC_ICG(ICGx1_ASAP7_75t_R)
`NBIC_ICG(ICGx2_ASAP7_75t_R)
`NBIC_ICG(ICGx2p67DC_ASAP7_75t_R)
`NBIC_ICG(ICGx3_ASAP7_75t_R)
`NBIC_ICG(ICGx4DC_ASAP7_75t_R)
`NBIC_ICG(ICGx4_ASAP7_75t_R)
`NBIC_ICG(ICGx5_ASAP7_75t_R)
`NBIC_ICG(ICGx5p33DC_ASAP7_75t_R)
`NBIC_ICG(ICGx6p67DC_ASAP7_75t_R)
`NBIC_ICG(ICGx8DC_ASAP7_75t_R)
`NBIC_ICG(ICGx1_ASAP7_75t_SL)
`NBIC_ICG(ICGx2_ASAP7_75t_SL)
`NBIC_ICG(ICGx2p67DC_ASAP7_75t_SL)
`NBIC_ICG(ICGx3_ASAP7_75t_SL)
`NBIC_ICG(ICGx4DC_ASAP7_75t_SL)
`NBIC_ICG(ICGx4_ASAP7_75t_SL)
`NBIC_ICG(ICGx5_ASAP7_75t_SL)
`NBIC_ICG(ICGx5p33DC_ASAP7_75t_SL)
`NBIC_ICG(ICGx6p67DC_ASAP7_75t_SL)
`NBIC_ICG(ICGx8DC_ASAP7_75t_SL)

`undef NBIC_ICG
