module ism_encoder_pack (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [255:0] in_entries,
    input  wire [4:0]   in_count,
    input  wire         in_first,
    input  wire         in_last,
    input  wire         in_end,
    input  wire         in_runs,
    output wire         in_accept,
    input  wire [50:0]  header,
    output wire         header_pop,
    input  wire         room,
    output wire         beat_valid,
    output wire [511:0] beat_data,
    output wire [31:0]  beat_entries,
    output wire         beat_last,
    output wire         beat_header,
    output wire         beat_end
);

    function [15:0] fast_sum;
        input [15:0] left;
        input [15:0] right;
        reg   [15:0] generate_bits;
        reg   [15:0] propagate_bits;
        reg   [15:0] carry_generate;
        reg   [15:0] carry_propagate;
        integer level;
        integer index;
        begin
            generate_bits = left & right;
            propagate_bits = left ^ right;
            carry_generate = generate_bits;
            carry_propagate = propagate_bits;
            for (level = 1; level < 16; level = level * 2)
                for (index = 15; index >= level; index = index - 1) begin
                    carry_generate[index] = carry_generate[index] | (carry_propagate[index] & carry_generate[index - level]);
                    carry_propagate[index] = carry_propagate[index] & carry_propagate[index - level];
                end
            fast_sum = propagate_bits ^ {carry_generate[14:0], 1'b0};
        end
    endfunction

    reg [511:0] held;
    reg [15:0]  last_entry;
    reg [4:0]   fill;
    reg         pending;
    reg [4:0]   pending_size;
    reg         pending_last;
    reg         header_owed;
    reg         end_owed;
    reg         hold_off;

    // A first batch only starts the accumulator and its header beat follows a
    // cycle later, so the last beat of the container before can go out beside
    // it and a batch is taken in every cycle across containers. hold_off is
    // the registered stall, because in_accept holds the whole extraction and
    // word queue and must stay a gate of two registers.
    assign in_accept = room && !hold_off;

    wire take = in_valid && in_accept;
    wire first = in_first && !in_end;

    // beats owed from earlier cycles go out first, header ahead of held
    wire send_header = room && header_owed;
    wire send_held = room && pending && !header_owed;
    wire send_end = room && end_owed && !pending && !header_owed;
    wire slot_busy = header_owed || pending || end_owed;

    // a stop takes the entry before it as its start, from this batch or the last one
    wire [271:0] raw = {16'd0, in_entries};
    wire [271:0] entries;
    genvar slot;
    generate
        for (slot = 0; slot < 17; slot = slot + 1) begin : g_length
            localparam ODD = slot % 2;
            wire [15:0] start;
            if (slot == 0) begin : g_carried
                assign start = last_entry;
            end else begin : g_inside
                assign start = raw[16*slot - 16 +: 16];
            end
            wire        stop = in_runs && (fill[0] ^ ODD[0]);
            assign entries[16*slot +: 16] = stop ? fast_sum(raw[16*slot +: 16], ~start) : raw[16*slot +: 16];
        end
    endgenerate

    // an odd run list ends in a run to 65535, whose stop is the zero slot after it
    wire       pad = in_runs && in_last && (fill[0] ^ in_count[0]);
    wire [4:0] count = in_count + {4'd0, pad};

    // place the entries behind the held ones, from entry 0 while a held beat is owed
    wire [5:0]   sum = {1'b0, fill} + {1'b0, count};
    wire         crossing = sum[5];
    wire [511:0] shifted = {240'd0, entries} << {fill[3:0], 4'd0};
    wire [511:0] placed = fill[4] ? {shifted[255:0], shifted[511:256]} : shifted;

    wire [31:0]  entry_held;
    wire [511:0] below;
    genvar entry;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_below
            assign entry_held[entry] = entry < fill;
            assign below[16*entry +: 16] = {16{entry_held[entry]}};
        end
    endgenerate

    // entries in use, placed like the data so that no count has to be added
    wire [31:0] used_shifted = {15'd0, ~(17'h1FFFF << count)} << fill[3:0];
    wire [31:0] used_placed = fill[4] ? {used_shifted[15:0], used_shifted[31:16]} : used_shifted;

    wire [511:0] merged = (held & below) | (placed & ~below);
    wire [511:0] remainder = placed & below;
    wire [80:0]  header_beat = {header[50:34], 16'd0, header[33:18], header[17:2], 14'd0, header[1:0]};

    // Behind a busy beat slot, or for a first batch, the batch only
    // accumulates, and a full or closing accumulator is owed as a beat. The
    // accumulator then holds at most one batch of 16 entries, so the sum never
    // passes 32.
    wire accumulate = slot_busy || first;
    wire own_beat = take && !accumulate && (in_end || crossing || in_last);
    wire owe_held = take && !in_end && (accumulate ? (in_last || crossing) : (crossing && in_last && sum[4:0] != 5'd0));

    // entries of the owed beat, 0 standing for 32
    wire [31:0] held_entries;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_held_size
            assign held_entries[entry] = (pending_size == 5'd0) || (entry < pending_size);
        end
    endgenerate

    assign header_pop = send_header;

    // header and end beats only use the low 81 bits
    assign beat_valid = send_header || send_held || send_end || own_beat;
    wire         special = send_header || send_end || (own_beat && in_end);
    wire [511:0] payload = (held & (below | {512{send_held}})) | (placed & ~below & {512{!send_held}});
    wire [80:0]  special_bits = send_header ? header_beat : 81'd3;

    assign beat_data = {payload[511:81] & {431{!special}}, special ? special_bits : payload[80:0]};
    assign beat_entries = send_held ? held_entries : (special || crossing) ? 32'hFFFF_FFFF : (entry_held | used_placed);
    assign beat_last = send_held ? pending_last : !send_header && (send_end || in_end || (in_last && (!crossing || sum[4:0] == 5'd0)));
    assign beat_header = send_header;
    assign beat_end = send_end || (own_beat && in_end);

    // owed beats
    wire pending_next = owe_held || (pending && !send_held);
    wire header_owed_next = (take && first) || (header_owed && !send_header);
    wire end_owed_next = (take && in_end && slot_busy) || (end_owed && !send_end);

    always @(posedge clk) begin
        if (rst) begin
            fill <= 5'd0;
            pending <= 1'b0;
            header_owed <= 1'b0;
            end_owed <= 1'b0;
            hold_off <= 1'b0;
        end else begin
            if (take)
                fill <= (in_last || in_end) ? 5'd0 : sum[4:0];
            pending <= pending_next;
            header_owed <= header_owed_next;
            end_owed <= end_owed_next;
            hold_off <= (pending_next && header_owed_next) || end_owed_next;
        end
    end

`ifndef SYNTHESIS
    // A container's second batch is never a first batch or the end. Checked
    // once reset has been seen, since gate-level runs start from a random state.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
        if (!rst && reset_seen && take && header_owed)
            assert (!pending && !in_first && !in_end);
    end
`endif

    wire held_clk;

    ism_clock_gate u_held_gate (
        .clk(clk),
        .enable(take && !in_end),
        .scan_en(scan_en),
        .gclk(held_clk)
    );

    always @(posedge held_clk) begin
        held <= (crossing && !accumulate) ? remainder : merged;
        pending_size <= sum[4:0];
        pending_last <= in_last;
        if (in_count != 5'd0)
            last_entry <= in_entries[16*(in_count - 5'd1) +: 16];
    end

endmodule
