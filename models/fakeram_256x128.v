// ==========================================================================
// fakeram_256x128.v   Behavioral model of the descriptor store macro
// ==========================================================================

module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] mem [0:255];
    integer     row;

    // Read: rd_out shows the row after the edge. Write: the row is replaced
    // and rd_out turns unknown, because the macro gives no read data on a
    // write. Idle: rd_out holds. Unknown controls corrupt the whole array.
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            mem[addr_in] <= wd_in;
            rd_out       <= {128{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out       <= mem[addr_in];
        end else if (ce_in !== 1'b0) begin
            for (row = 0; row < 256; row = row + 1) begin
                mem[row] <= {128{1'bx}};
            end
            rd_out       <= {128{1'bx}};
        end
    end

endmodule
