module ism_loader_merge #(
    parameter ENTRIES = 16
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    op_valid,
    input  wire [1:0]              op_kind,
    input  wire [3:0]              op_tag,
    input  wire                    op_flush,
    input  wire                    op_several,
    input  wire                    op_keep,
    input  wire                    op_final,
    input  wire                    op_window,
    input  wire [7:0]              op_word_first,
    input  wire [7:0]              op_word_last,
    input  wire [16*ENTRIES-1:0]   op_entries,
    input  wire [ENTRIES-1:0]      op_change,
    input  wire [ENTRIES-1:0]      op_mask_first,
    input  wire [ENTRIES-1:0]      op_mask_last,
    input  wire [ENTRIES-1:0]      op_finish,
    input  wire [7:0]              op_run_low,
    input  wire [7:0]              op_run_high,
    input  wire [255:0]            op_bitmap_even,
    input  wire [255:0]            op_bitmap_odd,
    output reg                     open,
    output wire                    push0_valid,
    output wire [3:0]              push0_tag,
    output wire [7:0]              push0_word,
    output wire [255:0]            push0_data,
    output wire                    push1_valid,
    output wire                    push1_window,
    output wire [3:0]              push1_tag,
    output wire [7:0]              push1_word,
    output wire [255:0]            push1_data,
    output wire [16*ENTRIES-1:0]   push1_entries,
    output wire [ENTRIES-1:0]      push1_change,
    output wire [ENTRIES-1:0]      push1_finish
);

    localparam KIND_ARRAY = 2'd0;
    localparam KIND_RUN = 2'd1;
    localparam KIND_BITMAP = 2'd3;

    reg  [7:0]   open_word;
    reg  [255:0] open_bits;
    wire [255:0] group_first;
    wire [255:0] group_last;
    reg  [255:0] run_bits;
    reg  [15:0]  low_above;
    reg  [15:0]  high_below;

    reg  [ENTRIES-1:0] row_first [0:15];
    reg  [ENTRIES-1:0] row_last [0:15];
    reg  [ENTRIES-1:0] column [0:15];

    integer entry;
    integer row;
    integer col;

    // two word builders: the window's first group, which may close the open
    // word, and its last group, which becomes the open word
    always @(*) begin
        for (row = 0; row < 16; row = row + 1) begin
            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
                row_first[row][entry] = op_mask_first[entry] & (op_entries[16 * entry + 4 +: 4] == row);
                row_last[row][entry] = op_mask_last[entry] & (op_entries[16 * entry + 4 +: 4] == row);
            end
        end
        for (col = 0; col < 16; col = col + 1) begin
            for (entry = 0; entry < ENTRIES; entry = entry + 1)
                column[col][entry] = op_entries[16 * entry +: 4] == col;
        end
    end

    genvar bit_row;
    genvar bit_col;

    generate
        for (bit_row = 0; bit_row < 16; bit_row = bit_row + 1) begin : gather_row
            for (bit_col = 0; bit_col < 16; bit_col = bit_col + 1) begin : gather_col
                assign group_first[16 * bit_row + bit_col] = |(row_first[bit_row] & column[bit_col]);
                assign group_last[16 * bit_row + bit_col] = |(row_last[bit_row] & column[bit_col]);
            end
        end
    endgenerate

    // run segment mask from its lowest and highest bit
    wire [7:0] run_low = op_run_low;
    wire [7:0] run_high = op_run_high;

    always @(*) begin
        for (col = 0; col < 16; col = col + 1) begin
            low_above[col] = col >= run_low[3:0];
            high_below[col] = col <= run_high[3:0];
        end
        for (row = 0; row < 16; row = row + 1) begin
            for (col = 0; col < 16; col = col + 1) begin
                run_bits[16 * row + col] = ((row > run_low[7:4]) | ((row == run_low[7:4]) & low_above[col]))
                                         & ((row < run_high[7:4]) | ((row == run_high[7:4]) & high_below[col]));
            end
        end
    end

    // push0 closes the open word, joined by the first group when that group
    // continues it. push1 carries the window item, a run segment's word
    // that does not stay open, or a bitmap beat's odd word.
    wire         array = op_kind == KIND_ARRAY;
    wire         bitmap = op_kind == KIND_BITMAP;
    wire [255:0] open_held = open ? open_bits : 256'd0;
    wire         join_last = ~op_flush & (~array | ~op_several);
    wire [255:0] last_bits = (array ? group_last : run_bits) | (join_last ? open_held : 256'd0);
    wire         posting_last = ~op_tag[1] & op_final;
    wire         close_open = array ? (op_flush ? open : op_several | op_final) : op_flush & open;
    wire         segment_done = (op_kind == KIND_RUN) & ~op_keep;

    assign push0_valid = op_valid & (bitmap | close_open);
    assign push0_tag = {op_tag[3:1], ~bitmap & posting_last & ~op_window & ~segment_done};
    assign push0_word = (bitmap | ~op_flush) ? op_word_first : open_word;
    assign push0_data = bitmap ? op_bitmap_even : open_held | (op_flush ? 256'd0 : group_first);
    assign push1_valid = op_valid & (bitmap | op_window | segment_done);
    assign push1_window = ~bitmap & op_window;
    assign push1_tag = bitmap ? op_tag : {op_tag[3:1], posting_last};
    assign push1_word = bitmap ? {op_word_first[7:1], 1'b1} : op_word_last;
    assign push1_data = bitmap ? op_bitmap_odd : last_bits;
    assign push1_entries = op_entries;
    assign push1_change = op_change;
    assign push1_finish = op_finish;

    always @(posedge clk) begin
        if (rst)
            open <= 1'b0;
        else if (op_valid)
            open <= ~bitmap & op_keep;
    end

    always @(posedge clk) begin
        if (op_valid && !bitmap && op_keep) begin
            open_word <= op_word_last;
            open_bits <= last_bits;
        end
    end

endmodule
