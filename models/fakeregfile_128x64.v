// ==========================================================================
// fakeregfile_128x64.v   Behavioral model of the 128 x 64 register file
// ==========================================================================

module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] memory [0:127];

    // Last access of each port. These are blocking so that whichever port
    // runs second on a shared edge sees the other. A read of the row that
    // is written on the same edge returns X and also raises an error,
    // because a two-state simulator turns that X into a word that can
    // pass for real data.
    /* verilator lint_off BLKSEQ */
    reg        write_seen;
    reg        read_seen;
    realtime   write_time;
    realtime   read_time;
    reg  [6:0] write_row;
    reg  [6:0] read_row;

    integer    row;

    initial begin
        write_seen = 1'b0;
        read_seen  = 1'b0;
    end

    // Write port
    always @(posedge wclk) begin
        if (wen_in === 1'bx || (wen_in !== 1'b0 && ^waddr_in === 1'bx)) begin
            for (row = 0; row < 128; row = row + 1)
                memory[row] <= {64{1'bx}};
        end
        else if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            write_seen = 1'b1;
            write_time = $realtime;
            write_row  = waddr_in;
            if (read_seen && read_time == $realtime && read_row == waddr_in) begin
                rdata_out <= {64{1'bx}};
                $error("row %0d read and written on one edge", waddr_in);
            end
        end
    end

    // Read port
    always @(posedge rclk) begin
        if (ren_in === 1'bx) begin
            rdata_out <= {64{1'bx}};
        end
        else if (ren_in) begin
            read_seen = 1'b1;
            read_time = $realtime;
            read_row  = raddr_in;
            if (write_seen && write_time == $realtime && write_row == raddr_in) begin
                rdata_out <= {64{1'bx}};
                $error("row %0d read and written on one edge", raddr_in);
            end
            else
                rdata_out <= memory[raddr_in];
        end
    end

    /* verilator lint_on BLKSEQ */

endmodule
