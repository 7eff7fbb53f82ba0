module ism_lane_probe (
    input wire         clk,
    input wire         rst,
    input wire         in_valid,
    input wire         in_header,
    input wire [511:0] in_data,
    input wire         cmd_valid,
    input wire         cmd_first,
    input wire [16:0]  cmd_key,
    input wire [7:0]   cmd_word,
    input wire         cmd_clear,
    input wire [31:0]  base_offset,
    input wire [1:0]   stat_pair_valid,
    input wire [15:0]  stat_pair0_key,
    input wire [15:0]  stat_pair1_key,
    input wire [1:0]   stat_pair_done,
    input wire [1:0]   stat_pair_tail,
    input wire         stat_load_pair,
    input wire [8:0]   stat_load_words,
    input wire [255:0] carry
);

    integer cycle = 0;
    integer loading_slots = 0;
    integer loading_tails = 0;
    integer longest_gap = 0;
    integer delete_arrivals = 0;
    integer delete_takes = 0;
    integer clear_status = 0;
    integer clear_load_pair = 0;
    integer clear_pair0 = 0;
    integer clear_carry = 0;

    function automatic [15:0] pair_key(input integer pair);
        pair_key = pair == 0 ? stat_pair0_key : stat_pair1_key;
    endfunction

    // pair that holds source key K - H, or -1
    function automatic integer holder(input [16:0] key);
        reg [16:0] source;
        integer pair;
        holder = -1;
        source = key - {1'b0, base_offset[31:16]};
        if (key >= {1'b0, base_offset[31:16]} && source <= 17'hFFFF)
            for (pair = 0; pair < 2; pair = pair + 1)
                if (stat_pair_valid[pair] && pair_key(pair) == source[15:0])
                    holder = pair;
    endfunction

    task automatic miss(input string what);
        $display("BENCH FAIL probe %m: %s at cycle %0d", what, cycle);
        $finish;
    endtask

    integer pair;
    reg [1:0]  valid_previous = 2'b00;
    reg [15:0] key0_previous = 16'd0;
    reg [15:0] key1_previous = 16'd0;

    // takes: a pair turns valid, or with W = 0 changes its key while valid
    wire [1:0] take = {stat_pair_valid[1] && (!valid_previous[1] || key1_previous != stat_pair1_key),
                       stat_pair_valid[0] && (!valid_previous[0] || key0_previous != stat_pair0_key)};

    always @(posedge clk) begin
        valid_previous <= stat_pair_valid;
        key0_previous <= stat_pair0_key;
        key1_previous <= stat_pair1_key;
    end

    // source keys whose posting header reached the lane in this merge
    bit posting [int];

    always @(posedge clk) begin
        if (rst || cmd_clear)
            posting.delete();
        else if (in_valid && in_header && in_data[1:0] != 2'd3 && !in_data[2])
            posting[in_data[31:16]] = 1'b1;
    end

    // A slot of word j reads source word j - W of the pair holding K - H, or with j < W source
    // word 256 - W + j of the pair holding K - 1 - H. That word must be written, or the pair
    // done, when the slot reaches the lane. Keys without a posting header here are left out,
    // because a delete-only key reads zeros and the sequencer does not wait for its pair's done.
    reg        loading_open = 1'b0;
    reg [16:0] loading_key = 17'd0;
    integer    loading_cycle = 0;
    integer    source_word;
    reg [16:0] read_key;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst || cmd_clear) begin
            loading_open = 1'b0;
        end else if (cmd_valid) begin
            if (cmd_word < base_offset[15:8]) begin
                read_key = cmd_key - 17'd1;
                source_word = 256 - base_offset[15:8] + cmd_word;
            end else begin
                read_key = cmd_key;
                source_word = cmd_word - base_offset[15:8];
            end
            pair = holder(read_key);
            if (pair >= 0 && posting.exists(pair_key(pair)) && !stat_pair_done[pair]) begin
                if (stat_load_pair != pair || stat_load_words <= source_word)
                    miss($sformatf("slot %0d of key %0d before source word %0d of key %0d is written on pair %0d (%0d words final)",
                                   cmd_word, cmd_key, source_word, read_key, pair,
                                   stat_load_pair == pair ? stat_load_words : 9'd0));
                if (read_key != cmd_key) begin
                    loading_tails = loading_tails + 1;
                    if (loading_tails == 1)
                        $display("REACHED tail_loading: tail slot %0d of key %0d reads pair %0d while it loads key %0d (%0d words final), cycle %0d (%m)",
                                 cmd_word, cmd_key, pair, read_key, stat_load_words, cycle);
                end
            end

            if (cmd_first && loading_open && cmd_key == loading_key + 17'd1 && cycle - loading_cycle > longest_gap)
                longest_gap = cycle - loading_cycle;
            if (cmd_first)
                loading_open = 1'b0;

            if (cmd_word == 8'd255) begin
                pair = holder(cmd_key);
                if (pair >= 0 && !stat_pair_done[pair] && stat_load_pair == pair && stat_load_words != 9'd0
                        && stat_load_words != 9'd256) begin
                    loading_slots = loading_slots + 1;
                    loading_open = 1'b1;
                    loading_key = cmd_key;
                    loading_cycle = cycle;
                    $display("REACHED last_slot_loading: last slot of key %0d while pair %0d has %0d final words, cycle %0d (%m)",
                             cmd_key, pair, stat_load_words, cycle);
                end
            end
        end
    end

    // empty delete-only containers arriving while both pairs hold other keys, taken in arrival order
    reg        delete_open = 1'b0;
    reg        delete_open_taken = 1'b0;
    reg [15:0] delete_open_key = 16'd0;
    integer    delete_open_cycle = 0;
    reg [15:0] delete_key [0:3];
    integer    delete_cycle [0:3];
    integer    delete_count = 0;
    integer    index;
    reg        done_watch = 1'b0;
    integer    done_pair = 0;
    reg [15:0] done_key = 16'd0;
    integer    done_cycle = 0;

    wire        header_beat = in_valid && in_header && in_data[1:0] != 2'd3;
    wire [15:0] header_key = in_data[31:16];

    always @(posedge clk) begin
        if (rst || cmd_clear) begin
            if (!rst && delete_count > 0)
                miss($sformatf("merge ends before delete-only key %0d took a pair", delete_key[0]));
            if (!rst && done_watch)
                miss($sformatf("merge ends before delete-only key %0d is done", done_key));
            delete_open = 1'b0;
            delete_count = 0;
            done_watch = 1'b0;
        end else begin
            if (delete_open && in_valid && in_header) begin
                if (!(header_beat && header_key == delete_open_key && !in_data[2])) begin
                    if (delete_count == 4)
                        miss("more than four empty delete-only keys wait for a pair");
                    delete_arrivals = delete_arrivals + 1;
                    $display("REACHED delete_busy: empty delete-only key %0d reached the lane with both pairs busy, cycle %0d (%m)",
                             delete_open_key, delete_open_cycle);
                    if (!delete_open_taken) begin
                        delete_key[delete_count] = delete_open_key;
                        delete_cycle[delete_count] = delete_open_cycle;
                        delete_count = delete_count + 1;
                    end
                end
                delete_open = 1'b0;
            end
            // with its next header waiting, the key is done once its pair is taken
            if (done_watch) begin
                if (!stat_pair_valid[done_pair] || pair_key(done_pair) != done_key)
                    miss($sformatf("pair %0d of delete-only key %0d released without done", done_pair, done_key));
                if (stat_pair_done[done_pair]) begin
                    $display("REACHED delete_busy_done: key %0d done %0d cycles after its take, cycle %0d (%m)", done_key,
                             cycle - done_cycle, cycle);
                    done_watch = 1'b0;
                end
            end
            if (header_beat && in_data[2] && in_data[47:32] == 16'd0 && stat_pair_valid == 2'b11
                    && stat_pair0_key != header_key && stat_pair1_key != header_key) begin
                delete_open = 1'b1;
                delete_open_taken = 1'b0;
                delete_open_key = header_key;
                delete_open_cycle = cycle;
            end
            for (pair = 0; pair < 2; pair = pair + 1) begin
                if (delete_open && take[pair] && pair_key(pair) == delete_open_key)
                    delete_open_taken = 1'b1;
                if (delete_count > 0 && take[pair]) begin
                    if (pair_key(pair) == delete_key[0]) begin
                        delete_takes = delete_takes + 1;
                        $display("REACHED delete_busy_held: key %0d takes pair %0d %0d cycles after it reached the lane, with the next header waiting, cycle %0d (%m)",
                                 delete_key[0], pair, cycle - delete_cycle[0], cycle);
                        done_watch = 1'b1;
                        done_pair = pair;
                        done_key = delete_key[0];
                        done_cycle = cycle;
                        for (index = 1; index < 4; index = index + 1) begin
                            delete_key[index - 1] = delete_key[index];
                            delete_cycle[index - 1] = delete_cycle[index];
                        end
                        delete_count = delete_count - 1;
                    end else if (pair_key(pair) > delete_key[0]) begin
                        miss($sformatf("key %0d takes pair %0d before delete-only key %0d has a pair", pair_key(pair), pair,
                                       delete_key[0]));
                    end
                end
            end
        end
    end

    // status from cmd_clear until the next beat, and the first take after it
    reg        clear_watch = 1'b0;
    reg        clear_first_take = 1'b0;
    reg        clear_first_slot = 1'b0;
    reg        take_seen = 1'b0;
    reg        last_take_pair = 1'b0;
    reg        pair0_before = 1'b0;
    reg [16:0] last_key = 17'd0;
    reg [16:0] clear_last_key = 17'd0;
    integer    clear_cycle = 0;

    wire status_clear = stat_pair_valid == 2'b00 && stat_pair_done == 2'b00 && stat_pair_tail == 2'b00
                      && !stat_load_pair && stat_load_words == 9'd0;

    always @(posedge clk) begin
        if (rst) begin
            clear_watch = 1'b0;
            clear_first_take = 1'b0;
            clear_first_slot = 1'b0;
        end else begin
            if (cmd_clear) begin
                if (!status_clear) begin
                    clear_status = clear_status + 1;
                    $display("REACHED clear_status: at cmd_clear pairs valid %b done %b tail %b, load pair %0d, %0d words, cycle %0d (%m)",
                             stat_pair_valid, stat_pair_done, stat_pair_tail, stat_load_pair, stat_load_words, cycle);
                end
                if (stat_load_pair) begin
                    clear_load_pair = clear_load_pair + 1;
                    $display("REACHED clear_load_pair: load pair 1 at cmd_clear, cycle %0d (%m)", cycle);
                end
                clear_watch = 1'b1;
                clear_first_take = 1'b1;
                clear_first_slot = 1'b1;
                clear_last_key = last_key;
                clear_cycle = cycle;
                pair0_before = take_seen && !last_take_pair;
                take_seen = 1'b0;
            end
            if (in_valid)
                clear_watch = 1'b0;
            if (clear_watch && cycle >= clear_cycle + 8 && !status_clear)
                miss($sformatf("status after cmd_clear: pairs valid %b done %b tail %b, load pair %0d, %0d words",
                               stat_pair_valid, stat_pair_done, stat_pair_tail, stat_load_pair, stat_load_words));

            for (pair = 0; pair < 2; pair = pair + 1) begin
                if (take[pair]) begin
                    if (clear_first_take) begin
                        if (pair != 0)
                            miss("pair 1 taken first after cmd_clear");
                        if (pair0_before) begin
                            clear_pair0 = clear_pair0 + 1;
                            $display("REACHED clear_pair0: pair 0 taken first after cmd_clear, the last take before it was pair 0, cycle %0d (%m)",
                                     cycle);
                        end
                        clear_first_take = 1'b0;
                    end
                    last_take_pair = pair;
                    take_seen = 1'b1;
                end
            end

            // a carry left from the last merge that the new bit shift would move into word 0
            if (cmd_valid && cmd_first) begin
                if (clear_first_slot && cmd_key == clear_last_key + 17'd1 && base_offset[7:0] != 8'd0
                        && (carry >> (9'd256 - {1'b0, base_offset[7:0]})) != 256'd0) begin
                    clear_carry = clear_carry + 1;
                    $display("REACHED clear_carry: key %0d follows the last merge's last key with a nonzero carry under a shift of %0d, cycle %0d (%m)",
                             cmd_key, base_offset[7:0], cycle);
                end
                clear_first_slot = 1'b0;
                last_key = cmd_key;
            end
        end
    end

    final begin
        $display("probe %m: %0d last slots while loading, %0d tail slots of a loading pair, next key's first slot at most %0d cycles after such a last slot, %0d busy empty deletes and %0d takes, clears with status %0d, with pair 1 %0d, pair 0 first after pair 0 %0d, carry %0d",
                 loading_slots, loading_tails, longest_gap, delete_arrivals, delete_takes, clear_status, clear_load_pair,
                 clear_pair0, clear_carry);
    end

endmodule

bind ism_lane ism_lane_probe u_probe (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_header(in_header),
    .in_data(in_data),
    .cmd_valid(cmd_valid),
    .cmd_first(cmd_first),
    .cmd_key(cmd_key),
    .cmd_word(cmd_word),
    .cmd_clear(cmd_clear),
    .base_offset(base_offset),
    .stat_pair_valid(stat_pair_valid),
    .stat_pair0_key(stat_pair0_key),
    .stat_pair1_key(stat_pair1_key),
    .stat_pair_done(stat_pair_done),
    .stat_pair_tail(stat_pair_tail),
    .stat_load_pair(stat_load_pair),
    .stat_load_words(stat_load_words),
    .carry(u_aligner.carry)
);
