// ==========================================================================
// fakeram7_64x256.v   Behavioral model of the 64 x 256 SRAM macro
// ==========================================================================

module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] memory [0:63];
  integer     row;

  // An unknown enable, write enable or address corrupts the whole array,
  // because the macro's behaviour is undefined then. A write replaces the
  // row and leaves rd_out unknown until the next read.
  wire control_unknown;

  assign control_unknown = (ce_in !== 1'b0 && ce_in !== 1'b1)
                           || (ce_in === 1'b1 && we_in !== 1'b0 && we_in !== 1'b1)
                           || (ce_in === 1'b1 && ^addr_in !== 1'b0 && ^addr_in !== 1'b1);

  always @(posedge clk) begin
    if (control_unknown) begin
      for (row = 0; row < 64; row = row + 1)
        memory[row] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= {256{1'bx}};
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
