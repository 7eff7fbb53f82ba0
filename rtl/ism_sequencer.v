module ism_sequencer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         busy,
    input  wire [127:0] work_base,
    input  wire [3:0]   head_valid,
    input  wire [67:0]  head_key,
    output reg  [3:0]   pop,
    input  wire [3:0]   ended,
    input  wire [3:0]   lane_idle,
    input  wire [3:0]   top_valid,
    input  wire [63:0]  top_key,
    input  wire [31:0]  top_word,
    input  wire [32:0]  last_address,
    input  wire [1:0]   last_segment,
    input  wire         last_posting,
    input  wire         last_valid,
    input  wire [3:0]   delete_only,
    input  wire [67:0]  delete_key,
    input  wire [7:0]   stat_pair_valid,
    input  wire [63:0]  stat_pair0_key,
    input  wire [63:0]  stat_pair1_key,
    input  wire [7:0]   stat_pair_done,
    input  wire [7:0]   stat_pair_tail,
    input  wire [3:0]   stat_load_pair,
    input  wire [35:0]  stat_load_words,
    input  wire [8:0]   buffer0_limit,
    input  wire [8:0]   buffer1_limit,
    input  wire [1:0]   buffer_share,
    output reg  [1:0]   key_complete,
    output reg  [16:0]  buffer0_key,
    output reg  [16:0]  buffer1_key,
    output reg          slot_valid,
    output reg          slot_first,
    output reg          slot_last,
    output reg  [7:0]   slot_word,
    output reg          slot_buffer,
    output reg          slot_clear,
    output wire [3:0]   cmd_valid,
    output wire [3:0]   cmd_first,
    output wire [67:0]  cmd_key,
    output wire [31:0]  cmd_word,
    output wire [3:0]   cmd_clear
);

    localparam STATE_IDLE   = 3'd0;
    localparam STATE_SETTLE = 3'd1;
    localparam STATE_SNAP   = 3'd2;
    localparam STATE_MIN    = 3'd3;
    localparam STATE_PICK   = 3'd4;
    localparam STATE_CHECK  = 3'd5;
    localparam STATE_HOLD   = 3'd6;
    localparam STATE_END    = 3'd7;

    // current and next key
    reg  [2:0]  state;
    reg  [1:0]  settle_count;
    reg         started;
    reg         issuing;
    reg         finishing;
    reg         cleared;
    reg  [16:0] current_key;
    reg  [7:0]  word;
    reg         word_last;
    reg         current_buffer;
    reg         buffer_toggle;
    reg  [3:0]  current_expect;
    reg  [3:0]  current_undecided;
    reg  [3:0]  previous_delete_only;
    reg  [67:0] current_source;
    reg  [16:0] slot_key;
    reg         next_valid;
    reg  [16:0] next_key;
    reg  [3:0]  next_expect;
    reg  [3:0]  next_undecided;
    reg  [3:0]  arrived;
    reg  [67:0] next_source;

    wire settled;
    wire head_done;
    wire [3:0] arrive;
    wire [3:0] leave;
    wire [3:0] next_leave;
    wire [67:0] candidate_source;
    reg         loaded;
    wire        next_load = (state == STATE_CHECK) & ~loaded;

    // head progress of each lane for the current and the next key, and the
    // progress of the pair that the current key's tail words read
    reg  [39:0] current_limit;
    reg  [3:0]  current_done;
    reg  [3:0]  current_tail;
    reg  [3:0]  current_delete_only;
    reg  [39:0] next_limit;
    reg  [39:0] tail_limit;
    reg  [11:0] current_owed;
    reg  [11:0] next_owed;
    reg  [11:0] tail_owed;
    reg  [31:0] last_word;
    reg  [3:0]  current_top;
    reg  [3:0]  next_top;
    reg  [3:0]  tail_top;
    reg  [63:0] previous_source;
    reg  [7:0]  current_pairs;
    reg  [7:0]  next_pairs;
    reg  [7:0]  tail_pairs;
    reg  [3:0]  tail_tracked;
    reg  [3:0]  tail_follow;
    reg  [3:0]  head_word;
    reg  [15:0] head_busy;
    reg         switched;
    wire [3:0]  current_done_value;
    wire [3:0]  current_tail_value;
    wire [3:0]  next_join;
    reg  [3:0]  lane_ready;
    reg  [3:0]  slot_skip;
    wire        issue;
    wire        issue_last;
    wire        clear_now;
    wire        switch;
    wire        follows = started & (next_key == current_key + 17'd1);

    // words that a pair can still owe, saturated at 7. The loader writes
    // each word once in rising order, after the key's deletes, so after
    // posting word P the pair owes at most the key's last word less P.
    function [2:0] owed_words(input [8:0] progress, input [7:0] last);
        reg [9:0] left;
        begin
            left = {2'b00, last} - {1'b0, progress};
            if (progress[8] | left[9])
                owed_words = 3'd0;
            else if (left[8:3] != 6'd0)
                owed_words = 3'd7;
            else
                owed_words = left[2:0];
        end
    endfunction

    // the same from a pair whose key match was registered a cycle before,
    // so that only the progress and done flags cross from the lane status
    // to the subtraction. A match can only be late by a take, which resets
    // the pair's progress and done flag, so a late match is a safe one.
    function [2:0] owed_of(input [1:0] pairs, input [1:0] done, input done_other, input load_pair, input [8:0] progress, input [7:0] last);
        reg [2:0] loaded;
        reg [2:0] empty;
        begin
            loaded = owed_words(progress, last);
            empty = owed_words(9'd0, last);
            if (|(pairs & done) | (done_other & |pairs))
                owed_of = 3'd0;
            else if (pairs[load_pair])
                owed_of = loaded;
            else
                owed_of = empty;
        end
    endfunction

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : progress
            localparam [1:0] LANE_ID = lane;

            wire [7:0] word_shift;
            wire [1:0] pair_valid;
            wire [1:0] pair_done;
            wire [1:0] pair_tail;
            wire [15:0] key0;
            wire [15:0] key1;
            wire        load_pair;
            wire [8:0]  load_words;
            wire [1:0]  current_match;
            wire [1:0]  next_match;
            wire [1:0]  tail_match;

            assign word_shift = work_base[32*lane+15:32*lane+8];
            assign pair_valid = stat_pair_valid[2*lane+1:2*lane];
            assign pair_done = stat_pair_done[2*lane+1:2*lane];
            assign pair_tail = stat_pair_tail[2*lane+1:2*lane];
            assign key0 = stat_pair0_key[16*lane+15:16*lane];
            assign key1 = stat_pair1_key[16*lane+15:16*lane];
            assign load_pair = stat_load_pair[lane];
            assign load_words = stat_load_words[9*lane+8:9*lane];

            // current_source and previous_source have no reset and are first
            // loaded at a switch
            assign current_match[0] = pair_valid[0] & started & (key0 == current_source[17*lane+15:17*lane]);
            assign current_match[1] = pair_valid[1] & started & (key1 == current_source[17*lane+15:17*lane]);
            assign next_match[0] = pair_valid[0] & (key0 == next_source[17*lane+15:17*lane]);
            assign next_match[1] = pair_valid[1] & (key1 == next_source[17*lane+15:17*lane]);
            assign tail_match[0] = pair_valid[0] & tail_tracked[lane] & (key0 == previous_source[16*lane+15:16*lane]);
            assign tail_match[1] = pair_valid[1] & tail_tracked[lane] & (key1 == previous_source[16*lane+15:16*lane]);

            // a delete-only key counts as done once its pair is taken. The match
            // is held until the next switch, because the lane's next report
            // replaces it.
            wire delete_hit = delete_only[lane] & (delete_key[17*lane+16:17*lane] == current_key);

            always @(posedge clk) begin
                if (rst | switch)
                    current_delete_only[lane] <= 1'b0;
                else if (delete_hit)
                    current_delete_only[lane] <= 1'b1;
            end

            always @(posedge clk) begin
                if (rst)
                    previous_delete_only[lane] <= 1'b0;
                else if (switch)
                    previous_delete_only[lane] <= current_delete_only[lane] & follows;
            end

            // a delete-only key has no posting words, so its slots read nothing
            // but the loader's last delete writes wait for them. They go to the
            // lane as bubbles, except head word W, which takes the carry of the
            // key before, head word 255 (W = 0) and tail word W - 1 (W above 0),
            // which release the pair, and word 0, which frees passed pairs.
            wire head_skip = current_delete_only[lane] & (word > word_shift) & (word != 8'd255);
            wire tail_skip = previous_delete_only[lane] & (word != 8'd0) & ({1'b0, word} + 9'd1 < {1'b0, word_shift});

            always @(posedge clk) begin
                if (rst)
                    slot_skip[lane] <= 1'b0;
                else
                    slot_skip[lane] <= issue & (head_skip | tail_skip);
            end

            // a lane undecided for the current key joins it when the key heads
            // its queue, and leaves it when the key can no longer come
            wire [32:0] current_bound = {current_key, work_base[32*lane+15:32*lane]};
            wire        current_passed = last_valid & ((last_address > current_bound)
                                       | ((last_address == current_bound) & ({last_segment, last_posting} > {LANE_ID, 1'b0})));

            assign arrive[lane] = current_undecided[lane] & head_valid[lane] & (head_key[17*lane+16:17*lane] == current_key);
            assign leave[lane] = current_undecided[lane] & ~arrive[lane] & (ended[lane] | head_valid[lane] | current_passed);

            wire       current_in = current_expect[lane] | arrive[lane];
            wire       next_in = next_expect[lane] | next_join[lane];
            wire [8:0] current_final;
            wire [8:0] next_final;
            wire [8:0] tail_final;

            assign current_done_value[lane] = |(current_match & pair_done) | (current_delete_only[lane] & |current_match);
            assign current_tail_value[lane] = |(current_match & pair_tail);
            assign current_final = current_done_value[lane] ? 9'd256
                                 : current_match[load_pair] ? load_words
                                 : 9'd0;
            assign next_final = |(next_match & pair_done) ? 9'd256
                              : next_match[load_pair] ? load_words
                              : 9'd0;
            assign tail_final = (|(tail_match & pair_done) | (previous_delete_only[lane] & |tail_match)) ? 9'd256
                              : tail_match[load_pair] ? load_words
                              : 9'd0;

            // the lane's reported last word, registered with a flag for each
            // followed key that the report names. At a switch each flag is
            // compared with the key that its set follows next.
            wire [15:0] top_source = top_key[16*lane+15:16*lane];
            wire        current_top_value = top_valid[lane] & (top_source == current_source[17*lane+15:17*lane]);
            wire        next_top_value = top_valid[lane] & (top_source == next_source[17*lane+15:17*lane]);
            wire        tail_top_value = top_valid[lane] & (top_source == previous_source[16*lane+15:16*lane]);

            always @(posedge clk) begin
                last_word[8*lane+7:8*lane] <= top_word[8*lane+7:8*lane];
                current_top[lane] <= switch ? next_top_value : current_top_value;
                next_top[lane] <= ~next_load & next_top_value;
                tail_top[lane] <= switch ? current_top_value : tail_top_value;
            end

            wire [7:0] current_end = current_top[lane] ? last_word[8*lane+7:8*lane] : 8'd255;
            wire [7:0] next_end = next_top[lane] ? last_word[8*lane+7:8*lane] : 8'd255;
            wire [7:0] tail_end = tail_top[lane] ? last_word[8*lane+7:8*lane] : 8'd255;

            // after a switch to the next key the lane's tail words read the
            // pair that headed the key before, whose load may still run. The
            // flag is registered ahead of the switch, which comes only once
            // the lane is settled, so that it selects early on the status paths.
            wire tail_start = tail_follow[lane];

            always @(posedge clk) begin
                if (rst) begin
                    tail_follow[lane] <= 1'b0;
                    tail_tracked[lane] <= 1'b0;
                end else begin
                    tail_follow[lane] <= follows & current_in & (word_shift != 8'd0);
                    if (switch)
                        tail_tracked[lane] <= tail_start;
                end
            end

            // the lane's status registers feed this stage directly, over the long hop
            wire [9:0] current_limit_value = current_in ? {2'b00, word_shift} + {1'b0, current_final} : 10'h3FF;

            always @(posedge clk) begin
                if (switch)
                    current_limit[10*lane+9:10*lane] <= next_limit[10*lane+9:10*lane];
                else
                    current_limit[10*lane+9:10*lane] <= current_limit_value;
                next_limit[10*lane+9:10*lane] <= next_in ? {2'b00, word_shift} + {1'b0, next_final} : 10'h3FF;
                if (switch)
                    tail_limit[10*lane+9:10*lane] <= tail_start ? current_limit_value : 10'h3FF;
                else
                    tail_limit[10*lane+9:10*lane] <= tail_tracked[lane] ? {2'b00, word_shift} + {1'b0, tail_final} : 10'h3FF;
            end

            // owed words, from the pairs that matched each source key a cycle
            // before. In the cycle in which the next key's source loads, its
            // match is taken from the candidate and its word is left at 255.
            wire [1:0] candidate_match;

            assign candidate_match[0] = pair_valid[0] & (key0 == candidate_source[17*lane+15:17*lane]);
            assign candidate_match[1] = pair_valid[1] & (key1 == candidate_source[17*lane+15:17*lane]);

            always @(posedge clk) begin
                current_pairs[2*lane+1:2*lane] <= switch ? next_match : current_match;
                next_pairs[2*lane+1:2*lane] <= next_load ? candidate_match : next_match;
                tail_pairs[2*lane+1:2*lane] <= switch ? current_match : tail_match;
            end

            wire [2:0] current_owed_value = current_in ? owed_of(current_pairs[2*lane+1:2*lane], pair_done, current_delete_only[lane],
                                                                 load_pair, load_words, current_end) : 3'd0;

            always @(posedge clk) begin
                current_owed[3*lane+2:3*lane] <= current_owed_value;
                next_owed[3*lane+2:3*lane] <= next_in ? owed_of(next_pairs[2*lane+1:2*lane], pair_done, 1'b0,
                                                                load_pair, load_words, next_end) : 3'd0;
                if (switch)
                    tail_owed[3*lane+2:3*lane] <= tail_start ? current_owed_value : 3'd0;
                else
                    tail_owed[3*lane+2:3*lane] <= tail_tracked[lane] ? owed_of(tail_pairs[2*lane+1:2*lane], pair_done, previous_delete_only[lane],
                                                                                load_pair, load_words, tail_end) : 3'd0;
            end

            // word j of the key is ready in this lane while j < limit, and a
            // tail word while j + 256 < the tail limit. The flag is registered
            // for the word issued next, from limits one cycle old, which is
            // safe because a limit only grows during a key.
            //
            // a read of a pair that may still owe words waits until the five
            // port cycles that the reported progress has not yet seen, less
            // the reads of that pair among them, leave room for every word
            // that the pair can still owe. Reads that crept along behind a
            // load would take half its port cycles and hold the lane's next
            // load.
            wire       head_step = ({1'b0, word} + 9'd1 >= {1'b0, word_shift});
            wire [3:0] busy = head_busy[4*lane+3:4*lane];
            wire [2:0] busy_same = {2'b00, busy[0]} + {2'b00, busy[1]} + {2'b00, busy[2]} + {2'b00, busy[3]};
            wire [2:0] busy_step = head_word[lane] ? busy_same + 3'd1
                                 : head_step ? 3'd0
                                 : busy_same + {2'b00, tail_tracked[lane]};
            wire [2:0] busy_first = busy_same + {2'b00, issue & head_word[lane]};
            wire [2:0] head_owed = switched ? next_owed[3*lane+2:3*lane] : current_owed[3*lane+2:3*lane];
            wire [2:0] tail_owed_now = tail_owed[3*lane+2:3*lane];
            wire [2:0] owed_same = head_word[lane] ? head_owed : tail_owed_now;
            wire [2:0] owed_step = head_step ? head_owed : tail_owed_now;
            wire       covered_same = ({1'b0, owed_same} + {1'b0, busy_same} <= 4'd5);
            wire       covered_step = ({1'b0, owed_step} + {1'b0, busy_step} <= 4'd5);
            wire       covered_first = ({1'b0, head_owed} + {1'b0, busy_first} <= 4'd5);
            wire [9:0] limit_same = head_word[lane] ? current_limit[10*lane+9:10*lane] : tail_limit[10*lane+9:10*lane];
            wire [9:0] limit_step = head_step ? current_limit[10*lane+9:10*lane] : tail_limit[10*lane+9:10*lane];
            wire [9:0] offset_same = {1'b0, ~head_word[lane], word};
            wire [9:0] offset_step = {1'b0, ~head_step, word + 8'd1};
            wire       ready_same = (offset_same < limit_same) & covered_same;
            wire       ready_step = (offset_step < limit_step) & covered_step;

            // reads in flight of the pair that the next slot reads. Reads of
            // the head pair before a switch to the next key stay counted for
            // its tail words, and the count restarts at the first head word.
            always @(posedge clk) begin
                if (rst) begin
                    head_word[lane] <= 1'b0;
                    head_busy[4*lane+3:4*lane] <= 4'd0;
                end else if (switch) begin
                    head_word[lane] <= (word_shift == 8'd0);
                    head_busy[4*lane+3:4*lane] <= tail_start ? {busy[2:0], issue & head_word[lane]} : 4'd0;
                end else if (issue & ~head_word[lane] & head_step) begin
                    head_word[lane] <= 1'b1;
                    head_busy[4*lane+3:4*lane] <= 4'd0;
                end else begin
                    if (issue)
                        head_word[lane] <= head_step;
                    head_busy[4*lane+3:4*lane] <= {busy[2:0], issue & (head_word[lane] | tail_tracked[lane])};
                end
            end

            // the first slot is a head read only with W = 0, and otherwise a
            // tail read of the pair that heads the key now
            wire ready_first = (word_shift == 8'd0) ? (next_limit[10*lane+9:10*lane] != 10'd0) & (next_owed[3*lane+2:3*lane] <= 3'd5)
                             : ~tail_start | ((current_limit[10*lane+9:10*lane] > 10'd256) & covered_first);

            // an undecided lane holds its head words until it leaves, and a lane
            // that joined the key in the cycle of the switch until its limit has
            // been registered
            wire held = (current_undecided[lane] & ~leave[lane]) | arrived[lane];
            wire held_first = next_undecided[lane] & ~next_leave[lane] & (word_shift == 8'd0);

            always @(posedge clk) begin
                if (rst)
                    lane_ready[lane] <= 1'b0;
                else if (switch)
                    lane_ready[lane] <= ready_first & ~held_first;
                else if (issue)
                    lane_ready[lane] <= ready_step & ~(held & head_step);
                else
                    lane_ready[lane] <= ready_same & ~(held & head_word[lane]);
            end
        end
    endgenerate

    always @(posedge clk) begin
        current_done <= current_done_value;
        current_tail <= current_tail_value;
        switched <= switch;
    end

    // the switch waits for every undecided lane to settle, not for the
    // loads, whose words the tail slots follow like the head slots
    assign settled = ~started | ~|current_undecided;
    assign head_done = ~started | (&(~current_expect | current_done));

    // output buffer room for the word issued next, registered like the lane
    // flags. A buffer shared with the encoder takes a slot every other cycle
    // at most, so that the encoder is never held off for a whole key.
    reg        buffer_ready;
    wire [8:0] limit_current = current_buffer ? buffer1_limit : buffer0_limit;
    wire [8:0] limit_next = buffer_toggle ? buffer1_limit : buffer0_limit;
    wire       share_current = current_buffer ? buffer_share[1] : buffer_share[0];
    wire       room_same = {1'b0, word} < limit_current;
    wire       room_step = ({1'b0, word} + 9'd1 < limit_current) & ~share_current;
    wire       room_first = limit_next != 9'd0;

    always @(posedge clk) begin
        if (rst)
            buffer_ready <= 1'b0;
        else if (switch)
            buffer_ready <= room_first;
        else if (issue)
            buffer_ready <= room_step;
        else
            buffer_ready <= room_same;
    end

    // slot issue
    assign issue = issuing & (&lane_ready) & buffer_ready;
    assign issue_last = issue & word_last;
    assign switch = next_valid & settled & (~issuing | issue_last);
    assign clear_now = finishing & ~issuing & ~cleared;

    always @(posedge clk) begin
        if (rst) begin
            slot_valid <= 1'b0;
            slot_clear <= 1'b0;
            key_complete <= 2'b00;
        end else begin
            slot_valid <= issue;
            slot_clear <= clear_now;
            key_complete <= {issue_last & current_buffer, issue_last & ~current_buffer};
        end
    end

    always @(posedge clk) begin
        slot_first <= (word == 8'd0);
        slot_last <= (word == 8'd255);
        slot_key <= current_key;
        slot_word <= word;
        slot_buffer <= current_buffer;
    end

    always @(posedge clk) begin
        if (rst) begin
            started <= 1'b0;
            issuing <= 1'b0;
            word <= 8'd0;
            word_last <= 1'b0;
            buffer_toggle <= 1'b0;
            current_buffer <= 1'b0;
            current_expect <= 4'd0;
            current_undecided <= 4'd0;
            arrived <= 4'd0;
        end else begin
            arrived <= {4{switch}} & next_join;
            if (switch) begin
                started <= 1'b1;
                issuing <= 1'b1;
                word <= 8'd0;
                word_last <= 1'b0;
                current_buffer <= buffer_toggle;
                buffer_toggle <= ~buffer_toggle;
                current_expect <= next_expect | next_join;
                current_undecided <= next_undecided & ~next_join & ~next_leave;
            end else begin
                current_expect <= current_expect | arrive;
                current_undecided <= current_undecided & ~arrive & ~leave;
                if (state == STATE_IDLE)
                    started <= 1'b0;
                if (issue_last)
                    issuing <= 1'b0;
                if (issue) begin
                    word <= word + 8'd1;
                    word_last <= (word == 8'd254);
                end
            end
        end
    end

    wire current_clk;

    ism_clock_gate u_current_gate (
        .clk(clk),
        .enable(switch),
        .scan_en(scan_en),
        .gclk(current_clk)
    );

    always @(posedge current_clk) begin
        current_key <= next_key;
        current_source <= next_source;
        previous_source <= {current_source[66:51], current_source[49:34], current_source[32:17], current_source[15:0]};
    end

    always @(posedge clk) begin
        if (switch & ~buffer_toggle)
            buffer0_key <= next_key;
        if (switch & buffer_toggle)
            buffer1_key <= next_key;
    end

    // next key decision, from one snapshot taken after the last switch
    reg  [3:0]  snap_head_valid;
    reg  [67:0] snap_head_key;
    reg         snap_done;
    reg         snap_tail;
    reg         snap_idle;
    reg  [16:0] snap_key;
    reg  [17:0] low_pair01;
    reg  [17:0] low_pair23;
    reg  [17:0] tail_candidate;
    reg  [17:0] candidate;
    reg         successor;

    wire [17:0] candidate0;
    wire [17:0] candidate1;
    wire [17:0] candidate2;
    wire [17:0] candidate3;
    wire [17:0] low_pairs;
    wire [17:0] low_all;

    assign candidate0 = {~snap_head_valid[0], snap_head_key[16:0]};
    assign candidate1 = {~snap_head_valid[1], snap_head_key[33:17]};
    assign candidate2 = {~snap_head_valid[2], snap_head_key[50:34]};
    assign candidate3 = {~snap_head_valid[3], snap_head_key[67:51]};
    assign low_pairs = (low_pair23 < low_pair01) ? low_pair23 : low_pair01;
    assign low_all = (tail_candidate < low_pairs) ? tail_candidate : low_pairs;

    // a lane with nothing queued can no longer send a key below the candidate:
    // a queue head's own triple is above every lower key's bound, and a tail
    // candidate K + 1 follows K, for which every lane has been settled. It
    // may still be open for the candidate itself, whose words from W up are
    // its head words, and the key then starts with the lane undecided until a
    // later triple, its end header or its own header settles it.
    wire [3:0]  open;
    wire [3:0]  match_head;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : choice
            localparam [1:0] LANE_ID = lane;

            wire [15:0] base_low = work_base[32*lane+15:32*lane];
            wire [32:0] bound = {candidate[16:0], base_low};
            wire        passed;

            assign passed = last_valid & ((last_address > bound)
                          | ((last_address == bound) & ({last_segment, last_posting} > {LANE_ID, 1'b0})));
            assign open[lane] = ~ended[lane] & ~snap_head_valid[lane] & ~passed;

            // lanes left open at the choice that have settled before the switch
            wire next_arrive = head_valid[lane] & (head_key[17*lane+16:17*lane] == candidate[16:0]);
            assign next_leave[lane] = ~next_arrive & (ended[lane] | head_valid[lane] | passed);
            assign next_join[lane] = next_valid & next_undecided[lane] & next_arrive;
            assign match_head[lane] = snap_head_valid[lane] & (snap_head_key[17*lane+16:17*lane] == candidate[16:0]);
            assign candidate_source[17*lane+16:17*lane] = candidate[16:0] - {1'b0, work_base[32*lane+31:32*lane+16]};
        end
    endgenerate

    wire choose;
    wire merge_end;
    wire grown;
    wire stay;

    // a queue that was empty at the snapshot may now hold the candidate, and
    // its lane would be taken as neither expected nor open. Otherwise the
    // check is held while the candidate cannot change: K + 1 from a queue
    // head or a tail flag already set is the smallest key possible, and with
    // the current key's pairs done no tail can appear.
    assign grown = |(head_valid & ~snap_head_valid);
    assign stay = ~candidate[17] & (snap_done | successor) & ~grown;

    // K + 1 is chosen before the head pairs of K are done when it heads a
    // queue or a tail flag is already set, because no tail flag can then
    // change the choice. The tail slots of K + 1 follow those pairs' loads.
    assign choose = (state == STATE_CHECK) & loaded & stay;
    assign merge_end = (state == STATE_CHECK) & candidate[17] & snap_done & (&ended) & snap_idle;

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            settle_count <= 2'd0;
            next_valid <= 1'b0;
            pop <= 4'd0;
            finishing <= 1'b0;
            cleared <= 1'b0;
            loaded <= 1'b0;
        end else begin
            pop <= ({4{choose}} & match_head) | arrive | next_join;
            loaded <= (state == STATE_CHECK);
            if (switch)
                next_valid <= 1'b0;
            else if (choose)
                next_valid <= 1'b1;
            if (clear_now)
                cleared <= 1'b1;
            case (state)
                STATE_IDLE: begin
                    finishing <= 1'b0;
                    cleared <= 1'b0;
                    if (busy)
                        state <= STATE_SNAP;
                end
                STATE_SETTLE: begin
                    settle_count <= settle_count + 2'd1;
                    if (settle_count == 2'd2)
                        state <= STATE_SNAP;
                end
                // an undecided lane is settled before the next choice, and a
                // pop must reach its queue before the snapshot
                STATE_SNAP:
                    if (~|current_undecided & ~|pop)
                        state <= STATE_MIN;
                STATE_MIN:
                    state <= STATE_PICK;
                STATE_PICK:
                    state <= STATE_CHECK;
                STATE_CHECK: begin
                    if (choose)
                        state <= STATE_HOLD;
                    else if (merge_end)
                        state <= STATE_END;
                    else if (~stay)
                        state <= STATE_SNAP;
                    if (merge_end)
                        finishing <= 1'b1;
                end
                STATE_HOLD: begin
                    settle_count <= 2'd0;
                    if (switch)
                        state <= STATE_SETTLE;
                end
                default: begin
                    if (cleared & ~busy)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    wire snap_clk;
    wire next_clk;

    ism_clock_gate u_snap_gate (
        .clk(clk),
        .enable(state == STATE_SNAP),
        .scan_en(scan_en),
        .gclk(snap_clk)
    );

    // the next key's fields load in the first check cycle, so that its
    // progress is registered by the time it is chosen
    ism_clock_gate u_next_gate (
        .clk(clk),
        .enable(next_load),
        .scan_en(scan_en),
        .gclk(next_clk)
    );

    always @(posedge snap_clk) begin
        snap_head_valid <= head_valid;
        snap_head_key <= head_key & {{17{head_valid[3]}}, {17{head_valid[2]}}, {17{head_valid[1]}}, {17{head_valid[0]}}};
        snap_done <= head_done;
        snap_tail <= started & (|(current_expect & current_tail));
        snap_idle <= &lane_idle;
        snap_key <= current_key;
    end

    always @(posedge next_clk) begin
        next_key <= candidate[16:0];
        next_source <= candidate_source;
    end

    // lanes that may still be open for the next key, a superset of those
    // left open at the choice. While the key waits for its switch, such a
    // lane joins it as soon as the key heads its queue and leaves it once
    // the key can no longer come.
    always @(posedge clk) begin
        if (next_load)
            next_expect <= match_head;
        else
            next_expect <= next_expect | next_join;
        if (choose)
            next_undecided <= open;
        else
            next_undecided <= next_undecided & ~next_join & ~({4{next_valid}} & next_leave);
    end

    always @(posedge clk) begin
        low_pair01 <= (candidate1 < candidate0) ? candidate1 : candidate0;
        low_pair23 <= (candidate3 < candidate2) ? candidate3 : candidate2;
        tail_candidate <= {~snap_tail, (snap_key + 17'd1) & {17{snap_tail}}};
        candidate <= low_all;
        successor <= started & (snap_tail | (low_pairs == {1'b0, snap_key + 17'd1}));
    end

    // slot command register, one copy for each lane
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : command
            (* keep = "true" *) reg        valid_q;
            (* keep = "true" *) reg        first_q;
            (* keep = "true" *) reg [16:0] key_q;
            (* keep = "true" *) reg [7:0]  word_q;
            (* keep = "true" *) reg        clear_q;

            always @(posedge clk) begin
                if (rst) begin
                    valid_q <= 1'b0;
                    clear_q <= 1'b0;
                end else begin
                    valid_q <= slot_valid & ~slot_skip[lane];
                    clear_q <= slot_clear;
                end
            end

            always @(posedge clk) begin
                first_q <= slot_first;
                key_q <= slot_key;
                word_q <= slot_word;
            end

            assign cmd_valid[lane] = valid_q;
            assign cmd_first[lane] = first_q;
            assign cmd_key[17*lane+16:17*lane] = key_q;
            assign cmd_word[8*lane+7:8*lane] = word_q;
            assign cmd_clear[lane] = clear_q;
        end
    endgenerate

endmodule
