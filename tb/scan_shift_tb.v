`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_shift_chains.vh"

    reg              clk = 1'b0;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    `include "scan_shift_dut.vh"

    always #(PERIOD / 2) clk = ~clk;

    // shift
    reg [CHAINS-1:0] pattern [0:CYCLES-1];
    integer first_known [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer cycle;
    integer chain;
    integer failed;
    reg expected;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            first_known[chain] = -1;
            mismatches[chain] = 0;
        end

        // Each chain gets its own random bits. The output of a chain of length
        // L at cycle c must be the input of cycle c - L, inverted when the
        // chain inverts. Flops start unknown, so nothing known may come out
        // before cycle L either.
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (first_known[chain] < 0 && scan_out[chain] !== 1'bx)
                    first_known[chain] = cycle;
                if (length[chain] >= 0 && cycle >= length[chain]) begin
                    expected = pattern[cycle - length[chain]][chain] ^ parity[chain];
                    if (scan_out[chain] !== expected)
                        mismatches[chain] = mismatches[chain] + 1;
                end
            end
            pattern[cycle] = {$random, $random};
            scan_in = pattern[cycle];
        end

        // verdict
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] < 0) begin
                $display("chain %0d not traced, first known output at cycle %0d", chain, first_known[chain]);
                failed = failed + 1;
            end else if (mismatches[chain] != 0 || first_known[chain] != length[chain]) begin
                $display("chain %0d: length %0d, first known output at cycle %0d, %0d mismatches in %0d cycles",
                         chain, length[chain], first_known[chain], mismatches[chain], CYCLES - length[chain]);
                failed = failed + 1;
            end
        end
        if (failed != 0)
            $display("SHIFT FAIL %0d of %0d chains", failed, CHAINS);
        else
            $display("SHIFT PASS %0d chains, %0d cycles", CHAINS, CYCLES);
        $finish;
    end

endmodule
