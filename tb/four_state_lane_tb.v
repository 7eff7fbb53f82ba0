`timescale 1ns/1ps

module four_state_lane_tb;

    localparam real CLK_PERIOD = 1.0;
    localparam integer RESET_CYCLES = 16;
    localparam integer IDLE_CYCLES = 200;
    localparam integer CYCLE_LIMIT = 6000;
    localparam integer BUFFER_BEATS = 4;

    // H = 1, W = 0x10, S = 5, so tails start at offset 0xEFFB
    localparam [31:0] BASE = 32'h0001_1005;
    localparam integer KEY_SHIFT = 1;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          in_valid = 1'b0;
    reg          in_header = 1'bx;
    reg  [511:0] in_data = {512{1'bx}};
    reg          cmd_valid = 1'b0;
    reg          cmd_first = 1'bx;
    reg  [16:0]  cmd_key = {17{1'bx}};
    reg  [7:0]   cmd_word = 8'hxx;
    reg          cmd_clear = 1'b0;
    wire         in_credit;
    wire [1:0]   stat_pair_valid;
    wire [15:0]  stat_pair0_key;
    wire [15:0]  stat_pair1_key;
    wire [1:0]   stat_pair_done;
    wire [1:0]   stat_pair_tail;
    wire         stat_load_pair;
    wire [8:0]   stat_load_words;
    wire [255:0] word_data;
    wire [7:0]   scan_out;

    // qualified fields are unknown while their valid is low
    ism_lane dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_header(in_header),
        .in_data(in_data),
        .in_credit(in_credit),
        .cmd_valid(cmd_valid),
        .cmd_first(cmd_first),
        .cmd_key(cmd_key),
        .cmd_word(cmd_word),
        .cmd_clear(cmd_clear),
        .base_offset(BASE),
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
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    initial #(RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;

    wire [48:0] control = {in_credit, stat_pair_valid, stat_pair0_key, stat_pair1_key, stat_pair_done,
                           stat_pair_tail, stat_load_pair, stat_load_words};

    // checks in every cycle after reset
    reg     checking = 1'b0;
    integer cycle = 0;
    integer unknown = 0;
    integer unknown_data = 0;
    integer slots = 0;
    integer tails_seen = 0;

    always @(negedge clk) begin
        if (checking) begin
            cycle = cycle + 1;
            if ((^control) === 1'bx) begin
                if (unknown < 10)
                    $display("%0t: unknown control output: in_credit %b stat_pair_valid %b stat_pair0_key %h stat_pair1_key %h stat_pair_done %b stat_pair_tail %b stat_load_pair %b stat_load_words %h",
                             $time, in_credit, stat_pair_valid, stat_pair0_key, stat_pair1_key, stat_pair_done,
                             stat_pair_tail, stat_load_pair, stat_load_words);
                unknown = unknown + 1;
            end
            if ((^word_data) === 1'bx) begin
                if (unknown_data < 5)
                    $display("%0t: unknown word_data %h", $time, word_data);
                unknown_data = unknown_data + 1;
            end
            if (stat_pair_tail !== 2'b00)
                tails_seen = tails_seen + 1;
        end
    end

    // credits as the top counts them
    integer credits = BUFFER_BEATS;
    reg     beat_sent = 1'b0;

    always @(posedge clk) begin
        if (in_credit === 1'b1)
            credits = credits + 1;
        if (beat_sent)
            credits = credits - 1;
    end

    task send(input header, input [511:0] data);
        begin
            @(negedge clk);
            while (credits == 0 && cycle < CYCLE_LIMIT)
                @(negedge clk);
            in_valid = 1'b1;
            in_header = header;
            in_data = data;
            beat_sent = 1'b1;
            @(negedge clk);
            in_valid = 1'b0;
            in_header = 1'bx;
            in_data = {512{1'bx}};
            beat_sent = 1'b0;
        end
    endtask

    // header: kind [1:0], delete [2], key [31:16], count [47:32]
    function [511:0] header(input [1:0] kind, input delete, input [15:0] key, input [15:0] count);
        begin
            header = 512'd0;
            header[1:0] = kind;
            header[2] = delete;
            header[31:16] = key;
            header[47:32] = count;
        end
    endfunction

    // containers
    integer entry;
    integer beat;
    reg [511:0] payload;

    initial begin
        wait (checking);

        // key 2: delete array of 5, then posting array of 40 reaching the tail
        send(1'b1, header(2'd0, 1'b1, 16'd2, 16'd5));
        payload = 512'd0;
        payload[79:0] = {16'hFFF0, 16'hF000, 16'h2000, 16'h1001, 16'h1000};
        send(1'b0, payload);
        send(1'b1, header(2'd0, 1'b0, 16'd2, 16'd40));
        payload = 512'd0;
        for (entry = 0; entry < 32; entry = entry + 1)
            payload[16 * entry +: 16] = 16'h0800 * entry[15:0] + 16'h0001 + entry[15:0];
        send(1'b0, payload);
        payload = 512'd0;
        for (entry = 0; entry < 8; entry = entry + 1)
            payload[16 * entry +: 16] = 16'hF000 + 16'h01F0 * entry[15:0];
        send(1'b0, payload);

        // key 3: bitmap
        send(1'b1, header(2'd1, 1'b0, 16'd3, 16'd0));
        for (beat = 0; beat < 128; beat = beat + 1) begin
            payload = 512'd0;
            payload[(7 * beat) % 512] = 1'b1;
            payload[(beat + 300) % 512] = 1'b1;
            if (beat > 120)
                payload[511] = 1'b1;
            send(1'b0, payload);
        end

        // key 4: three runs, the last to the end of the key
        send(1'b1, header(2'd2, 1'b0, 16'd4, 16'd3));
        payload = 512'd0;
        payload[95:0] = {16'h00FF, 16'hFF00, 16'h0FFF, 16'h5000, 16'h0020, 16'h0010};
        send(1'b0, payload);

        send(1'b1, header(2'd3, 1'b0, 16'd0, 16'd0));
    end

    // slots of output keys 3 to 6, each issued once its head pair is done
    integer output_key;
    integer word;
    reg     head_ready;

    task wait_done(input [15:0] key);
        begin
            head_ready = 1'b0;
            while (!head_ready && cycle < CYCLE_LIMIT) begin
                @(negedge clk);
                head_ready = (stat_pair_valid[0] === 1'b1 && stat_pair0_key === key && stat_pair_done[0] === 1'b1)
                          || (stat_pair_valid[1] === 1'b1 && stat_pair1_key === key && stat_pair_done[1] === 1'b1);
            end
        end
    endtask

    initial begin
        wait (rst_n === 1'b1);
        @(negedge clk);
        checking = 1'b1;
        for (output_key = 3; output_key <= 6; output_key = output_key + 1) begin
            if (output_key - KEY_SHIFT <= 4)
                wait_done(output_key - KEY_SHIFT);
            for (word = 0; word < 256; word = word + 1) begin
                @(negedge clk);
                cmd_valid = 1'b1;
                cmd_first = word == 0;
                cmd_key = output_key;
                cmd_word = word;
                slots = slots + 1;
            end
            @(negedge clk);
            cmd_valid = 1'b0;
            cmd_first = 1'bx;
            cmd_key = {17{1'bx}};
            cmd_word = 8'hxx;
        end

        // end of the merge
        @(negedge clk);
        cmd_clear = 1'b1;
        @(negedge clk);
        cmd_clear = 1'b0;
        repeat (IDLE_CYCLES)
            @(negedge clk);

        // verdict
        if (unknown != 0)
            $display("FOUR-STATE FAIL ism_lane: %0d of %0d checked cycles with an unknown control output",
                     unknown, cycle);
        else if (unknown_data != 0)
            $display("FOUR-STATE FAIL ism_lane: %0d of %0d checked cycles with unknown word_data", unknown_data, cycle);
        else if (cycle >= CYCLE_LIMIT || slots != 4 * 256)
            $display("FOUR-STATE FAIL ism_lane: %0d of %0d slots issued in %0d cycles", slots, 4 * 256, cycle);
        else if (tails_seen == 0)
            $display("FOUR-STATE FAIL ism_lane: no tail flag raised");
        else
            $display("FOUR-STATE PASS ism_lane: %0d cycles checked, four containers loaded and %0d slots read, no unknown control output",
                     cycle, slots);
        $finish(0);
    end

endmodule
