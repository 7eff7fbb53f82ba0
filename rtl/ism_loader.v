module ism_loader #(
    parameter ENTRIES = 16
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [15:0]  base_low,
    input  wire [7:0]   word_shift,
    input  wire         head_valid,
    input  wire         head_header,
    input  wire [511:0] head_data,
    input  wire         next_valid,
    input  wire [511:0] next_data,
    output wire         pop,
    input  wire [1:0]   pair_valid,
    input  wire [1:0]   pair_handover,
    output wire [1:0]   pair_take,
    output wire [15:0]  take_key,
    output wire [1:0]   pair_done,
    output wire [1:0]   pair_tail,
    output wire         write_valid,
    output wire         write_pair,
    output wire [7:0]   write_address,
    output wire [255:0] write_data,
    input  wire         write_hold,
    output wire         delete_valid,
    output wire         delete_pair,
    output wire [7:0]   delete_address,
    output wire [255:0] delete_data,
    input  wire         delete_hold,
    output reg          load_pair,
    output reg  [8:0]   load_words
);

    `include "ism_params.vh"

    localparam QUEUE_SLOTS = LOADER_QUEUE_SLOTS;

    // entry positions inside a beat: windows start on multiples of STEP, and
    // a window crosses into the next beat only when N does not divide 32
    localparam STEP = (ENTRIES % 32 == 0) ? 32 : (ENTRIES % 16 == 0) ? 16 : (ENTRIES % 8 == 0) ? 8 :
                      (ENTRIES % 4 == 0) ? 4 : (ENTRIES % 2 == 0) ? 2 : 1;
    localparam POSITIONS = 32 / STEP;
    localparam STRADDLE = (32 % ENTRIES) != 0;

    localparam STATE_HEADER = 3'd0;
    localparam STATE_ARRAY = 3'd1;
    localparam STATE_BITMAP = 3'd2;
    localparam STATE_RUNS = 3'd3;
    localparam STATE_DRAIN = 3'd4;
    localparam STATE_ENDED = 3'd5;

    localparam KIND_ARRAY = 2'd0;
    localparam KIND_RUN = 2'd1;

    // an array's first window is taken from the beat after its header in the
    // header's own cycle, where that window cannot end the container or its
    // beat, so that back-to-back containers of 4,096 entries fill their 256
    // cycles at N = 16
    localparam HEADER_WINDOW = !STRADDLE && (ENTRIES < 32);
    localparam [4:0] WINDOW_AFTER_HEADER = ENTRIES % 32;
    localparam [15:0] WINDOW_ENTRIES = ENTRIES;

    reg  [2:0]   state;
    reg          load_valid;
    reg  [15:0]  load_key;
    reg  [1:0]   key_index;
    reg          take_pending;
    reg          front_delete;
    reg          front_posting;
    reg  [15:0]  remaining;
    reg  [4:0]   position;
    reg  [POSITIONS-1:0] window_select;
    reg  [15:0]  run_select;
    reg  [6:0]   beat_count;
    reg  [7:0]   previous_word;
    reg          first_item;
    reg          written;
    reg          written_pair;
    reg          written_last;

    wire         room;
    wire         bitmap_room;
    wire         gather_accept;
    wire         gather_busy;
    wire [1:0]   step_words;
    wire         merge_open;
    wire [4:0]   queue_count;
    wire         queue_empty;
    wire         queue_valid;
    wire         op_valid;

    integer index;

    // header decode, and a payload beat found in place of a header is dropped.
    // A new key's header is taken before its pair is free, so that its first
    // words wait in the queue when the pair's last read goes out.
    wire [1:0]  header_kind = head_data[1:0];
    wire        header_delete = head_data[2];
    wire [15:0] header_key = head_data[31:16];
    wire [15:0] header_count = head_data[47:32];
    wire        header_end = header_kind == 2'd3;
    wire        header_same = load_valid & ~header_end & (header_key == load_key);
    wire        at_header = (state == STATE_HEADER) & head_valid & head_header;
    wire        payload_skip = (state == STATE_HEADER) & head_valid & ~head_header;
    wire        drained;

    // a key without a posting container is done only once its words are written
    wire        delete_only = load_valid & ~front_posting;
    wire        settled = drained & ~take_pending;
    wire        leave_ready = ~delete_only | settled;
    wire        header_fire = at_header & (header_same | (leave_ready & (header_end | ~take_pending)));
    wire        header_take = header_fire & ~header_end & ~header_same;

    // pair take, in the cycle in which the pair is free or handed over
    wire        take_pair = key_index[0];
    wire        take_now = take_pending & (~pair_valid[take_pair] | pair_handover[take_pair]);

    // array window
    wire [1023:0] pool = {next_data, head_data};
    reg  [16*ENTRIES-1:0] window;
    wire in_header = HEADER_WINDOW && (state == STATE_HEADER);

    always @(*) begin
        window = {(16 * ENTRIES){1'b0}};
        for (index = 0; index < POSITIONS; index = index + 1)
            window = window | ({(16 * ENTRIES){window_select[index] & ~in_header}} & pool[16 * STEP * index +: 16 * ENTRIES]);
        window = window | ({(16 * ENTRIES){in_header}} & next_data[16 * ENTRIES - 1:0]);
    end

    wire [5:0] head_left = 6'd32 - {1'b0, position};
    wire [6:0] available = {1'b0, head_left} + ((STRADDLE && next_valid) ? 7'd32 : 7'd0);
    reg  [6:0] take;

    // a window that would end the container inside the next beat stops at
    // this beat's end, so that no cycle frees two beats
    always @(*) begin
        take = ENTRIES;
        if (!in_header) begin
            if (remaining < take)
                take = remaining[6:0];
            if (available < take)
                take = available;
            if (STRADDLE && take == remaining && remaining > head_left)
                take = {1'b0, head_left};
        end
    end

    reg [ENTRIES-1:0] window_valid;
    reg [ENTRIES-1:0] window_change;
    reg [7:0]         window_last;

    always @(*) begin
        for (index = 0; index < ENTRIES; index = index + 1)
            window_valid[index] = index < take;
    end

    wire [ENTRIES-1:0] window_end = window_valid & ~(window_valid >> 1);

    always @(*) begin
        window_last = 8'd0;
        for (index = 0; index < ENTRIES; index = index + 1) begin
            if (index == 0)
                window_change[index] = first_item | in_header | (window[15:8] != previous_word);
            else
                window_change[index] = window_valid[index] & (window[16 * index + 8 +: 8] != window[16 * index - 8 +: 8]);
            window_last = window_last | ({8{window_end[index]}} & window[16 * index + 8 +: 8]);
        end
    end

    // run at the head of the beat
    reg [31:0] run;

    always @(*) begin
        run = 32'd0;
        for (index = 0; index < 16; index = index + 1)
            run = run | ({32{run_select[index]}} & head_data[32 * index +: 32]);
    end

    wire [15:0] run_end = run[15:0] + run[31:16];
    wire        run_change = first_item | (run[15:8] != previous_word);

    // payload steps. A bitmap beat goes to the merge stage's operation
    // registers, which take it while the gather stage is empty.
    wire bitmap_ready = ~gather_busy;
    wire array_fire = (state == STATE_ARRAY) & head_valid & gather_accept;
    wire run_fire = (state == STATE_RUNS) & head_valid & gather_accept;
    wire header_window = in_header & header_fire & (header_kind == 2'd0) & (header_count > WINDOW_ENTRIES)
                       & next_valid & gather_accept;
    wire window_fire = array_fire | header_window;
    wire bitmap_fire = (state == STATE_BITMAP) & head_valid & bitmap_ready & bitmap_room;
    wire array_pop = array_fire & (({1'b0, position} + {1'b0, take} >= 7'd32) | (take == remaining));
    wire run_pop = run_fire & (run_select[15] | (remaining == 16'd1));
    assign drained = ~gather_busy & ~op_valid & ~merge_open & queue_empty;

    assign pop = header_fire | payload_skip | array_pop | run_pop | bitmap_fire;

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_HEADER;
            load_valid <= 1'b0;
            load_key <= 16'd0;
            key_index <= 2'd3;
            take_pending <= 1'b0;
            front_delete <= 1'b0;
            front_posting <= 1'b0;
        end else begin
            if (take_now)
                take_pending <= 1'b0;
            if (header_take) begin
                load_valid <= 1'b1;
                load_key <= header_key;
                key_index <= key_index + 2'd1;
                take_pending <= 1'b1;
                front_posting <= 1'b0;
            end
            if (header_fire) begin
                front_delete <= header_delete;
                if (!header_delete)
                    front_posting <= 1'b1;
            end
            case (state)
                STATE_HEADER: begin
                    if (header_fire) begin
                        if (header_end)
                            state <= STATE_ENDED;
                        else if (header_kind == 2'd1)
                            state <= STATE_BITMAP;
                        else if (header_count == 16'd0)
                            state <= header_delete ? STATE_HEADER : STATE_DRAIN;
                        else if (header_window)
                            state <= STATE_ARRAY;
                        else if (header_kind == 2'd0)
                            state <= STATE_ARRAY;
                        else
                            state <= STATE_RUNS;
                    end
                end
                STATE_ARRAY: begin
                    if (array_fire && take == remaining)
                        state <= STATE_HEADER;
                end
                STATE_RUNS: begin
                    if (run_fire && remaining == 16'd1)
                        state <= STATE_HEADER;
                end
                STATE_BITMAP: begin
                    if (bitmap_fire && beat_count == 7'd127)
                        state <= STATE_HEADER;
                end
                STATE_DRAIN: begin
                    if (settled)
                        state <= STATE_HEADER;
                end
                default: begin
                    state <= STATE_ENDED;
                end
            endcase
        end
    end

    // the count is reset although every header loads it, because the
    // synthesized header load still reads the old count and would leave
    // four-state simulation of the netlist unknown
    always @(posedge clk) begin
        if (rst)
            remaining <= 16'd0;
        else if (header_fire)
            remaining <= header_count - (header_window ? WINDOW_ENTRIES : 16'd0);
        else if (array_fire)
            remaining <= remaining - {9'd0, take};
        else if (run_fire)
            remaining <= remaining - 16'd1;
    end

    // window and beat counters. The next counts are kept as nets of their
    // own, so that synthesis cannot fold the reset or the header clear into
    // the counter bits as Q and not Q, which four-state simulation of the
    // netlist never resolves.
    (* keep *) wire [4:0] position_next = position + take[4:0];
    (* keep *) wire [6:0] beat_next = beat_count + 7'd1;

    always @(posedge clk) begin
        if (rst || (header_fire && !header_window)) begin
            position <= 5'd0;
            window_select <= {POSITIONS{1'b0}} | 1'b1;
            run_select <= 16'd1;
            beat_count <= 7'd0;
            first_item <= 1'b1;
        end else if (header_window) begin
            position <= WINDOW_AFTER_HEADER;
            for (index = 0; index < POSITIONS; index = index + 1)
                window_select[index] <= ENTRIES % 32 == index * STEP;
            run_select <= 16'd1;
            beat_count <= 7'd0;
            first_item <= 1'b0;
        end else if (array_fire) begin
            position <= position_next;
            for (index = 0; index < POSITIONS; index = index + 1)
                window_select[index] <= position_next == index * STEP;
            first_item <= 1'b0;
        end else if (run_fire) begin
            run_select <= {run_select[14:0], run_select[15]};
            first_item <= 1'b0;
        end else if (bitmap_fire) begin
            beat_count <= beat_next;
        end
    end

    always @(posedge clk) begin
        if (window_fire)
            previous_word <= window_last;
        else if (run_fire)
            previous_word <= run_end[15:8];
    end

    // pair control. A posting container is done after its last word is
    // written, an empty one once the pipeline has drained, and a key without
    // one when the next header is for another key.
    wire header_leaves = at_header & ~header_same & delete_only & settled;
    wire empty_done = (state == STATE_DRAIN) & settled;
    wire front_done = header_leaves | empty_done;
    wire written_done = written & written_last;

    assign pair_take[0] = take_now & ~take_pair;
    assign pair_take[1] = take_now & take_pair;
    assign take_key = load_key;
    assign pair_done[0] = (front_done & ~take_pair) | (written_done & ~written_pair);
    assign pair_done[1] = (front_done & take_pair) | (written_done & written_pair);

    // gather, merge and queue
    wire [3:0]            bitmap_last_tag = {key_index, front_delete, ~front_delete & (beat_count == 7'd127)};
    // the tag's low bit marks the container's last window or run, whose
    // item closes the container's last word itself
    wire                  gather_final = (state == STATE_ARRAY) ? (take == remaining) : (remaining == 16'd1);
    wire [1:0]            gather_kind = (state == STATE_RUNS) ? KIND_RUN : KIND_ARRAY;
    wire [3:0]            gather_tag = in_header ? {header_take ? key_index + 2'd1 : key_index, header_delete, 1'b0}
                                                 : {key_index, front_delete, gather_final};
    wire [16*ENTRIES-1:0] gather_entries = (state == STATE_RUNS) ? {window[16*ENTRIES-1:32], run_end, run[15:0]} : window;
    wire [ENTRIES-1:0]    gather_change = (state == STATE_RUNS) ? {{(ENTRIES - 1){1'b0}}, run_change} :
                                          window_change;

    wire [1:0]            op_kind;
    wire [3:0]            op_tag;
    wire                  op_flush;
    wire                  op_several;
    wire                  op_keep;
    wire                  op_final;
    wire                  op_window;
    wire [7:0]            op_word_first;
    wire [7:0]            op_word_last;
    wire [16*ENTRIES-1:0] op_entries;
    wire [ENTRIES-1:0]    op_change;
    wire [ENTRIES-1:0]    op_mask_first;
    wire [ENTRIES-1:0]    op_mask_last;
    wire [ENTRIES-1:0]    op_finish;
    wire [7:0]            op_run_low;
    wire [7:0]            op_run_high;
    wire [255:0]          op_bitmap_even;
    wire [255:0]          op_bitmap_odd;

    ism_loader_gather #(
        .ENTRIES(ENTRIES)
    ) u_gather (
        .clk(clk),
        .rst(rst),
        .room(room),
        .load(window_fire | run_fire),
        .load_kind(gather_kind),
        .load_tag(gather_tag),
        .load_entries(gather_entries),
        .load_valid(window_valid),
        .load_change(gather_change),
        .bitmap_load(bitmap_fire),
        .bitmap_tag(bitmap_last_tag),
        .bitmap_word({beat_count, 1'b0}),
        .bitmap_data(head_data),
        .open(merge_open),
        .accept(gather_accept),
        .busy(gather_busy),
        .step_words(step_words),
        .op_valid(op_valid),
        .op_kind(op_kind),
        .op_tag(op_tag),
        .op_flush(op_flush),
        .op_several(op_several),
        .op_keep(op_keep),
        .op_final(op_final),
        .op_window(op_window),
        .op_word_first(op_word_first),
        .op_word_last(op_word_last),
        .op_entries(op_entries),
        .op_change(op_change),
        .op_mask_first(op_mask_first),
        .op_mask_last(op_mask_last),
        .op_finish(op_finish),
        .op_run_low(op_run_low),
        .op_run_high(op_run_high),
        .op_bitmap_even(op_bitmap_even),
        .op_bitmap_odd(op_bitmap_odd)
    );

    wire                  merge_push0_valid;
    wire [3:0]            merge_push0_tag;
    wire [7:0]            merge_push0_word;
    wire [255:0]          merge_push0_data;
    wire                  merge_push1_valid;
    wire                  merge_push1_window;
    wire [3:0]            merge_push1_tag;
    wire [7:0]            merge_push1_word;
    wire [255:0]          merge_push1_data;
    wire [16*ENTRIES-1:0] merge_push1_entries;
    wire [ENTRIES-1:0]    merge_push1_change;
    wire [ENTRIES-1:0]    merge_push1_finish;

    ism_loader_merge #(
        .ENTRIES(ENTRIES)
    ) u_merge (
        .clk(clk),
        .rst(rst),
        .op_valid(op_valid),
        .op_kind(op_kind),
        .op_tag(op_tag),
        .op_flush(op_flush),
        .op_several(op_several),
        .op_keep(op_keep),
        .op_final(op_final),
        .op_window(op_window),
        .op_word_first(op_word_first),
        .op_word_last(op_word_last),
        .op_entries(op_entries),
        .op_change(op_change),
        .op_mask_first(op_mask_first),
        .op_mask_last(op_mask_last),
        .op_finish(op_finish),
        .op_run_low(op_run_low),
        .op_run_high(op_run_high),
        .op_bitmap_even(op_bitmap_even),
        .op_bitmap_odd(op_bitmap_odd),
        .open(merge_open),
        .push0_valid(merge_push0_valid),
        .push0_tag(merge_push0_tag),
        .push0_word(merge_push0_word),
        .push0_data(merge_push0_data),
        .push1_valid(merge_push1_valid),
        .push1_window(merge_push1_window),
        .push1_tag(merge_push1_tag),
        .push1_word(merge_push1_word),
        .push1_data(merge_push1_data),
        .push1_entries(merge_push1_entries),
        .push1_change(merge_push1_change),
        .push1_finish(merge_push1_finish)
    );

    // room: the queue must take what the merge stage pushes now and the
    // places of the step that advances, with nothing leaving meanwhile, and
    // a bitmap beat's two words a cycle later. A window item takes one place
    // whatever number of words it finishes.
    wire [1:0]   head_index;
    wire         head_last;
    wire         head_blocked = take_pending & (head_index == key_index) & ~take_now;
    wire         write_accept = write_valid & ~write_hold;
    wire         delete_ready;
    wire [1:0]   delete_index;
    wire         delete_waits = delete_ready & take_pending & (delete_index == key_index);
    wire         delete_blocked = delete_waits & ~take_now;
    wire         delete_accept = delete_valid & ~delete_hold;
    wire         parked;
    wire [1:0]   parked_index;
    wire [4:0]   queue_need = queue_count + {4'b0000, merge_push0_valid} + {4'b0000, merge_push1_valid};

    assign room = queue_need + {3'b000, step_words} <= QUEUE_SLOTS;
    assign bitmap_room = queue_need <= QUEUE_SLOTS - 2;

    // queued words carry their memory address, source word plus W, and their
    // key's index, delete flag and last posting word flag. Words of a key whose
    // pair is not yet taken wait in the head register.
    ism_loader_queue #(
        .ENTRIES(ENTRIES),
        .SLOTS(QUEUE_SLOTS)
    ) u_queue (
        .clk(clk),
        .rst(rst),
        .word_shift(word_shift),
        .push0_valid(merge_push0_valid),
        .push0_tag(merge_push0_tag),
        .push0_word(merge_push0_word),
        .push0_data(merge_push0_data),
        .push1_valid(merge_push1_valid),
        .push1_window(merge_push1_window),
        .push1_tag(merge_push1_tag),
        .push1_word(merge_push1_word),
        .push1_data(merge_push1_data),
        .push1_entries(merge_push1_entries),
        .push1_change(merge_push1_change),
        .push1_finish(merge_push1_finish),
        .pop(write_accept),
        .head_valid(queue_valid),
        .head_tag({head_index, head_last}),
        .head_word(write_address),
        .head_data(write_data),
        .delete_pop(delete_accept),
        .delete_waits(delete_blocked),
        .delete_valid(delete_ready),
        .delete_index(delete_index),
        .delete_word(delete_address),
        .delete_data(delete_data),
        .parked(parked),
        .parked_index(parked_index),
        .count(queue_count),
        .empty(queue_empty)
    );

    // A posting word waits while a delete word of its key below it, or any
    // delete word before the last posting word, is still to be written, so
    // that the reported progress and done cover the delete memories too.
    wire [7:0] write_word = write_address - word_shift;
    wire [7:0] delete_word = delete_address - word_shift;
    wire       delete_same = delete_ready & (delete_index == head_index);
    wire       parked_same = parked & (parked_index == head_index);
    wire       delete_behind = (delete_same & (head_last | (delete_word < write_word))) |
                               (parked_same & (head_last | ~delete_ready));

    assign write_valid = queue_valid & ~head_blocked & ~delete_behind;
    assign write_pair = head_index[0];
    assign delete_valid = delete_ready & ~delete_blocked;
    assign delete_pair = delete_index[0];

    // tail of the key: a posting ID at or above 0x10000 - B[15:0]. The word
    // is reduced by rows of 16 bits and judged a cycle after its write.
    reg        tail_enable;
    reg [7:0]  tail_word;
    reg [7:0]  tail_bit;
    reg [15:0] tail_mask;
    reg [15:0] row_any;
    reg [15:0] row_high;
    reg [7:0]  written_word;

    always @(posedge clk) begin
        tail_enable <= base_low != 16'd0;
        {tail_word, tail_bit} <= 16'd0 - base_low;
    end

    always @(*) begin
        for (index = 0; index < 16; index = index + 1)
            tail_mask[index] = index >= tail_bit[3:0];
    end

    wire       posting_write = write_accept;

    always @(posedge clk) begin
        if (rst)
            written <= 1'b0;
        else
            written <= posting_write;
        written_pair <= write_pair;
        written_last <= head_last;
        written_word <= write_word;
        for (index = 0; index < 16; index = index + 1) begin
            row_any[index] <= |write_data[16 * index +: 16];
            row_high[index] <= |(write_data[16 * index +: 16] & tail_mask);
        end
    end

    reg [15:0] rows_above;

    always @(*) begin
        for (index = 0; index < 16; index = index + 1)
            rows_above[index] = index > tail_bit[7:4];
    end

    wire tail_row = row_high[tail_bit[7:4]];
    wire tail_bits = |(row_any & rows_above) | tail_row;
    wire tail_hit = written & tail_enable & (((written_word > tail_word) & |row_any) | ((written_word == tail_word) & tail_bits));

    assign pair_tail[0] = tail_hit & ~written_pair;
    assign pair_tail[1] = tail_hit & written_pair;

    // posting progress of the pair written last: every word below the last
    // written one is final. A pair taken again reports nothing until its
    // first posting write.
    always @(posedge clk) begin
        if (rst) begin
            load_pair <= 1'b0;
            load_words <= 9'd0;
        end else if (posting_write) begin
            load_pair <= write_pair;
            load_words <= head_last ? 9'd256 : {1'b0, write_word};
        end else if (take_now && take_pair == load_pair) begin
            load_words <= 9'd0;
        end
    end

endmodule
