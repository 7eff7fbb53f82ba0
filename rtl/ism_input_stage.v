module ism_input_stage (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         lane_ready,
    input  wire [511:0] s_axis_tdata,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output reg          ready,
    input  wire [127:0] base_value,
    output reg  [127:0] work_base,
    input  wire         end_done,
    output reg          busy,
    input  wire [3:0]   in_credit,
    output reg  [3:0]   in_valid,
    output reg  [3:0]   in_header,
    output reg  [511:0] in_data,
    output wire [3:0]   push,
    output wire [16:0]  push_key,
    input  wire [3:0]   key_pop,
    output reg  [32:0]  last_address,
    output reg  [1:0]   last_segment,
    output reg          last_posting,
    output reg          last_valid,
    output reg  [3:0]   ended,
    output reg  [3:0]   lane_idle,
    output wire [3:0]   lane_ended,
    output reg  [3:0]   top_valid,
    output reg  [63:0]  top_key,
    output reg  [31:0]  top_word,
    output reg  [3:0]   delete_only,
    output reg  [67:0]  delete_key,
    output reg          order_error,
    output reg          frame_error
);

`include "ism_params.vh"

    // skid buffer, written straight from the port
    reg [1:0]   entry_valid;
    reg [1:0]   entry_header;
    reg [3:0]   entry_lane;
    reg         write_pointer;
    reg         read_pointer;
    reg [511:0] entry0_data;
    reg [511:0] entry1_data;
    reg         entry0_last;
    reg         entry1_last;

    wire accept;
    wire load0;
    wire load1;
    wire capture0;
    wire capture1;
    wire entry0_clk;
    wire entry1_clk;

    assign accept = s_axis_tvalid & ready;
    assign load0 = accept & ~write_pointer;
    assign load1 = accept & write_pointer;

    // while ready is high the entry at the write pointer is free, so it takes
    // the bus at every edge and only its valid flag depends on s_axis_tvalid.
    // This keeps the port, which arrives late, off the far entry gates.
    assign capture0 = ready & ~write_pointer;
    assign capture1 = ready & write_pointer;

    ism_clock_gate u_entry0_gate (
        .clk(clk),
        .enable(capture0),
        .scan_en(scan_en),
        .gclk(entry0_clk)
    );

    ism_clock_gate u_entry1_gate (
        .clk(clk),
        .enable(capture1),
        .scan_en(scan_en),
        .gclk(entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0_data <= s_axis_tdata;
        entry0_last <= s_axis_tlast;
    end

    always @(posedge entry1_clk) begin
        entry1_data <= s_axis_tdata;
        entry1_last <= s_axis_tlast;
    end

    // framing of the beat accepted at the previous edge
    reg        parse_valid;
    reg        parse_entry;
    reg [12:0] remaining;
    reg [1:0]  current_lane;

    wire [47:0] parse_bits;
    wire        parse_last;
    wire        parse_header;
    wire [1:0]  parse_kind;
    wire [1:0]  parse_segment;
    wire [15:0] parse_count;
    wire [16:0] array_sum;
    wire [16:0] run_sum;
    reg  [12:0] payload_beats;
    wire [1:0]  parse_lane;
    wire        expect_last;

    assign parse_bits = parse_entry ? entry1_data[47:0] : entry0_data[47:0];
    assign parse_last = parse_entry ? entry1_last : entry0_last;
    assign parse_header = (remaining == 13'd0);
    assign parse_kind = parse_bits[1:0];
    assign parse_segment = parse_bits[5:4];
    assign parse_count = parse_bits[47:32];
    assign array_sum = {1'b0, parse_count} + 17'd31;
    assign run_sum = {1'b0, parse_count} + 17'd15;

    always @(*) begin
        case (parse_kind)
            2'd0: payload_beats = {1'b0, array_sum[16:5]};
            2'd1: payload_beats = 13'd128;
            2'd2: payload_beats = run_sum[16:4];
            default: payload_beats = 13'd0;
        endcase
    end

    assign parse_lane = parse_header ? parse_segment : current_lane;
    assign expect_last = parse_header ? (payload_beats == 13'd0) : (remaining == 13'd1);

    always @(posedge clk) begin
        if (rst) begin
            parse_valid <= 1'b0;
            remaining <= 13'd0;
            current_lane <= 2'd0;
            frame_error <= 1'b0;
        end else begin
            parse_valid <= accept;
            frame_error <= parse_valid & (parse_last ^ expect_last);
            if (~busy)
                remaining <= 13'd0;
            else if (parse_valid & parse_header)
                remaining <= payload_beats;
            else if (parse_valid)
                remaining <= remaining - 13'd1;
            if (parse_valid & parse_header)
                current_lane <= parse_segment;
        end
    end

    always @(posedge clk) begin
        parse_entry <= write_pointer;
    end

    // the highest source word of each lane's last posting container, taken
    // from its last payload beat: the last entry of an array, the end of the
    // last run, or word 255 of a bitmap
    reg        frame_posting;
    reg [1:0]  frame_kind;
    reg [4:0]  frame_last;
    reg [15:0] frame_key;

    always @(posedge clk) begin
        if (parse_valid & parse_header) begin
            frame_posting <= ~parse_bits[2];
            frame_kind <= parse_kind;
            frame_last <= parse_count[4:0] - 5'd1;
            frame_key <= parse_bits[31:16];
        end
    end

    wire [511:0] parse_data = parse_entry ? entry1_data : entry0_data;
    wire [7:0]   array_word = parse_data[16 * frame_last + 8 +: 8];
    wire [31:0]  last_run = parse_data[32 * frame_last[3:0] +: 32];
    wire [15:0]  run_end = last_run[15:0] + last_run[31:16];
    wire         frame_end = parse_valid & ~parse_header & (remaining == 13'd1) & frame_posting;

    wire [7:0]   frame_word = (frame_kind == 2'd0) ? array_word : (frame_kind == 2'd2) ? run_end[15:8] : 8'd255;

    // a report stands from the cycle after the lane's loader has taken the
    // container's last beat, which the returned credits show, until the next
    // one of that lane. Reported as the beat is parsed, it would be replaced
    // by a later key's while the lane buffer holds whole containers, before
    // the switch that needs it. Two reports wait a lane, and a third
    // replaces the younger one, whose key then goes without a report.
    genvar report;
    generate
        for (report = 0; report < 4; report = report + 1) begin : reports
            reg  [8:0]  parsed;
            reg  [8:0]  taken;
            reg  [1:0]  waiting;
            reg  [32:0] first;
            reg  [32:0] second;
            wire        own = parse_valid & (parse_lane == report);
            wire        arrive = frame_end & (current_lane == report);
            wire [8:0]  parsed_next = parsed + {8'd0, own};
            wire [8:0]  behind = taken - first[8:0];
            wire        due = waiting[0] & ~behind[8];
            wire [32:0] arrival = {frame_key, frame_word, parsed_next};

            always @(posedge clk) begin
                if (rst) begin
                    parsed <= 9'd0;
                    taken <= 9'd0;
                end else begin
                    parsed <= parsed_next;
                    taken <= taken + {8'd0, in_credit[report]};
                end
            end

            always @(posedge clk) begin
                if (rst | ~busy)
                    waiting <= 2'b00;
                else if (arrive)
                    waiting <= (due & ~waiting[1]) ? 2'b01 : {waiting[0], 1'b1};
                else if (due)
                    waiting <= {1'b0, waiting[1]};
            end

            always @(posedge clk) begin
                if (due & ~(arrive & ~waiting[1]))
                    first <= second;
                else if (arrive & ~waiting[0])
                    first <= arrival;
                else if (due)
                    first <= arrival;
                if (arrive & (waiting[0] & ~due | waiting[1]))
                    second <= arrival;
            end

            always @(posedge clk) begin
                if (rst | ~busy)
                    top_valid[report] <= 1'b0;
                else if (due)
                    top_valid[report] <= 1'b1;
            end

            always @(posedge clk) begin
                if (due) begin
                    top_key[16*report +: 16] <= first[32:17];
                    top_word[8*report +: 8] <= first[16:9];
                end
            end
        end
    endgenerate

    // send the head beat to its lane
    reg  [7:0] credit0;
    reg  [7:0] credit1;
    reg  [7:0] credit2;
    reg  [7:0] credit3;
    // whether each lane has a credit, kept as a register beside its counter
    reg  [3:0] credit_ok;
    wire [3:0] credit_many = {credit3 > 8'd1, credit2 > 8'd1, credit1 > 8'd1, credit0 > 8'd1};
    wire [3:0] credit_one = {credit3 == 8'd1, credit2 == 8'd1, credit1 == 8'd1, credit0 == 8'd1};
    reg  [3:0] key_room;
    wire       head_parsing;
    wire       head_header;
    wire [1:0] head_lane;
    wire       send;
    wire [3:0] sent;

    assign head_parsing = parse_valid & (parse_entry == read_pointer);
    assign head_header = head_parsing ? parse_header : entry_header[read_pointer];
    assign head_lane = head_parsing ? parse_lane : (read_pointer ? entry_lane[3:2] : entry_lane[1:0]);
    assign send = entry_valid[read_pointer] & credit_ok[head_lane] & (~head_header | key_room[head_lane]);
    assign sent = {4{send}} & (4'b0001 << head_lane);

    wire [7:0] credit0_next = credit0 + {7'd0, in_credit[0]} - {7'd0, sent[0]};
    wire [7:0] credit1_next = credit1 + {7'd0, in_credit[1]} - {7'd0, sent[1]};
    wire [7:0] credit2_next = credit2 + {7'd0, in_credit[2]} - {7'd0, sent[2]};
    wire [7:0] credit3_next = credit3 + {7'd0, in_credit[3]} - {7'd0, sent[3]};

    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            in_valid <= 4'd0;
            in_header <= 4'd0;
            credit0 <= LANE_BUFFER_BEATS[7:0];
            credit1 <= LANE_BUFFER_BEATS[7:0];
            credit2 <= LANE_BUFFER_BEATS[7:0];
            credit3 <= LANE_BUFFER_BEATS[7:0];
            credit_ok <= 4'b1111;
        end else begin
            entry_valid[0] <= (entry_valid[0] & ~(send & ~read_pointer)) | load0;
            entry_valid[1] <= (entry_valid[1] & ~(send & read_pointer)) | load1;
            write_pointer <= write_pointer ^ accept;
            read_pointer <= read_pointer ^ send;
            in_valid <= sent;
            in_header <= sent & {4{head_header}};
            credit0 <= credit0_next;
            credit1 <= credit1_next;
            credit2 <= credit2_next;
            credit3 <= credit3_next;
            credit_ok <= in_credit | credit_many | (credit_one & ~sent);
        end
    end

    always @(posedge clk) begin
        if (!rst)
            assert (credit_ok == {credit3 != 8'd0, credit2 != 8'd0, credit1 != 8'd0, credit0 != 8'd0});
    end

    always @(posedge clk) begin
        if (parse_valid & ~parse_entry) begin
            entry_header[0] <= parse_header;
            entry_lane[1:0] <= parse_lane;
        end
        if (parse_valid & parse_entry) begin
            entry_header[1] <= parse_header;
            entry_lane[3:2] <= parse_lane;
        end
    end

    // in_data loads whenever a valid entry waits at the read pointer, so that
    // its gate enable comes straight from registers. A lane takes in_data
    // only with its in_valid, which still follows send, and the waiting entry
    // holds its beat until it is sent.
    wire data_clk;

    ism_clock_gate u_data_gate (
        .clk(clk),
        .enable(entry_valid[read_pointer]),
        .scan_en(scan_en),
        .gclk(data_clk)
    );

    always @(posedge data_clk) begin
        in_data <= read_pointer ? entry1_data : entry0_data;
    end

    // merge state and s_axis_tready
    reg  [3:0] end_seen;
    reg        closed;
    wire       end_now;
    wire [3:0] ends_after;
    wire [2:0] end_count;
    wire       three_ended;
    wire       closed_next;
    wire       drained;

    assign end_now = parse_valid & parse_header & (parse_kind == 2'd3);
    assign ends_after = end_seen | ({4{end_now}} & (4'b0001 << parse_segment));
    assign end_count = {2'd0, ends_after[0]} + {2'd0, ends_after[1]} + {2'd0, ends_after[2]} + {2'd0, ends_after[3]};
    assign three_ended = end_count[2] | (end_count[1] & end_count[0]);
    assign closed_next = closed | (&ends_after);
    assign drained = (~entry_valid[0] | (send & ~read_pointer)) & (~entry_valid[1] | (send & read_pointer));

    // the beat that may be taken in this cycle is a header when the beat being
    // parsed closes its container, or when nothing is parsed and no container
    // is open
    wire next_header = parse_valid ? expect_last : (remaining == 13'd0);

    // ready is a register, so it allows for one more beat arriving in this cycle.
    // with three segments ended a header may be the last end header, so ready
    // stays low in the cycle after a high cycle that may take a header, until
    // that beat is parsed. Payload beats go on at full rate.
    // s_axis_tvalid is left out of it to keep the port a single gate from a flop.
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            end_seen <= 4'd0;
            closed <= 1'b0;
            ready <= 1'b0;
        end else begin
            busy <= (busy & ~end_done) | accept;
            if (~busy) begin
                end_seen <= 4'd0;
                closed <= 1'b0;
            end else begin
                end_seen <= ends_after;
                closed <= closed_next;
            end
            ready <= lane_ready & ~(busy & closed_next) & drained & ~(three_ended & ready & next_header);
        end
    end

    // working base offsets, loaded while idle
    wire base_clk;

    ism_clock_gate u_base_gate (
        .clk(clk),
        .enable(rst | ~busy),
        .scan_en(scan_en),
        .gclk(base_clk)
    );

    always @(posedge base_clk) begin
        if (rst)
            work_base <= 128'd0;
        else
            work_base <= base_value;
    end

    // header fields for the order check
    reg  [31:0] parse_base;

    always @(*) begin
        case (parse_segment)
            2'd0: parse_base = work_base[31:0];
            2'd1: parse_base = work_base[63:32];
            2'd2: parse_base = work_base[95:64];
            default: parse_base = work_base[127:96];
        endcase
    end

    reg        header_valid;
    reg [31:0] header_base;
    reg        header_end;
    reg        header_posting;
    reg [1:0]  header_segment;
    reg [15:0] header_key;

    always @(posedge clk) begin
        if (rst)
            header_valid <= 1'b0;
        else
            header_valid <= parse_valid & parse_header;
    end

    // The header and check stages load only with a header. The entry at the
    // write pointer follows the bus while the block waits, and these stages
    // would otherwise follow it too.
    wire header_clk;

    ism_clock_gate u_header_gate (
        .clk(clk),
        .enable(parse_valid & parse_header),
        .scan_en(scan_en),
        .gclk(header_clk)
    );

    always @(posedge header_clk) begin
        header_base <= parse_base;
        header_end <= (parse_kind == 2'd3);
        header_posting <= ~parse_bits[2];
        header_segment <= parse_segment;
        header_key <= parse_bits[31:16];
    end

    // moved start address and key queue filter
    reg  [15:0] last_key0;
    reg  [15:0] last_key1;
    reg  [15:0] last_key2;
    reg  [15:0] last_key3;
    reg  [3:0]  last_key_valid;
    reg  [15:0] segment_last_key;
    wire [16:0] moved_key;
    wire        repeated;

    always @(*) begin
        case (header_segment)
            2'd0: segment_last_key = last_key0;
            2'd1: segment_last_key = last_key1;
            2'd2: segment_last_key = last_key2;
            default: segment_last_key = last_key3;
        endcase
    end

    assign moved_key = {1'b0, header_key} + {1'b0, header_base[31:16]};
    assign repeated = last_key_valid[header_segment] & (segment_last_key == header_key);

    always @(posedge clk) begin
        if (rst)
            last_key_valid <= 4'd0;
        else if (~busy)
            last_key_valid <= 4'd0;
        else if (header_valid & ~header_end)
            last_key_valid[header_segment] <= 1'b1;
    end

    always @(posedge clk) begin
        if (header_valid & ~header_end & (header_segment == 2'd0))
            last_key0 <= header_key;
        if (header_valid & ~header_end & (header_segment == 2'd1))
            last_key1 <= header_key;
        if (header_valid & ~header_end & (header_segment == 2'd2))
            last_key2 <= header_key;
        if (header_valid & ~header_end & (header_segment == 2'd3))
            last_key3 <= header_key;
    end

    reg        check_valid;
    reg        check_end;
    reg        check_posting;
    reg        check_push;
    reg [1:0]  check_segment;
    reg [32:0] check_address;

    always @(posedge clk) begin
        if (rst)
            check_valid <= 1'b0;
        else
            check_valid <= header_valid;
    end

    wire check_clk;

    ism_clock_gate u_check_gate (
        .clk(clk),
        .enable(header_valid),
        .scan_en(scan_en),
        .gclk(check_clk)
    );

    always @(posedge check_clk) begin
        check_end <= header_end;
        check_posting <= header_posting;
        check_push <= ~header_end & ~repeated;
        check_segment <= header_segment;
        check_address <= {moved_key, header_base[15:0]};
    end

    // order check, triple update and key push on one edge, so that the
    // sequencer always sees a queue that agrees with the last triple
    wire rising;
    wire segment_ended;

    assign rising = ~last_valid
                  | (check_address > last_address)
                  | ((check_address == last_address) & ({check_segment, check_posting} > {last_segment, last_posting}));
    assign segment_ended = ended[check_segment];
    assign push = {4{check_valid & check_push}} & (4'b0001 << check_segment);
    assign push_key = check_address[32:16];

    always @(posedge clk) begin
        if (rst) begin
            last_valid <= 1'b0;
            ended <= 4'd0;
            order_error <= 1'b0;
        end else begin
            order_error <= check_valid & (segment_ended | (~check_end & ~rising));
            if (~busy) begin
                last_valid <= 1'b0;
                ended <= 4'd0;
            end else if (check_valid & check_end) begin
                ended[check_segment] <= 1'b1;
            end else if (check_valid) begin
                last_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (check_valid & ~check_end) begin
            last_address <= check_address;
            last_segment <= check_segment;
            last_posting <= check_posting;
        end
    end

    // keys in each lane's key queue, counted as the queue counts them. A
    // lane's header is held at the skid buffer while its queue holds
    // KEY_HOLD keys, because the headers already accepted, parsed or sent can
    // still push up to five more before the count shows them.
    localparam KEY_HOLD = 5'd10;

    reg [19:0] queued;

    genvar queue;
    generate
        for (queue = 0; queue < 4; queue = queue + 1) begin : keys
            wire [4:0] queued_next = queued[5*queue +: 5] + {4'd0, push[queue]} - {4'd0, key_pop[queue]};

            always @(posedge clk) begin
                if (rst | ~busy) begin
                    queued[5*queue +: 5] <= 5'd0;
                    key_room[queue] <= 1'b1;
                end else begin
                    queued[5*queue +: 5] <= queued_next;
                    key_room[queue] <= queued_next < KEY_HOLD;
                end
            end

            always @(posedge clk) begin
                if (!rst)
                    assert (queued[5*queue +: 5] <= 5'd16);
            end
        end
    endgenerate

    // a lane is idle once its end header has gone to it and its loader has
    // taken every beat that was sent, which the returned credits show. Its
    // loader takes the end header behind a key without a posting container
    // only once that key's words are written.
    wire [3:0] credit_full = {credit3 == LANE_BUFFER_BEATS[7:0], credit2 == LANE_BUFFER_BEATS[7:0],
                              credit1 == LANE_BUFFER_BEATS[7:0], credit0 == LANE_BUFFER_BEATS[7:0]};
    wire [3:0] entry0_for = {4{entry_valid[0]}} & (4'b0001 << entry_lane[1:0]);
    wire [3:0] entry1_for = {4{entry_valid[1]}} & (4'b0001 << entry_lane[3:2]);

    always @(posedge clk) begin
        if (rst | ~busy)
            lane_idle <= 4'd0;
        else
            lane_idle <= ended & credit_full & ~entry0_for & ~entry1_for;
    end

    // a lane's end header is known to the sequencer from its parse, once the
    // lane's header before it, if still in the check stage, has been pushed
    wire [3:0] check_lane = {4{check_valid & ~check_end}} & (4'b0001 << check_segment);

    assign lane_ended = end_seen & ~check_lane;

    // delete-only keys. By the order rule a posting of the deleted key can only
    // be the next header of the whole stream, so any other header, or the end
    // header of that segment, shows that none follows. The lane's own next
    // header can wait behind other lanes' beats, so the lane cannot tell in time.
    // An open delete is the last triple, which gives its key.
    reg [3:0] delete_open;

    wire same_key = (check_address[32:16] == last_address[32:16]);

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : deletes
            wire own_header = check_valid & ~check_end & (check_segment == lane);
            wire own_end = check_valid & check_end & (check_segment == lane);
            wire posting_follows = own_header & check_posting & same_key;
            wire decide = delete_open[lane] & ((check_valid & ~check_end) | own_end) & ~posting_follows;

            always @(posedge clk) begin
                if (rst | ~busy) begin
                    delete_open[lane] <= 1'b0;
                    delete_only[lane] <= 1'b0;
                end else begin
                    if (own_header)
                        delete_open[lane] <= ~check_posting;
                    else if (decide)
                        delete_open[lane] <= 1'b0;
                    if (decide)
                        delete_only[lane] <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (decide)
                    delete_key[17*lane+16:17*lane] <= last_address[32:16];
            end
        end
    endgenerate

endmodule
