module ism_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    input  wire         in_header,
    input  wire [511:0] in_data,
    output wire         in_credit,
    input  wire         cmd_valid,
    input  wire         cmd_first,
    input  wire [16:0]  cmd_key,
    input  wire [7:0]   cmd_word,
    input  wire         cmd_clear,
    input  wire [31:0]  base_offset,
    output wire [1:0]   stat_pair_valid,
    output wire [15:0]  stat_pair0_key,
    output wire [15:0]  stat_pair1_key,
    output wire [1:0]   stat_pair_done,
    output wire [1:0]   stat_pair_tail,
    output wire         stat_load_pair,
    output wire [8:0]   stat_load_words,
    output wire [255:0] word_data,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    `include "ism_params.vh"

    // input registers
    reg         rst;
    reg         in_valid_q;
    reg         in_header_q;
    reg [511:0] in_data_q;
    reg         cmd_valid_q;
    reg         cmd_first_q;
    reg [16:0]  cmd_key_q;
    reg [7:0]   cmd_word_q;
    reg         cmd_clear_q;
    reg [31:0]  base_q;

    always @(posedge clk) begin
        rst <= ~rst_n;
        in_header_q <= in_header;
        in_data_q <= in_data;
        base_q <= base_offset;
    end

    // the slot fields load only with a slot and reset with the lane, so that
    // the free fields of a bubble never reach the slot decode, where the
    // netlist's compares can leave a held write unknown
    always @(posedge clk) begin
        if (rst) begin
            cmd_first_q <= 1'b0;
            cmd_key_q <= 17'd0;
            cmd_word_q <= 8'd0;
        end else if (cmd_valid) begin
            cmd_first_q <= cmd_first;
            cmd_key_q <= cmd_key;
            cmd_word_q <= cmd_word;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            in_valid_q <= 1'b0;
            cmd_valid_q <= 1'b0;
            cmd_clear_q <= 1'b0;
        end else begin
            in_valid_q <= in_valid;
            cmd_valid_q <= cmd_valid;
            cmd_clear_q <= cmd_clear;
        end
    end

    wire        clear = rst | cmd_clear_q;
    wire [15:0] key_shift = base_q[31:16];
    wire [7:0]  word_shift = base_q[15:8];
    wire [7:0]  bit_shift = base_q[7:0];

    // lane buffer
    wire         head_valid;
    wire         head_header;
    wire [511:0] head_data;
    wire         next_valid;
    wire [511:0] next_data;
    wire         pop;

    ism_lane_buffer #(
        .FRONT(LANE_FRONT_BEATS)
    ) u_buffer (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .write(in_valid_q),
        .write_header(in_header_q),
        .write_data(in_data_q),
        .pop(pop),
        .head_valid(head_valid),
        .head_header(head_header),
        .head_data(head_data),
        .next_valid(next_valid),
        .next_data(next_data),
        .credit(in_credit)
    );

    // loader
    wire [1:0]   pair_valid;
    wire [1:0]   pair_handover;
    wire [1:0]   pair_take;
    wire [15:0]  take_key;
    wire [1:0]   pair_done;
    wire [1:0]   pair_tail;
    wire         write_valid;
    wire         write_pair;
    wire [7:0]   write_address;
    wire [255:0] write_data;
    wire         write_hold;
    wire         delete_valid;
    wire         delete_pair;
    wire [7:0]   delete_address;
    wire [255:0] delete_data;
    wire         delete_hold;

    ism_loader #(
        .ENTRIES(ENTRIES_PER_CYCLE)
    ) u_loader (
        .clk(clk),
        .rst(clear),
        .base_low(base_q[15:0]),
        .word_shift(word_shift),
        .head_valid(head_valid),
        .head_header(head_header),
        .head_data(head_data),
        .next_valid(next_valid),
        .next_data(next_data),
        .pop(pop),
        .pair_valid(pair_valid),
        .pair_handover(pair_handover),
        .pair_take(pair_take),
        .take_key(take_key),
        .pair_done(pair_done),
        .pair_tail(pair_tail),
        .write_valid(write_valid),
        .write_pair(write_pair),
        .write_address(write_address),
        .write_data(write_data),
        .write_hold(write_hold),
        .delete_valid(delete_valid),
        .delete_pair(delete_pair),
        .delete_address(delete_address),
        .delete_data(delete_data),
        .delete_hold(delete_hold),
        .load_pair(stat_load_pair),
        .load_words(stat_load_words)
    );

    // slot decode, one cycle ahead of the read. Source word i is stored at
    // address i + W, so that the read address is the output word itself.
    wire       slot_tail = cmd_word_q < word_shift;
    wire [1:0] slot_select;
    wire [1:0] work_written;
    wire [1:0] delete_written;
    wire [1:0] slot_work = slot_select & work_written;
    wire [1:0] slot_delete = slot_select & delete_written;

    // a slot read owns its pair, so the loader's writes to it wait a cycle
    assign write_hold = write_pair ? slot_select[1] : slot_select[0];
    assign delete_hold = delete_pair ? slot_select[1] : slot_select[0];

    wire       write_go = write_valid & ~write_hold;
    wire       delete_go = delete_valid & ~delete_hold;
    wire [1:0] work_write = {2{write_go}} & {write_pair, ~write_pair};
    wire [1:0] delete_write = {2{delete_go}} & {delete_pair, ~delete_pair};

    ism_pair_state u_pair0_state (
        .clk(clk),
        .rst(clear),
        .key_shift(key_shift),
        .word_shift(word_shift),
        .take(pair_take[0]),
        .take_key(take_key),
        .done_set(pair_done[0]),
        .tail_set(pair_tail[0]),
        .work_write(work_write[0]),
        .delete_write(delete_write[0]),
        .work_address(write_address),
        .delete_address(delete_address),
        .slot_valid(cmd_valid_q),
        .slot_first(cmd_first_q),
        .slot_key(cmd_key_q),
        .slot_word(cmd_word_q),
        .slot_tail(slot_tail),
        .slot_select(slot_select[0]),
        .handover(pair_handover[0]),
        .work_written(work_written[0]),
        .delete_written(delete_written[0]),
        .valid(pair_valid[0]),
        .key(stat_pair0_key),
        .done(stat_pair_done[0]),
        .tail(stat_pair_tail[0])
    );

    ism_pair_state u_pair1_state (
        .clk(clk),
        .rst(clear),
        .key_shift(key_shift),
        .word_shift(word_shift),
        .take(pair_take[1]),
        .take_key(take_key),
        .done_set(pair_done[1]),
        .tail_set(pair_tail[1]),
        .work_write(work_write[1]),
        .delete_write(delete_write[1]),
        .work_address(write_address),
        .delete_address(delete_address),
        .slot_valid(cmd_valid_q),
        .slot_first(cmd_first_q),
        .slot_key(cmd_key_q),
        .slot_word(cmd_word_q),
        .slot_tail(slot_tail),
        .slot_select(slot_select[1]),
        .handover(pair_handover[1]),
        .work_written(work_written[1]),
        .delete_written(delete_written[1]),
        .valid(pair_valid[1]),
        .key(stat_pair1_key),
        .done(stat_pair_done[1]),
        .tail(stat_pair_tail[1])
    );

    assign stat_pair_valid = pair_valid;

    // pair memories
    wire [1:0] work_enable = slot_work | work_write;
    wire [1:0] delete_enable = slot_delete | delete_write;
    wire [7:0] work0_address = slot_select[0] ? cmd_word_q : write_address;
    wire [7:0] work1_address = slot_select[1] ? cmd_word_q : write_address;
    wire [7:0] delete0_address = slot_select[0] ? cmd_word_q : delete_address;
    wire [7:0] delete1_address = slot_select[1] ? cmd_word_q : delete_address;

    wire [255:0] work0_data;
    wire [255:0] work1_data;
    wire [255:0] delete0_data;
    wire [255:0] delete1_data;

    ism_sram_256x128 u_pair0_work_lo (
        .clk(clk),
        .ce(work_enable[0]),
        .we(work_write[0]),
        .addr(work0_address),
        .wdata(write_data[127:0]),
        .rdata(work0_data[127:0])
    );

    ism_sram_256x128 u_pair0_work_hi (
        .clk(clk),
        .ce(work_enable[0]),
        .we(work_write[0]),
        .addr(work0_address),
        .wdata(write_data[255:128]),
        .rdata(work0_data[255:128])
    );

    ism_sram_256x128 u_pair0_del_lo (
        .clk(clk),
        .ce(delete_enable[0]),
        .we(delete_write[0]),
        .addr(delete0_address),
        .wdata(delete_data[127:0]),
        .rdata(delete0_data[127:0])
    );

    ism_sram_256x128 u_pair0_del_hi (
        .clk(clk),
        .ce(delete_enable[0]),
        .we(delete_write[0]),
        .addr(delete0_address),
        .wdata(delete_data[255:128]),
        .rdata(delete0_data[255:128])
    );

    ism_sram_256x128 u_pair1_work_lo (
        .clk(clk),
        .ce(work_enable[1]),
        .we(work_write[1]),
        .addr(work1_address),
        .wdata(write_data[127:0]),
        .rdata(work1_data[127:0])
    );

    ism_sram_256x128 u_pair1_work_hi (
        .clk(clk),
        .ce(work_enable[1]),
        .we(work_write[1]),
        .addr(work1_address),
        .wdata(write_data[255:128]),
        .rdata(work1_data[255:128])
    );

    ism_sram_256x128 u_pair1_del_lo (
        .clk(clk),
        .ce(delete_enable[1]),
        .we(delete_write[1]),
        .addr(delete1_address),
        .wdata(delete_data[127:0]),
        .rdata(delete1_data[127:0])
    );

    ism_sram_256x128 u_pair1_del_hi (
        .clk(clk),
        .ce(delete_enable[1]),
        .we(delete_write[1]),
        .addr(delete1_address),
        .wdata(delete_data[255:128]),
        .rdata(delete1_data[255:128])
    );

    // never a read and a write of one pair in the same cycle
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(slot_select[0] && (work_write[0] || delete_write[0])));
            assert (!(slot_select[1] && (work_write[1] || delete_write[1])));
        end
    end

    // aligner
    ism_aligner u_aligner (
        .clk(clk),
        .rst(rst),
        .clear(cmd_clear_q),
        .bit_shift(bit_shift),
        .slot_valid(cmd_valid_q),
        .slot_first(cmd_first_q),
        .slot_key(cmd_key_q),
        .slot_work(slot_work),
        .slot_delete(slot_delete),
        .work0_data(work0_data),
        .work1_data(work1_data),
        .delete0_data(delete0_data),
        .delete1_data(delete1_data),
        .word_data(word_data)
    );

    assign scan_out = 8'd0;

endmodule
