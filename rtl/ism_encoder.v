module ism_encoder (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         write_valid,
    input  wire         write_first,
    input  wire         write_last,
    input  wire         write_buffer,
    input  wire [7:0]   write_word,
    input  wire         write_nonzero,
    input  wire [1:0]   buffer_drop,
    input  wire         job_valid,
    output wire         job_ready,
    input  wire         job_end,
    input  wire         job_buffer,
    input  wire [16:0]  job_key,
    input  wire [16:0]  job_card,
    input  wire [15:0]  job_runs,
    input  wire [11:0]  job_cost_array,
    input  wire [11:0]  job_cost_runs,
    input  wire [255:0] job_nonzero,
    output wire         rd_en,
    output wire         rd_buffer,
    output wire [7:0]   rd_addr,
    input  wire [255:0] rd_data,
    input  wire [1:0]   rd_block,
    output reg          rd_waiting,
    output wire         rd_active,
    output wire         rd_active_buffer,
    output wire [8:0]   rd_words,
    output wire         job_release,
    output wire         job_release_buffer,
    output wire         emit_pulse,
    output wire [16:0]  emit_card,
    output wire         drop_pulse,
    output wire [16:0]  drop_card,
    output wire         end_done,
    output wire         m_valid,
    output wire [511:0] m_data,
    output wire [63:0]  m_keep,
    output wire         m_last,
    input  wire         m_ready
);

    localparam KIND_ARRAY = 2'd0;
    localparam KIND_BITMAP = 2'd1;
    localparam KIND_RUNS = 2'd2;

    // Five early words cover the reads from the last write until the first
    // candidate has been found in the job's word flags, five cycles later.
    localparam LIST = 5;

    // Four places, because the first words of a container wait in the queue
    // until its job has given the format.
    localparam WORD_DEPTH = 4;
    localparam HEADER_DEPTH = 2;

    function [4:0] popcount;
        input [15:0] value;
        reg   [15:0] pairs;
        reg   [11:0] quads;
        reg   [7:0]  octets;
        integer index;
        begin
            for (index = 0; index < 8; index = index + 1)
                pairs[2*index +: 2] = {1'b0, value[2*index]} + {1'b0, value[2*index + 1]};
            for (index = 0; index < 4; index = index + 1)
                quads[3*index +: 3] = {1'b0, pairs[4*index +: 2]} + {1'b0, pairs[4*index + 2 +: 2]};
            for (index = 0; index < 2; index = index + 1)
                octets[4*index +: 4] = {1'b0, quads[6*index +: 3]} + {1'b0, quads[6*index + 3 +: 3]};
            popcount = {1'b0, octets[3:0]} + {1'b0, octets[7:4]};
        end
    endfunction

    genvar buffer;
    genvar entry;
    genvar chunk;

    // early word lists, one for each buffer, built from the merge's writes
    wire [1:0]  list_ready;
    wire [1:0]  list_taken;
    wire [2:0]  list_count_next [0:1];
    wire [39:0] list_words_next [0:1];
    wire [1:0]  list_more_next;
    wire [1:0]  list_beyond_next;
    wire [1:0]  list_drop_next;
    wire [8:0]  list_total_next [0:1];

    generate
        for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : g_list
            reg        done;
            reg [2:0]  count;
            reg        more;
            reg        beyond;
            reg        drop;
            reg [39:0] words;
            reg [8:0]  total;

            wire       hit = write_valid && (write_buffer == buffer);
            wire       start = hit && write_first;
            wire [2:0] base_count = start ? 3'd0 : count;
            wire       base_more = start ? 1'b0 : more;
            wire       append = hit && write_nonzero && (base_count < LIST);
            wire       overflow = hit && write_nonzero && (base_count == LIST) && !base_more;
            wire [7:0] final_next = words[8*(LIST - 1) +: 8] + 8'd1;

            for (entry = 0; entry < LIST; entry = entry + 1) begin : g_word
                assign list_words_next[buffer][8*entry +: 8] = (append && base_count == entry) ? write_word : words[8*entry +: 8];
            end

            assign list_count_next[buffer] = base_count + {2'b00, append};
            assign list_more_next[buffer] = base_more || overflow;
            assign list_beyond_next[buffer] = overflow ? (write_word == final_next) : (!start && beyond);
            assign list_drop_next[buffer] = start ? buffer_drop[buffer] : drop;
            assign list_total_next[buffer] = (start ? 9'd0 : total) + {8'd0, hit && write_nonzero};
            assign list_ready[buffer] = done || (hit && write_last);

            always @(posedge clk) begin
                if (rst) begin
                    done <= 1'b0;
                    count <= 3'd0;
                    more <= 1'b0;
                    total <= 9'd0;
                end else begin
                    done <= list_ready[buffer] && !list_taken[buffer];
                    count <= list_count_next[buffer];
                    more <= list_more_next[buffer];
                    total <= list_total_next[buffer];
                end
            end

            always @(posedge clk) begin
                beyond <= list_beyond_next[buffer];
                drop <= list_drop_next[buffer];
                words <= list_words_next[buffer];
            end
        end
    endgenerate

`ifndef SYNTHESIS
    // The lists are taken in turn, as the counters hand over their jobs, so
    // every key must start into the other buffer than the key before it, from
    // reset and across merges. Checked once reset has been seen.
    reg order_known = 1'b0;
    reg order_buffer = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            order_known <= 1'b1;
            order_buffer <= 1'b0;
        end else if (order_known && write_valid && write_first) begin
            assert (write_buffer == order_buffer);
            order_buffer <= !order_buffer;
        end
    end
`endif

    // read engine, early words first and then the job's word flags
    reg         engine_valid;
    reg         engine_end;
    reg         engine_skip;
    reg         engine_buffer;
    reg         engine_taken;
    reg         engine_issued;
    reg         engine_started;
    reg [7:0]   engine_previous;
    reg         engine_more;
    reg         engine_beyond;
    reg [7:0]   engine_final;
    reg [2:0]   early_count;
    reg [39:0]  early_words;
    reg         candidate_valid;
    reg [7:0]   candidate_word;
    reg         candidate_last;
    reg         candidate_after;
    reg         rest_live;
    reg [255:0] engine_rest;
    reg         list_pointer;
    reg [8:0]   reads_left;

    wire        load_idle;
    wire        load;
    wire        finish;
    wire        finish_end;
    wire        take;
    wire        take_end;

    wire [2:0]  source_count = list_count_next[list_pointer];
    wire [39:0] source_words = list_words_next[list_pointer];
    wire        source_more = list_more_next[list_pointer];
    wire        source_beyond = list_beyond_next[list_pointer];
    wire        source_skip = list_drop_next[list_pointer] || (source_count == 3'd0);
    wire [8:0]  source_total = list_total_next[list_pointer];

    assign load_idle = !engine_valid && list_ready[list_pointer];
    assign load = list_ready[list_pointer] && (!engine_valid || finish);
    assign list_taken = {load && list_pointer, load && !list_pointer};

    // the container that issues this cycle, the engine's own or one taken now
    wire        current_valid = engine_valid || load_idle;
    wire        current_buffer = engine_valid ? engine_buffer : list_pointer;
    wire        current_skip = engine_valid ? engine_skip : source_skip;
    wire        current_more = engine_valid ? engine_more : source_more;
    wire        current_beyond = engine_valid ? engine_beyond : source_beyond;
    wire        current_started = engine_valid && engine_started;
    wire [2:0]  current_count = engine_valid ? early_count : source_count;
    wire [39:0] current_words = engine_valid ? early_words : source_words;
    wire        current_candidate = engine_valid && candidate_valid;

    wire        from_list = current_count != 3'd0;
    wire [7:0]  list_first = current_words[7:0];
    wire [7:0]  list_second = current_words[15:8];
    wire        list_after = (current_count >= 3'd2) ? (list_second == list_first + 8'd1) : (current_more && current_beyond);

    wire [7:0]  issue_word = from_list ? list_first : candidate_word;
    wire        issue_last = from_list ? (current_count == 3'd1 && !current_more) : candidate_last;
    wire        issue_after = from_list ? list_after : candidate_after;
    wire        issue_adjacent = current_started && (engine_previous + 8'd1 == issue_word);
    wire        word_known = from_list || current_candidate;

    // credits for the word queue, counting reads in flight
    reg  [2:0] word_count;
    reg        stage1_valid;
    reg        stage2_valid;
    wire       word_pop;
    wire [2:0] word_used = word_count + {2'b00, stage1_valid} + {2'b00, stage2_valid};
    wire       word_credit = (word_used < WORD_DEPTH) || (word_used == WORD_DEPTH && word_pop);

    // no read in a cycle whose read would meet a merge write on the same buffer
    wire read_blocked = current_buffer ? rd_block[1] : rd_block[0];
    wire issue_want = current_valid && !engine_end && !current_skip && word_known;
    wire issue = issue_want && word_credit && !read_blocked;
    wire issue_end = engine_valid && engine_end && word_credit;
    wire issue_list = issue && from_list;
    wire issue_candidate = issue && !from_list;

    always @(posedge clk) begin
        if (rst)
            rd_waiting <= 1'b0;
        else
            rd_waiting <= issue_want && word_credit && read_blocked;
    end

    wire done_issuing = engine_skip || engine_issued || (issue && issue_last);
    assign finish = engine_valid && !engine_end && (engine_taken || take) && done_issuing;
    assign finish_end = issue_end;

    // job handshake, with the flags above the early words as the rest
    wire        job_skip = job_card == 17'd0 || job_key[16];
    reg  [1:0]  header_count;
    reg  [1:0]  kind_count;
    wire        header_room = header_count < HEADER_DEPTH;
    wire        kind_room = kind_count < 2'd2;

    assign take = job_valid && !job_end && engine_valid && !engine_end && !engine_taken && (job_buffer == engine_buffer)
                && (job_skip || (header_room && kind_room));
    // An end token keeps the last container's engine and candidate fields, and
    // after reset they are unknown. The extraction counts no entries for it and
    // the packer sends a fixed beat, so none of them reaches the port.
    assign take_end = job_valid && job_end && !engine_valid && !list_ready[list_pointer];
    assign job_ready = take || take_end;

    wire         rest_load = take && engine_more;
    wire [255:0] rest_above;

    generate
        for (entry = 0; entry < 256; entry = entry + 1) begin : g_above
            assign rest_above[entry] = engine_final < entry;
        end
    endgenerate

    wire [7:0]   rest_first;
    wire [255:0] rest_rest;
    wire         rest_single;
    wire         rest_after;

    ism_encoder_lowest u_rest_lowest (
        .mask(engine_rest),
        .any(),
        .word(rest_first),
        .rest(rest_rest),
        .single(rest_single),
        .after(rest_after)
    );

    wire rest_step = rest_live && (!candidate_valid || issue_candidate);

    always @(posedge clk) begin
        if (rst) begin
            engine_valid <= 1'b0;
            engine_end <= 1'b0;
            engine_taken <= 1'b0;
            engine_issued <= 1'b0;
            engine_started <= 1'b0;
            early_count <= 3'd0;
            candidate_valid <= 1'b0;
            rest_live <= 1'b0;
            list_pointer <= 1'b0;
        end else if (load) begin
            engine_valid <= 1'b1;
            engine_end <= 1'b0;
            engine_taken <= 1'b0;
            engine_issued <= load_idle && issue && issue_last;
            engine_started <= load_idle && issue;
            early_count <= source_count - {2'b00, load_idle && issue_list};
            candidate_valid <= 1'b0;
            rest_live <= 1'b0;
            list_pointer <= !list_pointer;
        end else if (take_end) begin
            engine_valid <= 1'b1;
            engine_end <= 1'b1;
        end else if (finish || finish_end) begin
            engine_valid <= 1'b0;
            engine_end <= 1'b0;
            early_count <= 3'd0;
            candidate_valid <= 1'b0;
            rest_live <= 1'b0;
        end else begin
            if (take)
                engine_taken <= 1'b1;
            if (issue) begin
                engine_started <= 1'b1;
                if (issue_last)
                    engine_issued <= 1'b1;
            end
            if (issue_list)
                early_count <= early_count - 3'd1;
            if (rest_load)
                rest_live <= 1'b1;
            else if (rest_step)
                rest_live <= !rest_single;
            if (rest_step)
                candidate_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            engine_buffer <= list_pointer;
            engine_skip <= source_skip;
            engine_more <= source_more;
            engine_beyond <= source_beyond;
            engine_final <= source_words[8*(LIST - 1) +: 8];
        end
        if (issue)
            engine_previous <= issue_word;
        if (load && !(load_idle && issue_list))
            early_words <= source_words;
        else if (issue_list)
            early_words <= {8'd0, current_words[39:8]};
        if (rest_step) begin
            candidate_word <= rest_first;
            candidate_last <= rest_single;
            candidate_after <= rest_after;
        end
    end

    // reads still to issue
    always @(posedge clk) begin
        if (rst)
            reads_left <= 9'd0;
        else if (load)
            reads_left <= (load_idle && issue) ? source_total - 9'd1 : source_total;
        else if (issue)
            reads_left <= reads_left - 9'd1;
    end

    // the rest loads once a container and then steps a word at a time
    wire rest_clk;

    ism_clock_gate u_rest_gate (
        .clk(clk),
        .enable(rest_load || rest_step),
        .scan_en(scan_en),
        .gclk(rest_clk)
    );

    always @(posedge rest_clk) begin
        engine_rest <= rest_load ? (job_nonzero & rest_above) : rest_rest;
    end

    // read request
    reg       read_enable;
    reg       read_buffer;
    reg [7:0] read_address;
    reg       stage1_last;
    reg       stage1_end;
    reg       stage1_adjacent;
    reg       stage1_after;
    reg       stage1_release;
    reg       release_buffer;

    always @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage1_release <= 1'b0;
            read_enable <= 1'b0;
            read_buffer <= 1'b0;
            read_address <= 8'd0;
        end else begin
            stage1_valid <= issue || issue_end;
            stage1_release <= finish;
            read_enable <= issue;
            if (issue) begin
                read_buffer <= current_buffer;
                read_address <= issue_word;
            end
        end
    end

    always @(posedge clk) begin
        stage1_last <= issue_last;
        stage1_end <= issue_end;
        stage1_adjacent <= issue_adjacent;
        stage1_after <= issue_after;
        if (finish)
            release_buffer <= engine_buffer;
    end

    assign rd_en = read_enable;
    assign rd_buffer = read_buffer;
    assign rd_addr = read_address;

    // Release and progress, reported only once the job is taken so that the
    // next key into this buffer cannot start before the counters are free.
    // Progress is reported as 0 until at most HANDOVER_READS reads are left,
    // so the next key into the buffer starts when the last reads, back to
    // back, end just before its first write (limit, room flag and nine cycles
    // of slot path).
    localparam HANDOVER_READS = 9'd11;

    reg       release_pulse;
    reg       report_valid;
    reg       report_buffer;
    reg [8:0] report_words;

    wire [8:0] engine_progress = (early_count != 3'd0) ? {1'b0, early_words[7:0]}
                               : candidate_valid ? {1'b0, candidate_word}
                               : (engine_skip || engine_issued) ? 9'd256
                               : {1'b0, engine_previous} + 9'd1;

    always @(posedge clk) begin
        if (rst) begin
            release_pulse <= 1'b0;
            report_valid <= 1'b0;
            report_buffer <= 1'b0;
            report_words <= 9'd0;
        end else begin
            release_pulse <= stage1_release;
            if (stage1_release) begin
                report_valid <= 1'b1;
                report_buffer <= release_buffer;
                report_words <= 9'd256;
            end else if (engine_valid && !engine_end && engine_taken) begin
                report_valid <= 1'b1;
                report_buffer <= engine_buffer;
                report_words <= (engine_skip || reads_left <= HANDOVER_READS) ? engine_progress : 9'd0;
            end else begin
                report_valid <= 1'b0;
                report_words <= 9'd0;
            end
        end
    end

    // release_buffer leads the pulse by a cycle, and a skipped key can finish in
    // the cycle after the key before it, so the pulse names the report's buffer
    assign job_release = release_pulse;
    assign job_release_buffer = report_buffer;
    assign rd_active = report_valid;
    assign rd_active_buffer = report_buffer;
    assign rd_words = report_words;

    // read data
    reg       stage2_read;
    reg [7:0] stage2_word;
    reg       stage2_last;
    reg       stage2_end;
    reg       stage2_adjacent;
    reg       stage2_after;
    reg       last_high;

    always @(posedge clk) begin
        if (rst)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid;
    end

    always @(posedge clk) begin
        stage2_read <= read_enable;
        stage2_word <= read_address;
        stage2_last <= stage1_last;
        stage2_end <= stage1_end;
        stage2_adjacent <= stage1_adjacent;
        stage2_after <= stage1_after;
    end

    // The format is not known yet, so each word keeps the counts of its set
    // bits and of its run boundaries. A run that reaches bit 255 ahead of a
    // zero word gets its stop from the extra entry.
    wire [255:0] read_word = stage2_read ? rd_data : 256'd0;
    wire         previous_high = stage2_adjacent && last_high;
    wire [255:0] boundaries = read_word ^ {read_word[254:0], previous_high};
    wire         capture_extra = read_word[255] && !stage2_after && (stage2_word != 8'd255);
    wire [79:0]  set_counts;
    wire [79:0]  boundary_counts;

    generate
        for (chunk = 0; chunk < 16; chunk = chunk + 1) begin : g_count
            assign set_counts[5*chunk +: 5] = popcount(read_word[16*chunk +: 16]);
            assign boundary_counts[5*chunk +: 5] = popcount(boundaries[16*chunk +: 16]);
        end
    endgenerate

    always @(posedge clk) begin
        if (stage2_valid)
            last_high <= read_word[255];
    end

    // word queue
    localparam WORD_BITS = 256 + 80 + 80 + 1 + 1 + 8 + 1 + 1;

    wire [WORD_BITS-1:0] capture_entry = {stage2_end, stage2_last, stage2_word, capture_extra, boundaries[0],
                                          boundary_counts, set_counts, read_word};
    wire [2:0]           word_place = word_count - {2'b00, word_pop};

    always @(posedge clk) begin
        if (rst)
            word_count <= 3'd0;
        else
            word_count <= word_count + {2'b00, stage2_valid} - {2'b00, word_pop};
    end

    // The queue shifts towards slot 0, which feeds the word stage without a
    // read multiplexer. A slot is clocked only when it takes an entry.
    wire [WORD_BITS-1:0] word_slot [0:WORD_DEPTH];

    assign word_slot[WORD_DEPTH] = {WORD_BITS{1'b0}};

    generate
        for (entry = 0; entry < WORD_DEPTH; entry = entry + 1) begin : g_slot
            reg [WORD_BITS-1:0] slot;
            wire                capture_here = stage2_valid && (word_place == entry);
            wire                shift_here = word_pop && (word_count > entry + 1);
            wire                slot_clk;

            ism_clock_gate u_slot_gate (
                .clk(clk),
                .enable(capture_here || shift_here),
                .scan_en(scan_en),
                .gclk(slot_clk)
            );

            always @(posedge slot_clk) begin
                slot <= capture_here ? capture_entry : word_slot[entry + 1];
            end

            assign word_slot[entry] = slot;
        end
    endgenerate

    wire [255:0] head_data = word_slot[0][255:0];
    wire [79:0]  head_set_counts = word_slot[0][335:256];
    wire [79:0]  head_boundary_counts = word_slot[0][415:336];
    wire         head_low_boundary = word_slot[0][416];
    wire         head_extra = word_slot[0][417];
    wire [7:0]   head_word = word_slot[0][425:418];
    wire         head_last = word_slot[0][426];
    wire         head_end = word_slot[0][427];

    // format of each container, from the job, in container order
    reg  [1:0] kind_slot [0:1];
    reg        kind_head;
    reg        kind_tail;
    wire       kind_push;
    wire       kind_pop;

    always @(posedge clk) begin
        if (rst) begin
            kind_head <= 1'b0;
            kind_tail <= 1'b0;
            kind_count <= 2'd0;
        end else begin
            if (kind_push)
                kind_tail <= !kind_tail;
            if (kind_pop)
                kind_head <= !kind_head;
            kind_count <= kind_count + {1'b0, kind_push} - {1'b0, kind_pop};
        end
    end

    // Word feed. A bitmap takes every word, so the words that were not read
    // because they are zero are fed as zeros in their place.
    reg       feed_active;
    reg [1:0] feed_kind;
    reg [7:0] feed_next;
    reg       feed_tail;

    wire       feed_take;
    wire [1:0] kind_now = feed_active ? feed_kind : kind_slot[kind_head];
    wire       kind_known = feed_active || (kind_count != 2'd0);
    wire       bitmap_now = kind_now == KIND_BITMAP;
    wire       runs_now = kind_now == KIND_RUNS;
    wire [7:0] expected = feed_active ? feed_next : 8'd0;
    wire       head_valid = word_count != 3'd0;
    wire       present_tail = feed_active && feed_tail;
    wire       present_end = !feed_active && head_valid && head_end;
    wire       present_word = !present_tail && head_valid && !head_end && kind_known;
    wire       gap = bitmap_now && (head_word != expected);
    wire       zero_word = present_tail || gap;

    wire         feed_valid = present_tail || present_end || present_word;
    wire [7:0]   feed_word = zero_word ? expected : head_word;
    wire         feed_last = bitmap_now ? (feed_word == 8'd255) : head_last;
    wire [255:0] run_mask = {head_data[255:1] ^ head_data[254:0], head_low_boundary};
    wire [255:0] feed_mask = zero_word ? 256'd0 : runs_now ? run_mask : head_data;
    wire [79:0]  feed_counts = runs_now ? head_boundary_counts : head_set_counts;
    wire         feed_word_taken = feed_take && !present_end;

    assign word_pop = feed_take && (present_end || (present_word && !gap));
    assign kind_pop = feed_word_taken && !feed_active;

    always @(posedge clk) begin
        if (rst) begin
            feed_active <= 1'b0;
            feed_tail <= 1'b0;
        end else if (feed_word_taken) begin
            feed_active <= !feed_last;
            feed_tail <= !feed_last && bitmap_now && (feed_tail || (!zero_word && head_last));
        end
    end

    always @(posedge clk) begin
        if (kind_pop)
            feed_kind <= kind_now;
        if (feed_word_taken)
            feed_next <= feed_word + 8'd1;
    end

    // extraction and packing
    wire         batch_valid;
    wire [255:0] batch_entries;
    wire [4:0]   batch_count;
    wire         batch_first;
    wire         batch_last;
    wire         batch_end;
    wire         batch_runs;
    wire         batch_accept;

    ism_encoder_extract u_extract (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .in_valid(feed_valid),
        .in_mask(feed_mask),
        .in_counts(feed_counts),
        .in_extra(runs_now && head_extra),
        .in_kind(kind_now),
        .in_word(feed_word),
        .in_first(!feed_active && !present_end),
        .in_last(feed_last),
        .in_end(present_end),
        .in_pop(feed_take),
        .out_valid(batch_valid),
        .out_entries(batch_entries),
        .out_count(batch_count),
        .out_first(batch_first),
        .out_last(batch_last),
        .out_end(batch_end),
        .out_runs(batch_runs),
        .out_accept(batch_accept)
    );

    reg          entry_full;
    wire         header_pop;
    wire [50:0]  header_entry;
    wire         beat_valid;
    wire [511:0] beat_data;
    wire [31:0]  beat_size;
    wire         beat_last;
    wire         beat_header;
    wire         beat_end;

    ism_encoder_pack u_pack (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .in_valid(batch_valid),
        .in_entries(batch_entries),
        .in_count(batch_count),
        .in_first(batch_first),
        .in_last(batch_last),
        .in_end(batch_end),
        .in_runs(batch_runs),
        .in_accept(batch_accept),
        .header(header_entry),
        .header_pop(header_pop),
        .room(!entry_full),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_entries(beat_size),
        .beat_last(beat_last),
        .beat_header(beat_header),
        .beat_end(beat_end)
    );

    // format choice, made when the job is taken
    wire       over_array = job_card > 17'd4096;
    wire       prefer_runs = over_array ? (job_runs < 16'd2048) : ({job_runs, 1'b0} < job_card);
    wire       runs_fit = job_cost_runs <= 12'd256;
    wire       array_fit = job_cost_array <= 12'd256;
    wire [1:0] job_kind = prefer_runs ? (runs_fit ? KIND_RUNS : KIND_BITMAP) : ((!over_array && array_fit) ? KIND_ARRAY : KIND_BITMAP);
    wire [15:0] job_count = (job_kind == KIND_ARRAY) ? job_card[15:0] : (job_kind == KIND_RUNS) ? job_runs : 16'd0;

    assign kind_push = take && !job_skip;

    // reset, so that an end token after an empty merge reads a defined format
    always @(posedge clk) begin
        if (rst) begin
            kind_slot[0] <= KIND_ARRAY;
            kind_slot[1] <= KIND_ARRAY;
        end else if (kind_push) begin
            kind_slot[kind_tail] <= job_kind;
        end
    end

    // header queue
    reg        header_head;
    reg        header_tail;
    wire       header_push = take && !job_skip;

    always @(posedge clk) begin
        if (rst) begin
            header_head <= 1'b0;
            header_tail <= 1'b0;
            header_count <= 2'd0;
        end else begin
            if (header_push)
                header_tail <= !header_tail;
            if (header_pop)
                header_head <= !header_head;
            header_count <= header_count + {1'b0, header_push} - {1'b0, header_pop};
        end
    end

    wire [50:0] header_slot [0:HEADER_DEPTH-1];

    generate
        for (entry = 0; entry < HEADER_DEPTH; entry = entry + 1) begin : g_header
            reg  [50:0] slot;
            wire        header_clk;

            ism_clock_gate u_header_gate (
                .clk(clk),
                .enable(header_push && (header_tail == entry)),
                .scan_en(scan_en),
                .gclk(header_clk)
            );

            always @(posedge header_clk) begin
                slot <= {job_card, job_count, job_key[15:0], job_kind};
            end

            assign header_slot[entry] = slot;
        end
    endgenerate

    assign header_entry = header_slot[header_head];

    // Two output entries, written in turn and read in turn, with the port
    // driven from the entry at the read pointer. m_axis_tready arrives late in
    // the cycle, so it only frees an entry and moves the read pointer. The
    // packer sends a beat only while the entry at the write pointer is free, so
    // the entry gates are enabled from registers alone.
    reg  [1:0] entry_valid;
    reg        write_pointer;
    reg        read_pointer;

    wire       transfer = entry_valid[read_pointer] && m_ready;
    wire [1:0] entry_load = {beat_valid && write_pointer, beat_valid && !write_pointer};
    wire [1:0] entry_free = {transfer && read_pointer, transfer && !read_pointer};
    wire [1:0] entry_valid_next = (entry_valid & ~entry_free) | entry_load;

    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 2'b00;
            entry_full <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            entry_valid <= entry_valid_next;
            entry_full <= &entry_valid_next;
            write_pointer <= write_pointer ^ beat_valid;
            read_pointer <= read_pointer ^ transfer;
        end
    end

    // the entries' flags and byte qualifiers reset through the gate's enable
    reg [511:0] entry0_data;
    reg [31:0]  entry0_size;
    reg         entry0_last;
    reg         entry0_header;
    reg         entry0_end;
    reg [511:0] entry1_data;
    reg [31:0]  entry1_size;
    reg         entry1_last;
    reg         entry1_header;
    reg         entry1_end;

    wire entry0_clk;
    wire entry1_clk;

    ism_clock_gate u_entry0_gate (
        .clk(clk),
        .enable(entry_load[0] || rst),
        .scan_en(scan_en),
        .gclk(entry0_clk)
    );

    ism_clock_gate u_entry1_gate (
        .clk(clk),
        .enable(entry_load[1] || rst),
        .scan_en(scan_en),
        .gclk(entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0_data <= beat_data;
        entry0_size <= rst ? 32'd0 : beat_size;
        entry0_last <= !rst && beat_last;
        entry0_header <= !rst && beat_header;
        entry0_end <= !rst && beat_end;
    end

    always @(posedge entry1_clk) begin
        entry1_data <= beat_data;
        entry1_size <= rst ? 32'd0 : beat_size;
        entry1_last <= !rst && beat_last;
        entry1_header <= !rst && beat_header;
        entry1_end <= !rst && beat_end;
    end

    // port
    wire [31:0] out_size = read_pointer ? entry1_size : entry0_size;
    wire        out_header = read_pointer ? entry1_header : entry0_header;
    wire        out_end = read_pointer ? entry1_end : entry0_end;

    genvar byte_lane;
    generate
        for (byte_lane = 0; byte_lane < 64; byte_lane = byte_lane + 1) begin : g_keep
            assign m_keep[byte_lane] = out_size[byte_lane / 2];
        end
    endgenerate

    assign m_valid = entry_valid[read_pointer];
    assign m_data = read_pointer ? entry1_data : entry0_data;
    assign m_last = read_pointer ? entry1_last : entry0_last;

    // statistics
    reg        emit_reg;
    reg [16:0] emit_card_reg;
    reg        drop_reg;
    reg [16:0] drop_card_reg;
    reg        end_reg;

    always @(posedge clk) begin
        if (rst) begin
            emit_reg <= 1'b0;
            emit_card_reg <= 17'd0;
            drop_reg <= 1'b0;
            drop_card_reg <= 17'd0;
            end_reg <= 1'b0;
        end else begin
            emit_reg <= transfer && out_header;
            if (transfer && out_header)
                emit_card_reg <= m_data[80:64];
            drop_reg <= take && job_key[16];
            if (take && job_key[16])
                drop_card_reg <= job_card;
            end_reg <= transfer && out_end;
        end
    end

    assign emit_pulse = emit_reg;
    assign emit_card = emit_card_reg;
    assign drop_pulse = drop_reg;
    assign drop_card = drop_card_reg;
    assign end_done = end_reg;

endmodule
