// ==========================================================================
// asap7_clock_gates.v   Functional models of the ASAP7 clock gate cells
// ==========================================================================

// The cell Liberty gives the gate as a state table, which read_liberty
// leaves out. GCLK follows CLK by a continuous assignment, so a gated flop
// samples in the same time step as a free one, before any flop's
// nonblocking update, and shift paths between the two do not race.
`define ASAP7_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input  ENA, SE, CLK; \
    reg    open; \
    always @(CLK or ENA or SE) \
        if (!CLK) \
            open = ENA | SE; \
    assign GCLK = CLK & open; \
endmodule

`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
