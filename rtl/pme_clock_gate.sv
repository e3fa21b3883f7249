// ==========================================================================
// pme_clock_gate.sv   Region enable register and integrated clock gate
// ==========================================================================

module pme_clock_gate (
    input  logic clk,
    input  logic reset,
    input  logic busy,
    input  logic wake,
    input  logic scan_en,
    output logic gclk,
    output logic running
);

    logic enable_q;

    // Held on through reset so that every gated register sees reset edges.
    always_ff @(posedge clk) begin
        enable_q <= reset | busy | wake;
    end

    ICGx2_ASAP7_75t_SL gate (
        .CLK  (clk),
        .ENA  (enable_q),
        .SE   (scan_en),
        .GCLK (gclk)
    );

    assign running = enable_q;

endmodule
