// ==========================================================================
// scan_shift_tb.sv   Shift test of every scan chain of a netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS  = 18;
    localparam int  MAXIMUM = 16384;
    localparam int  MARGIN  = 64;
    localparam real PERIOD  = 10.0;

    logic              scan_clk = 1'b0;
    logic              scan_en  = 1'b1;
    logic              reset_n  = 1'b1;
    logic [CHAINS-1:0] scan_in  = '0;
    wire  [CHAINS-1:0] scan_out;

    edgero_pme dut (
`include "scan_shift_ports.svh"
    );

    // Chain lengths and polarities from the netlist; -1 for a chain that
    // could not be traced
    int length   [CHAINS];
    int inverted [CHAINS];
    int longest;
    int pattern;
    int cycles;
    int seed;

    reg [MAXIMUM-1:0] sent     [0:CHAINS-1];
    reg [MAXIMUM-1:0] received [0:CHAINS-1];

    // ======================================================================
    // Settings
    // ======================================================================

    initial begin
        int value;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
                $fatal(1, "no +length%0d", chain);
            length[chain] = value;
            if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value))
                $fatal(1, "no +inverted%0d", chain);
            inverted[chain] = value;
            if (length[chain] > longest)
                longest = length[chain];
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (longest < 1)
            $fatal(1, "no chain has a length");

        // The pattern is longer than every chain, and each chain returns
        // all of it.
        pattern = longest + MARGIN;
        cycles  = longest + pattern;
        if (cycles > MAXIMUM)
            $fatal(1, "%0d cycles exceed the %0d that the bench stores", cycles, MAXIMUM);
    end

    // ======================================================================
    // Shift
    // ======================================================================

    // Inputs change and outputs are sampled at the falling edge, so that
    // sample j is taken after j rising edges and holds input j - length.
    initial begin
        #1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                received[chain][cycle] = scan_out[chain];
            scan_in = CHAINS'($random(seed));
            for (int chain = 0; chain < CHAINS; chain++)
                sent[chain][cycle] = scan_in[chain];
            #(PERIOD / 2) scan_clk = 1'b1;
            #(PERIOD / 2) scan_clk = 1'b0;
        end
        judge();
    end

    // ======================================================================
    // Verdict
    // ======================================================================

    // Shortest delay at which the output repeats the input, with either
    // polarity, over every sample from that delay on
    task automatic find_delay(input int chain, output int delay, output int polarity);
        delay = -1;
        polarity = -1;
        for (int trial = 1; trial < cycles - MARGIN && delay < 0; trial++) begin
            for (int flip = 0; flip < 2 && delay < 0; flip++) begin
                int cycle;
                for (cycle = trial; cycle < cycles; cycle++)
                    if (received[chain][cycle] !== (sent[chain][cycle - trial] ^ flip[0]))
                        break;
                if (cycle == cycles) begin
                    delay = trial;
                    polarity = flip;
                end
            end
        end
    endtask

    task automatic judge();
        int failed;
        failed = 0;
        $display("chain  length  inverted  compared  mismatches  unknown  measured  result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            int mismatches;
            int unknown;
            int compared;
            int measured;
            int polarity;
            bit pass;
            mismatches = 0;
            unknown = 0;
            compared = 0;
            if (length[chain] > 0) begin
                for (int cycle = length[chain]; cycle < cycles; cycle++) begin
                    logic value;

                    // The bit is copied out first, because Icarus gives
                    // $isunknown of a memory word's bit as 1.
                    value = received[chain][cycle];
                    compared++;
                    if (value !== 1'b0 && value !== 1'b1)
                        unknown++;
                    else if (value !== (sent[chain][cycle - length[chain]] ^ inverted[chain][0]))
                        mismatches++;
                end
            end
            find_delay(chain, measured, polarity);
            pass = length[chain] > 0 && compared >= pattern && !mismatches && !unknown
                   && measured == length[chain] && polarity == inverted[chain];
            failed += !pass;
            $display("%5d  %6d  %8d  %8d  %10d  %7d  %8d  %s", chain, length[chain], inverted[chain],
                     compared, mismatches, unknown, measured, pass ? "pass" : "FAIL");
        end
        $display("scan_shift_tb: %0d cycles, %0d chains passed, %0d failed", cycles, CHAINS - failed, failed);
        if (failed)
            $fatal(1, "%0d chains failed", failed);
        $finish;
    endtask

endmodule
