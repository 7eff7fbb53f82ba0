`timescale 1ns/1ps

module four_state_lane_tb;

    localparam real CLK_PERIOD = 1.0;
    localparam integer RESET_CYCLES = 16;
    localparam integer IDLE_CYCLES = 500;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    wire         in_credit;
    wire [1:0]   stat_pair_valid;
    wire [15:0]  stat_pair0_key;
    wire [15:0]  stat_pair1_key;
    wire [1:0]   stat_pair_done;
    wire [1:0]   stat_pair_tail;
    wire         stat_load_pair;
    wire [8:0]   stat_load_words;
    wire [255:0] word_data;
    wire [4:0]   scan_out;

    // qualified fields are unknown while their valid is low
    ism_lane dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(1'b0),
        .in_header(1'bx),
        .in_data({512{1'bx}}),
        .in_credit(in_credit),
        .cmd_valid(1'b0),
        .cmd_first(1'bx),
        .cmd_key({17{1'bx}}),
        .cmd_word(8'hxx),
        .cmd_clear(1'b0),
        .base_offset(32'd0),
        .stat_pair_valid(stat_pair_valid),
        .stat_pair0_key(stat_pair0_key),
        .stat_pair1_key(stat_pair1_key),
        .stat_pair_done(stat_pair_done),
        .stat_pair_tail(stat_pair_tail),
        .stat_load_pair(stat_load_pair),
        .stat_load_words(stat_load_words),
        .word_data(word_data),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(5'd0),
        .scan_out(scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    initial #(RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;

    wire [48:0] control = {in_credit, stat_pair_valid, stat_pair0_key, stat_pair1_key, stat_pair_done,
                           stat_pair_tail, stat_load_pair, stat_load_words};

    integer checked = 0;
    integer unknown = 0;

    initial begin
        wait (rst_n === 1'b1);
        repeat (IDLE_CYCLES) begin
            @(negedge clk);
            checked = checked + 1;
            if ((^control) === 1'bx) begin
                if (unknown < 10)
                    $display("%0t: unknown control output: in_credit %b stat_pair_valid %b stat_pair0_key %h stat_pair1_key %h stat_pair_done %b stat_pair_tail %b stat_load_pair %b stat_load_words %h",
                             $time, in_credit, stat_pair_valid, stat_pair0_key, stat_pair1_key, stat_pair_done,
                             stat_pair_tail, stat_load_pair, stat_load_words);
                unknown = unknown + 1;
            end
        end
        if (unknown != 0)
            $display("FOUR-STATE FAIL ism_lane: %0d of %0d checked cycles with an unknown control output",
                     unknown, checked);
        else
            $display("FOUR-STATE PASS ism_lane: %0d idle cycles checked, no unknown control output", checked);
        $finish(0);
    end

endmodule
