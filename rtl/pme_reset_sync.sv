// ==========================================================================
// pme_reset_sync.sv   Reset synchronizer with asynchronous assertion
// ==========================================================================

module pme_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset,
    output logic first
);

    logic [1:0] stages;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            stages <= 2'b11;
        else
            stages <= {stages[0], 1'b0};
    end

    assign reset = stages[1];

    // High while reset_n is low and until the first edge after it rises
    assign first = stages[0];

endmodule
