module ism_encoder (
    input  wire         clk,
    input  wire         rst,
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
    localparam KIND_END = 2'd3;

    // three slots cover the read latency, so words stream at one a cycle
    localparam WORD_DEPTH = 3;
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

    // format choice
    wire       over_array = job_card > 17'd4096;
    wire       prefer_runs = over_array ? (job_runs < 16'd2048) : ({job_runs, 1'b0} < job_card);
    wire       runs_fit = job_cost_runs <= 12'd256;
    wire       array_fit = job_cost_array <= 12'd256;
    wire [1:0] job_kind = prefer_runs ? (runs_fit ? KIND_RUNS : KIND_BITMAP) : ((!over_array && array_fit) ? KIND_ARRAY : KIND_BITMAP);

    // next job, its first word found in the cycle after it is taken
    reg         next_valid;
    reg         next_ready;
    reg         next_end;
    reg         next_skip;
    reg         next_drop;
    reg         next_buffer;
    reg [1:0]   next_kind;
    reg [15:0]  next_key;
    reg [15:0]  next_count;
    reg [16:0]  next_card;
    reg [255:0] next_rest;
    reg [7:0]   next_first;
    reg         next_single;
    reg         next_after;

    wire         job_take = job_valid && !next_valid;
    wire         engine_load;
    wire         next_any;
    wire [7:0]   next_lowest;
    wire [255:0] next_others;
    wire         next_alone;
    wire         next_follows;

    ism_encoder_lowest u_next_lowest (
        .mask(next_rest),
        .any(next_any),
        .word(next_lowest),
        .rest(next_others),
        .single(next_alone),
        .after(next_follows)
    );

    assign job_ready = !next_valid;

    always @(posedge clk) begin
        if (rst) begin
            next_valid <= 1'b0;
            next_ready <= 1'b0;
        end else if (job_take) begin
            next_valid <= 1'b1;
            next_ready <= 1'b0;
        end else if (engine_load) begin
            next_valid <= 1'b0;
            next_ready <= 1'b0;
        end else if (next_valid) begin
            next_ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (job_take) begin
            next_end <= job_end;
            next_skip <= !job_end && (job_card == 17'd0 || job_key[16]);
            next_drop <= !job_end && job_key[16];
            next_buffer <= job_buffer;
            next_kind <= job_end ? KIND_END : job_kind;
            next_key <= job_key[15:0];
            next_count <= (job_kind == KIND_ARRAY) ? job_card[15:0] : (job_kind == KIND_RUNS) ? job_runs : 16'd0;
            next_card <= job_card;
            next_rest <= job_nonzero;
        end else if (next_valid && !next_ready) begin
            next_skip <= next_skip || (!next_end && !next_any);
            next_rest <= next_others;
            next_first <= next_lowest;
            next_single <= next_alone;
            next_after <= next_follows;
        end
    end

    // read engine, holding the next nonzero word as a candidate one step ahead
    reg         engine_valid;
    reg         engine_end;
    reg         engine_skip;
    reg         engine_buffer;
    reg [1:0]   engine_kind;
    reg [255:0] engine_rest;
    reg         candidate_valid;
    reg [7:0]   candidate_word;
    reg         candidate_last;
    reg         candidate_after;
    reg [7:0]   engine_pointer;
    reg         engine_started;
    reg [7:0]   engine_previous;

    wire         rest_any;
    wire [7:0]   rest_first;
    wire [255:0] rest_rest;
    wire         rest_single;
    wire         rest_after;

    ism_encoder_lowest u_engine_lowest (
        .mask(engine_rest),
        .any(rest_any),
        .word(rest_first),
        .rest(rest_rest),
        .single(rest_single),
        .after(rest_after)
    );

    wire       engine_bitmap = engine_kind == KIND_BITMAP;
    wire       candidate_here = candidate_valid && (candidate_word == engine_pointer);
    wire [7:0] issue_word = engine_bitmap ? engine_pointer : candidate_word;
    wire       issue_read = !engine_end && (!engine_bitmap || candidate_here);
    wire       issue_last = engine_end || (engine_bitmap ? (engine_pointer == 8'd255) : candidate_last);
    wire [7:0] previous_next = engine_previous + 8'd1;
    wire       issue_adjacent = engine_started && (previous_next == issue_word);

    // credits for the word queue, counting reads in flight
    reg  [1:0] word_count;
    reg        stage1_valid;
    reg        stage2_valid;
    wire       word_pop;
    wire [2:0] word_used = {1'b0, word_count} + {2'b00, stage1_valid} + {2'b00, stage2_valid};
    wire       word_credit = (word_used < WORD_DEPTH) || (word_used == WORD_DEPTH && word_pop);

    // no read in a cycle whose read would meet a merge write on the same buffer
    wire read_blocked = engine_buffer ? rd_block[1] : rd_block[0];
    wire issue_go = word_credit && !read_blocked;
    wire issue = engine_valid && !engine_skip && issue_go;

    always @(posedge clk) begin
        if (rst)
            rd_waiting <= 1'b0;
        else
            rd_waiting <= engine_valid && !engine_skip && word_credit && read_blocked;
    end
    wire finish = engine_valid && (engine_skip || (issue_go && issue_last));

    reg  [1:0] header_count;
    wire       header_room = header_count < HEADER_DEPTH;

    assign engine_load = next_ready && (!engine_valid || finish) && (next_end || next_skip || header_room);

    always @(posedge clk) begin
        if (rst)
            engine_valid <= 1'b0;
        else if (engine_load)
            engine_valid <= 1'b1;
        else if (finish)
            engine_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (engine_load) begin
            engine_end <= next_end;
            engine_skip <= next_skip;
            engine_buffer <= next_buffer;
            engine_kind <= next_kind;
            engine_rest <= next_rest;
            candidate_valid <= !next_skip && !next_end;
            candidate_word <= next_first;
            candidate_last <= next_single;
            candidate_after <= next_after;
            engine_pointer <= 8'd0;
            engine_started <= 1'b0;
        end else if (issue) begin
            if (issue_read) begin
                engine_rest <= rest_rest;
                candidate_valid <= rest_any;
                candidate_word <= rest_first;
                candidate_last <= rest_single;
                candidate_after <= rest_after;
            end
            engine_pointer <= engine_pointer + 8'd1;
            engine_started <= 1'b1;
            engine_previous <= issue_word;
        end
    end

    // read request
    reg       read_enable;
    reg       read_buffer;
    reg [7:0] read_address;
    reg       stage1_release;
    reg [1:0] stage1_kind;
    reg       stage1_first;
    reg       stage1_last;
    reg       stage1_end;
    reg       stage1_adjacent;
    reg       stage1_after;

    always @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage1_release <= 1'b0;
            read_enable <= 1'b0;
            read_buffer <= 1'b0;
            read_address <= 8'd0;
        end else begin
            stage1_valid <= issue;
            stage1_release <= finish && !engine_end;
            read_enable <= issue && issue_read;
            if (issue || finish) begin
                read_buffer <= engine_buffer;
                read_address <= issue_word;
            end
        end
    end

    always @(posedge clk) begin
        stage1_kind <= engine_kind;
        stage1_first <= !engine_started;
        stage1_last <= issue_last;
        stage1_end <= engine_end;
        stage1_adjacent <= issue_adjacent;
        stage1_after <= candidate_after;
    end

    assign rd_en = read_enable;
    assign rd_buffer = read_buffer;
    assign rd_addr = read_address;

    // release and progress
    reg       release_pulse;
    reg       release_buffer;
    reg       report_valid;
    reg       report_buffer;
    reg [8:0] report_words;

    // a word counts once its read has been latched or it is known to be skipped
    wire [8:0] engine_progress = engine_bitmap ? {1'b0, engine_pointer} : candidate_valid ? {1'b0, candidate_word} : 9'd256;
    wire       engine_holds = engine_valid && !engine_end;
    wire       next_holds = next_valid && !next_end;
    wire       take_holds = job_take && !job_end;

    always @(posedge clk) begin
        if (rst) begin
            release_pulse <= 1'b0;
            release_buffer <= 1'b0;
            report_valid <= 1'b0;
            report_buffer <= 1'b0;
            report_words <= 9'd0;
        end else begin
            release_pulse <= stage1_release;
            if (stage1_release) begin
                release_buffer <= read_buffer;
                report_valid <= 1'b1;
                report_buffer <= read_buffer;
                report_words <= 9'd256;
            end else if (engine_holds) begin
                report_valid <= 1'b1;
                report_buffer <= engine_buffer;
                report_words <= engine_progress;
            end else if (next_holds) begin
                report_valid <= 1'b1;
                report_buffer <= next_buffer;
                report_words <= 9'd0;
            end else if (take_holds) begin
                report_valid <= 1'b1;
                report_buffer <= job_buffer;
                report_words <= 9'd0;
            end else begin
                report_valid <= 1'b0;
                report_words <= 9'd0;
            end
        end
    end

    assign job_release = release_pulse;
    assign job_release_buffer = release_buffer;
    assign rd_active = report_valid;
    assign rd_active_buffer = report_buffer;
    assign rd_words = report_words;

    // read data
    reg       stage2_read;
    reg [7:0] stage2_word;
    reg [1:0] stage2_kind;
    reg       stage2_first;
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
        stage2_kind <= stage1_kind;
        stage2_first <= stage1_first;
        stage2_last <= stage1_last;
        stage2_end <= stage1_end;
        stage2_adjacent <= stage1_adjacent;
        stage2_after <= stage1_after;
    end

    // a run list takes the boundaries of the word, and a run that reaches bit 255
    // ahead of a zero word gets its stop from the extra entry
    wire [255:0] read_word = stage2_read ? rd_data : 256'd0;
    wire         previous_high = stage2_adjacent && last_high;
    wire         runs_word = stage2_kind == KIND_RUNS;
    wire [255:0] capture_mask = runs_word ? (read_word ^ {read_word[254:0], previous_high}) : read_word;
    wire         capture_extra = runs_word && read_word[255] && !stage2_after && (stage2_word != 8'd255);
    wire [79:0]  capture_counts;
    genvar chunk;
    generate
        for (chunk = 0; chunk < 16; chunk = chunk + 1) begin : g_count
            assign capture_counts[5*chunk +: 5] = popcount(capture_mask[16*chunk +: 16]);
        end
    endgenerate

    always @(posedge clk) begin
        if (stage2_valid)
            last_high <= read_word[255];
    end

    // word queue
    localparam WORD_BITS = 256 + 80 + 1 + 2 + 8 + 3;

    reg [WORD_BITS-1:0] word_slot0;
    reg [WORD_BITS-1:0] word_slot1;
    reg [WORD_BITS-1:0] word_slot2;

    wire [WORD_BITS-1:0] capture_entry = {stage2_end, stage2_last, stage2_first, stage2_word, stage2_kind, capture_extra, capture_counts, capture_mask};
    wire [WORD_BITS-1:0] word_entry = word_slot0;
    wire [1:0]           word_place = word_count - {1'b0, word_pop};

    always @(posedge clk) begin
        if (rst)
            word_count <= 2'd0;
        else
            word_count <= word_count + {1'b0, stage2_valid} - {1'b0, word_pop};
    end

    // the queue shifts towards slot 0, which feeds the word stage without a read multiplexer
    always @(posedge clk) begin
        if (stage2_valid && word_place == 2'd0)
            word_slot0 <= capture_entry;
        else if (word_pop)
            word_slot0 <= word_slot1;
        if (stage2_valid && word_place == 2'd1)
            word_slot1 <= capture_entry;
        else if (word_pop)
            word_slot1 <= word_slot2;
        if (stage2_valid && word_place == 2'd2)
            word_slot2 <= capture_entry;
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
        .in_valid(word_count != 2'd0),
        .in_mask(word_entry[255:0]),
        .in_counts(word_entry[335:256]),
        .in_extra(word_entry[336]),
        .in_kind(word_entry[338:337]),
        .in_word(word_entry[346:339]),
        .in_first(word_entry[347]),
        .in_last(word_entry[348]),
        .in_end(word_entry[349]),
        .in_pop(word_pop),
        .out_valid(batch_valid),
        .out_entries(batch_entries),
        .out_count(batch_count),
        .out_first(batch_first),
        .out_last(batch_last),
        .out_end(batch_end),
        .out_runs(batch_runs),
        .out_accept(batch_accept)
    );

    reg          skid_valid;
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
        .room(!skid_valid),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_entries(beat_size),
        .beat_last(beat_last),
        .beat_header(beat_header),
        .beat_end(beat_end)
    );

    // header queue
    reg [50:0] header_slot [0:HEADER_DEPTH-1];
    reg        header_head;
    reg        header_tail;

    wire header_push = engine_load && !next_end && !next_skip;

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

    always @(posedge clk) begin
        if (header_push)
            header_slot[header_tail] <= {next_card, next_count, next_key, next_kind};
    end

    assign header_entry = header_slot[header_head];

    // skid register, so that the packer sees a registered room
    reg [511:0] skid_data;
    reg [31:0]  skid_size;
    reg         skid_last;
    reg         skid_header;
    reg         skid_end;

    reg         out_valid;
    reg [511:0] out_data;
    reg [63:0]  out_keep;
    reg         out_last;
    reg         out_header;
    reg         out_end;

    wire out_load = !out_valid || m_ready;
    wire send_skid = out_load && skid_valid;
    wire send_beat = out_load && !skid_valid && beat_valid;
    wire hold_beat = !out_load && beat_valid;

    always @(posedge clk) begin
        if (rst)
            skid_valid <= 1'b0;
        else if (hold_beat)
            skid_valid <= 1'b1;
        else if (out_load)
            skid_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (hold_beat) begin
            skid_data <= beat_data;
            skid_size <= beat_size;
            skid_last <= beat_last;
            skid_header <= beat_header;
            skid_end <= beat_end;
        end
    end

    wire [511:0] payload_data = skid_valid ? skid_data : beat_data;
    wire [31:0]  payload_size = skid_valid ? skid_size : beat_size;
    wire         payload_last = skid_valid ? skid_last : beat_last;
    wire         payload_header = skid_valid ? skid_header : beat_header;
    wire         payload_end = skid_valid ? skid_end : beat_end;
    wire [63:0]  payload_keep;
    genvar byte_lane;
    generate
        for (byte_lane = 0; byte_lane < 64; byte_lane = byte_lane + 1) begin : g_keep
            assign payload_keep[byte_lane] = payload_size[byte_lane / 2];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_keep <= 64'd0;
            out_last <= 1'b0;
            out_header <= 1'b0;
            out_end <= 1'b0;
        end else if (send_skid || send_beat) begin
            out_valid <= 1'b1;
            out_keep <= payload_keep;
            out_last <= payload_last;
            out_header <= payload_header;
            out_end <= payload_end;
        end else if (out_load) begin
            out_valid <= 1'b0;
            out_header <= 1'b0;
            out_end <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (send_skid || send_beat)
            out_data <= payload_data;
    end

    assign m_valid = out_valid;
    assign m_data = out_data;
    assign m_keep = out_keep;
    assign m_last = out_last;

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
            emit_reg <= out_valid && m_ready && out_header;
            if (out_valid && m_ready && out_header)
                emit_card_reg <= out_data[80:64];
            drop_reg <= engine_load && next_drop;
            if (engine_load && next_drop)
                drop_card_reg <= next_card;
            end_reg <= out_valid && m_ready && out_end;
        end
    end

    assign emit_pulse = emit_reg;
    assign emit_card = emit_card_reg;
    assign drop_pulse = drop_reg;
    assign drop_card = drop_card_reg;
    assign end_done = end_reg;

endmodule
