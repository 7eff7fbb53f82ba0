module ism_sequencer_probe (
    input wire         clk,
    input wire         rst,
    input wire         busy,
    input wire [3:0]   head_valid,
    input wire [67:0]  head_key,
    input wire [3:0]   pop,
    input wire         started,
    input wire         issuing,
    input wire         issue,
    input wire         choose,
    input wire         switch_now,
    input wire         next_valid,
    input wire         head_done,
    input wire [7:0]   word,
    input wire [16:0]  current_key,
    input wire [127:0] work_base,
    input wire [3:0]   delete_only,
    input wire [67:0]  delete_key,
    input wire [3:0]   top_valid,
    input wire [63:0]  top_key,
    input wire [31:0]  top_word,
    input wire [7:0]   stat_pair_valid,
    input wire [63:0]  stat_pair0_key,
    input wire [63:0]  stat_pair1_key,
    input wire [7:0]   stat_pair_done,
    input wire [7:0]   stat_pair_tail,
    input wire [3:0]   stat_load_pair,
    input wire [35:0]  stat_load_words,
    input wire [3:0]   cmd_valid,
    input wire [3:0]   cmd_first,
    input wire [67:0]  cmd_key,
    input wire [3:0]   cmd_clear
);

    integer cycle = 0;
    integer early_choices = 0;
    integer loading_switches = 0;
    integer loading_tails = 0;
    integer owed_waits = 0;
    integer delete_reports = 0;
    integer delete_takes = 0;
    integer clear_status = 0;
    integer clear_load_pair = 0;
    integer clear_pair0 = 0;

    function automatic [15:0] pair_key(input integer lane, input integer pair);
        pair_key = pair == 0 ? stat_pair0_key[16*lane +: 16] : stat_pair1_key[16*lane +: 16];
    endfunction

    // pair of a lane that holds source key K - H, or -1
    function automatic integer holder(input integer lane, input [16:0] key);
        reg [16:0] source;
        integer pair;
        holder = -1;
        source = key - {1'b0, work_base[32*lane+16 +: 16]};
        if (key >= {1'b0, work_base[32*lane+16 +: 16]} && source <= 17'hFFFF)
            for (pair = 0; pair < 2; pair = pair + 1)
                if (stat_pair_valid[2*lane+pair] && pair_key(lane, pair) == source[15:0])
                    holder = pair;
    endfunction

    // Last word of each lane's posting containers, by lane and source key. The input stage
    // reports only the lane's last container, and a later container replaces the report, so the
    // probe keeps every report of the merge. Its bound is then never looser than the sequencer's.
    integer last_word [int];

    function automatic integer bound(input integer lane, input integer pair);
        integer source;
        source = lane * 65536 + pair_key(lane, pair);
        bound = last_word.exists(source) ? last_word[source] : 255;
    endfunction

    // keys that the input stage reported delete-only, and keys popped from each lane's queue,
    // by lane and moved key, for the whole merge
    bit delete_reported [int];
    bit expected [int];

    function automatic bit delete_only_key(input integer lane, input [16:0] key);
        delete_only_key = delete_reported.exists(lane * 131072 + key);
    endfunction

    function automatic bit expects(input integer lane, input [16:0] key);
        expects = expected.exists(lane * 131072 + key);
    endfunction

    // words that the pair can still owe by the specification's slot rule. A key that the input
    // stage has reported delete-only owes none.
    function automatic integer owed(input integer lane, input integer pair, input bit delete_only_pair);
        integer final_word;
        final_word = stat_load_pair[lane] == pair ? stat_load_words[9*lane +: 9] : 0;
        if (stat_pair_done[2*lane+pair] || final_word == 256 || delete_only_pair)
            owed = 0;
        else if (bound(lane, pair) < final_word)
            owed = 0;
        else
            owed = bound(lane, pair) - final_word;
    endfunction

    // source word written on the pair, or the pair done
    function automatic bit written(input integer lane, input integer pair, input bit delete_only_pair,
                                   input integer source_word);
        written = stat_pair_done[2*lane+pair] || delete_only_pair
                  || (stat_load_pair[lane] == pair && stat_load_words[9*lane +: 9] > source_word);
    endfunction

    // pair read by each lane's slot in the last five cycles, or -1
    integer pair_reads [0:3][0:4];

    initial
        for (integer index = 0; index < 4; index = index + 1)
            for (integer age = 0; age < 5; age = age + 1)
                pair_reads[index][age] = -1;

    function automatic integer reads_of(input integer lane, input integer pair);
        reads_of = 0;
        for (integer age = 0; age < 5; age = age + 1)
            if (pair_reads[lane][age] == pair)
                reads_of = reads_of + 1;
    endfunction

    task automatic miss(input string what);
        $display("BENCH FAIL probe %m: %s at cycle %0d", what, cycle);
        $finish;
    endtask

    // key before the switch, and the lanes whose pair of it the tail slots read
    reg [16:0] previous_key = 17'd0;
    reg        previous_started = 1'b0;
    reg [3:0]  previous_expected = 4'd0;

    // slot rule
    integer lane;
    integer pair;
    integer words_owed;
    integer shift;
    integer source_word;
    bit     tail;
    bit     delete_only_pair;
    string  slot_name;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!rst) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (pop[lane] && head_valid[lane])
                    expected[lane * 131072 + head_key[17*lane +: 17]] = 1'b1;
                if (delete_only[lane])
                    delete_reported[lane * 131072 + delete_key[17*lane +: 17]] = 1'b1;
            end

            if (choose && started && !head_done) begin
                early_choices = early_choices + 1;
                if (early_choices == 1)
                    $display("REACHED early_choice: next key chosen while the head pairs of key %0d load, cycle %0d",
                             current_key, cycle);
            end

            // A slot of word j reads, in every lane that expects its key, source word j - W of the
            // pair holding K - H (head), or with j < W source word 256 - W + j of the pair that
            // held K - 1 (tail) when the key before was K - 1. The word must be written, or the
            // pair done, when the slot is issued. The read also needs the room of the five port
            // cycles that the pair's progress cannot show yet, less that pair's reads among them,
            // for every word that the pair can still owe. The live progress is fresher than the
            // sequencer's, so its owed words are never more.
            for (lane = 0; lane < 4; lane = lane + 1) begin
                shift = work_base[32*lane+8 +: 8];
                tail = word < shift;
                pair = -1;
                if (started && issuing && !tail && expects(lane, current_key)) begin
                    pair = holder(lane, current_key);
                    delete_only_pair = delete_only_key(lane, current_key);
                    source_word = word - shift;
                    slot_name = "head";
                    if (issue && pair < 0)
                        miss($sformatf("head slot %0d of key %0d in lane %0d before a pair holds its source key",
                                       word, current_key, lane));
                end else if (started && issuing && tail && previous_started && current_key == previous_key + 17'd1
                        && previous_expected[lane]) begin
                    pair = holder(lane, previous_key);
                    delete_only_pair = delete_only_key(lane, previous_key);
                    source_word = 256 - shift + word;
                    slot_name = "tail";
                    if (issue && pair < 0)
                        miss($sformatf("tail slot %0d of key %0d in lane %0d after the pair of key %0d is released",
                                       word, current_key, lane, previous_key));
                end

                if (pair >= 0) begin
                    words_owed = owed(lane, pair, delete_only_pair);
                    if (issue && !written(lane, pair, delete_only_pair, source_word))
                        miss($sformatf("%s slot %0d of key %0d in lane %0d before source word %0d is written on pair %0d (%0d words final)",
                                       slot_name, word, current_key, lane, source_word, pair,
                                       stat_load_pair[lane] == pair ? stat_load_words[9*lane +: 9] : 0));
                    if (issue && words_owed + reads_of(lane, pair) > 5)
                        miss($sformatf("%s slot %0d of key %0d in lane %0d with %0d words owed and %0d reads of pair %0d in the last five cycles",
                                       slot_name, word, current_key, lane, words_owed, reads_of(lane, pair), pair));
                    if (issue && tail && !stat_pair_done[2*lane+pair] && !delete_only_pair) begin
                        loading_tails = loading_tails + 1;
                        if (loading_tails == 1)
                            $display("REACHED tail_loading: tail slot %0d of key %0d in lane %0d reads pair %0d while it loads (%0d words final), cycle %0d",
                                     word, current_key, lane, pair, stat_load_words[9*lane +: 9], cycle);
                    end
                    if (!issue && !tail && words_owed > 0 && written(lane, pair, delete_only_pair, source_word)
                            && stat_load_pair[lane] == pair) begin
                        owed_waits = owed_waits + 1;
                        if (owed_waits == 1)
                            $display("REACHED owed_wait: head slot %0d of key %0d waits in lane %0d, its word written and %0d words owed, cycle %0d",
                                     word, current_key, lane, words_owed, cycle);
                    end
                end

                for (integer age = 4; age > 0; age = age - 1)
                    pair_reads[lane][age] = pair_reads[lane][age - 1];
                pair_reads[lane][0] = issue ? pair : -1;
            end

            // a switch that leaves a posting load of the key before unfinished
            if (switch_now) begin
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    pair = holder(lane, current_key);
                    if (started && pair >= 0 && !stat_pair_done[2*lane+pair] && !delete_only_key(lane, current_key)) begin
                        loading_switches = loading_switches + 1;
                        if (loading_switches == 1)
                            $display("REACHED switch_loading: switch from key %0d while lane %0d loads its head pair (%0d words final), cycle %0d",
                                     current_key, lane, stat_load_pair[lane] == pair ? stat_load_words[9*lane +: 9] : 0, cycle);
                    end
                    previous_expected[lane] = expects(lane, current_key);
                end
                previous_key = current_key;
                previous_started = started;
            end

            // the reported last word bounds every posting write of its key
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (stat_pair_valid[2*lane+stat_load_pair[lane]] && stat_load_words[9*lane +: 9] < 9'd256
                        && stat_load_words[9*lane +: 9] > 9'(bound(lane, stat_load_pair[lane])))
                    miss($sformatf("lane %0d writes word %0d of source key %0d above its reported last word %0d", lane,
                                   stat_load_words[9*lane +: 9], pair_key(lane, stat_load_pair[lane]),
                                   bound(lane, stat_load_pair[lane])));
                if (top_valid[lane])
                    last_word[lane * 65536 + top_key[16*lane +: 16]] = top_word[8*lane +: 8];
            end
            if (!busy) begin
                last_word.delete();
                delete_reported.delete();
                expected.delete();
            end
        end
    end

    // delete-only keys reported while both pairs of their lane hold other keys, each taken before the
    // sequencer passes it. A lane's key queue holds 16 keys, so as many can wait.
    reg [16:0] delete_pending_key [0:3][0:15];
    reg        delete_taken [0:3][0:15];
    integer    delete_count [0:3];
    reg [3:0]  delete_previous = 4'd0;
    reg [67:0] delete_key_previous = 68'd0;
    integer    index;
    integer    slot;

    initial
        for (lane = 0; lane < 4; lane = lane + 1)
            delete_count[lane] = 0;

    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (rst) begin
                delete_count[lane] = 0;
            end else begin
                if (delete_only[lane] && (!delete_previous[lane]
                        || delete_key[17*lane +: 17] != delete_key_previous[17*lane +: 17])
                        && stat_pair_valid[2*lane +: 2] == 2'b11 && holder(lane, delete_key[17*lane +: 17]) < 0) begin
                    if (delete_count[lane] == 16)
                        miss($sformatf("more than sixteen delete-only keys of lane %0d wait", lane));
                    delete_pending_key[lane][delete_count[lane]] = delete_key[17*lane +: 17];
                    delete_taken[lane][delete_count[lane]] = 1'b0;
                    delete_count[lane] = delete_count[lane] + 1;
                    delete_reports = delete_reports + 1;
                    $display("REACHED delete_report_busy: lane %0d, moved key %0d delete-only, both pairs busy, cycle %0d",
                             lane, delete_key[17*lane +: 17], cycle);
                end
                for (slot = 0; slot < delete_count[lane]; slot = slot + 1) begin
                    if (!delete_taken[lane][slot] && holder(lane, delete_pending_key[lane][slot]) >= 0) begin
                        delete_taken[lane][slot] = 1'b1;
                        delete_takes = delete_takes + 1;
                        $display("REACHED delete_take: lane %0d takes a pair for moved key %0d, cycle %0d", lane,
                                 delete_pending_key[lane][slot], cycle);
                    end
                end
                if (delete_count[lane] > 0 && cmd_valid[0] && cmd_first[0]
                        && cmd_key[16:0] > delete_pending_key[lane][0]) begin
                    if (!delete_taken[lane][0])
                        miss($sformatf("first slot of key %0d before lane %0d took a pair for delete-only key %0d",
                                       cmd_key[16:0], lane, delete_pending_key[lane][0]));
                    for (index = 1; index < 4; index = index + 1) begin
                        delete_pending_key[lane][index - 1] = delete_pending_key[lane][index];
                        delete_taken[lane][index - 1] = delete_taken[lane][index];
                    end
                    delete_count[lane] = delete_count[lane] - 1;
                end
                if (cmd_clear[lane]) begin
                    for (slot = 0; slot < delete_count[lane]; slot = slot + 1)
                        if (!delete_taken[lane][slot])
                            miss($sformatf("merge ends before lane %0d took a pair for delete-only key %0d", lane,
                                           delete_pending_key[lane][slot]));
                    delete_count[lane] = 0;
                end
            end
        end
        delete_previous = delete_only;
        delete_key_previous = delete_key;
    end

    // lane status from cmd_clear until the next merge starts
    integer clear_cycle [0:3];
    reg [3:0] clear_watch = 4'd0;
    reg [3:0] clear_first_take = 4'd0;
    reg [3:0] last_take_pair = 4'd0;
    reg [3:0] take_seen = 4'd0;
    reg [3:0] pair0_before = 4'd0;
    reg [7:0] valid_previous = 8'd0;
    reg [63:0] key0_previous = 64'd0;
    reg [63:0] key1_previous = 64'd0;
    reg       busy_previous = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            clear_watch = 4'd0;
            clear_first_take = 4'd0;
        end else begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (cmd_clear[lane]) begin
                    if (stat_pair_valid[2*lane +: 2] != 2'b00 || stat_pair_done[2*lane +: 2] != 2'b00
                            || stat_pair_tail[2*lane +: 2] != 2'b00 || stat_load_pair[lane]
                            || stat_load_words[9*lane +: 9] != 9'd0) begin
                        clear_status = clear_status + 1;
                        $display("REACHED clear_status: lane %0d at cmd_clear: pairs valid %b done %b, load pair %0d, %0d words, cycle %0d",
                                 lane, stat_pair_valid[2*lane +: 2], stat_pair_done[2*lane +: 2], stat_load_pair[lane],
                                 stat_load_words[9*lane +: 9], cycle);
                    end
                    if (stat_load_pair[lane]) begin
                        clear_load_pair = clear_load_pair + 1;
                        $display("REACHED clear_load_pair: lane %0d at cmd_clear reports pair 1, cycle %0d", lane, cycle);
                    end
                    clear_watch[lane] = 1'b1;
                    clear_first_take[lane] = 1'b1;
                    pair0_before[lane] = take_seen[lane] && last_take_pair[lane] == 1'b0;
                    take_seen[lane] = 1'b0;
                    clear_cycle[lane] = cycle;
                end
                if (clear_watch[lane] && busy && !busy_previous)
                    clear_watch[lane] = 1'b0;
                if (clear_watch[lane] && cycle >= clear_cycle[lane] + 8
                        && (stat_pair_valid[2*lane +: 2] != 2'b00 || stat_pair_done[2*lane +: 2] != 2'b00
                            || stat_pair_tail[2*lane +: 2] != 2'b00 || stat_load_pair[lane]
                            || stat_load_words[9*lane +: 9] != 9'd0))
                    miss($sformatf("lane %0d status after cmd_clear: pairs valid %b done %b tail %b, load pair %0d, %0d words",
                                   lane, stat_pair_valid[2*lane +: 2], stat_pair_done[2*lane +: 2],
                                   stat_pair_tail[2*lane +: 2], stat_load_pair[lane], stat_load_words[9*lane +: 9]));

                // takes: a pair turns valid, or with W = 0 changes its key while valid
                for (pair = 0; pair < 2; pair = pair + 1) begin
                    if (stat_pair_valid[2*lane+pair] && (!valid_previous[2*lane+pair]
                            || (pair == 0 ? key0_previous[16*lane +: 16] != stat_pair0_key[16*lane +: 16]
                                          : key1_previous[16*lane +: 16] != stat_pair1_key[16*lane +: 16]))) begin
                        if (clear_first_take[lane]) begin
                            if (pair != 0)
                                miss($sformatf("lane %0d takes pair %0d first after cmd_clear", lane, pair));
                            if (pair0_before[lane]) begin
                                clear_pair0 = clear_pair0 + 1;
                                $display("REACHED clear_pair0: lane %0d takes pair 0 first after cmd_clear, its last take before was pair 0, cycle %0d",
                                         lane, cycle);
                            end
                            clear_first_take[lane] = 1'b0;
                        end
                        last_take_pair[lane] = pair;
                        take_seen[lane] = 1'b1;
                    end
                end
            end
            valid_previous = stat_pair_valid;
            key0_previous = stat_pair0_key;
            key1_previous = stat_pair1_key;
            busy_previous = busy;
        end
    end

    final begin
        $display("probe %m: %0d early choices, %0d switches from a loading pair, %0d tail slots of a loading pair, %0d owed head waits, %0d busy delete reports and %0d takes, clears with status %0d, with pair 1 %0d, pair 0 first after pair 0 %0d",
                 early_choices, loading_switches, loading_tails, owed_waits, delete_reports, delete_takes, clear_status,
                 clear_load_pair, clear_pair0);
    end

endmodule

bind ism_sequencer ism_sequencer_probe u_probe (
    .clk(clk),
    .rst(rst),
    .busy(busy),
    .head_valid(head_valid),
    .head_key(head_key),
    .pop(pop),
    .started(started),
    .issuing(issuing),
    .issue(issue),
    .choose(choose),
    .switch_now(switch),
    .next_valid(next_valid),
    .head_done(head_done),
    .word(word),
    .current_key(current_key),
    .work_base(work_base),
    .delete_only(delete_only),
    .delete_key(delete_key),
    .top_valid(top_valid),
    .top_key(top_key),
    .top_word(top_word),
    .stat_pair_valid(stat_pair_valid),
    .stat_pair0_key(stat_pair0_key),
    .stat_pair1_key(stat_pair1_key),
    .stat_pair_done(stat_pair_done),
    .stat_pair_tail(stat_pair_tail),
    .stat_load_pair(stat_load_pair),
    .stat_load_words(stat_load_words),
    .cmd_valid(cmd_valid),
    .cmd_first(cmd_first),
    .cmd_key(cmd_key),
    .cmd_clear(cmd_clear)
);

// the flag beside the merged word, wherever the encoder can read it
module ism_merge_probe (
    input wire         clk,
    input wire         merged_valid,
    input wire [255:0] merged_data,
    input wire         merged_nonzero
);

    integer cycle = 0;
    integer flagged = 0;
    integer clear = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (merged_valid) begin
            if (merged_nonzero !== |merged_data) begin
                $display("BENCH FAIL probe %m: nonzero flag %b for a word with %0d set bits at cycle %0d",
                         merged_nonzero, $countones(merged_data), cycle);
                $finish;
            end
            if (merged_nonzero)
                flagged <= flagged + 1;
            else
                clear <= clear + 1;
        end
    end

    final begin
        $display("probe %m: %0d merged words flagged nonzero, %0d zero", flagged, clear);
    end

endmodule

bind ism_merge ism_merge_probe u_merge_probe (
    .clk(clk),
    .merged_valid(merged_valid),
    .merged_data(merged_data),
    .merged_nonzero(merged_nonzero)
);
