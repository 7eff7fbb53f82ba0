module ism_loader_merge #(
    parameter ENTRIES = 16
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    op_valid,
    input  wire [1:0]              op_kind,
    input  wire [3:0]              op_tag,
    input  wire                    op_flush,
    input  wire [1:0]              op_groups,
    input  wire                    op_keep,
    input  wire                    op_final,
    input  wire [7:0]              op_word_x,
    input  wire [7:0]              op_word_y,
    input  wire [7:0]              op_word_z,
    input  wire [16*ENTRIES-1:0]   op_rows_x,
    input  wire [16*ENTRIES-1:0]   op_columns,
    input  wire [4*ENTRIES-1:0]    op_rows,
    input  wire [ENTRIES-1:0]      op_mask_y,
    input  wire [ENTRIES-1:0]      op_mask_z,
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
    output wire [3:0]              push1_tag,
    output wire [7:0]              push1_word,
    output wire [255:0]            push1_data,
    output wire                    push2_valid,
    output wire [3:0]              push2_tag,
    output wire [7:0]              push2_word,
    output wire [255:0]            push2_data
);

    localparam KIND_RUN = 2'd1;
    localparam KIND_BITMAP = 2'd3;

    reg  [7:0]   open_word;
    reg  [255:0] open_bits;
    wire [255:0] group_x;
    wire [255:0] group_y;
    wire [255:0] group_z;
    reg  [255:0] run_bits;
    reg  [15:0]  low_above;
    reg  [15:0]  high_below;

    reg  [ENTRIES-1:0] row_x [0:15];
    reg  [ENTRIES-1:0] row_y [0:15];
    reg  [ENTRIES-1:0] row_z [0:15];
    reg  [ENTRIES-1:0] column [0:15];

    integer entry;
    integer row;
    integer col;

    // the second and third groups' rows are decoded here, because the
    // gather stage decodes only the first
    always @(*) begin
        for (row = 0; row < 16; row = row + 1) begin
            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
                row_x[row][entry] = op_rows_x[16 * entry + row];
                row_y[row][entry] = op_mask_y[entry] & (op_rows[4 * entry +: 4] == row);
                row_z[row][entry] = op_mask_z[entry] & (op_rows[4 * entry +: 4] == row);
            end
        end
        for (col = 0; col < 16; col = col + 1) begin
            for (entry = 0; entry < ENTRIES; entry = entry + 1)
                column[col][entry] = op_columns[16 * entry + col];
        end
    end

    genvar bit_row;
    genvar bit_col;

    generate
        for (bit_row = 0; bit_row < 16; bit_row = bit_row + 1) begin : gather_row
            for (bit_col = 0; bit_col < 16; bit_col = bit_col + 1) begin : gather_col
                assign group_x[16 * bit_row + bit_col] = |(row_x[bit_row] & column[bit_col]);
                assign group_y[16 * bit_row + bit_col] = |(row_y[bit_row] & column[bit_col]);
                assign group_z[16 * bit_row + bit_col] = |(row_z[bit_row] & column[bit_col]);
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

    // finished words in order: the open word when the first group starts a
    // new one, then each group that is not kept open. The container's last
    // word carries the last posting word flag.
    wire [255:0] bits_x = (op_kind == KIND_RUN) ? run_bits : group_x;
    wire [255:0] merged = (op_flush ? 256'd0 : open_bits) | bits_x;
    wire         bitmap = op_kind == KIND_BITMAP;
    wire         flush_push = op_flush & open;
    wire         done_x = ~(op_keep & (op_groups == 2'd1));
    wire         done_y = op_groups[1] & ~(op_keep & (op_groups == 2'd2));
    wire         done_z = (op_groups == 2'd3) & ~op_keep;
    wire         valid1 = flush_push ? done_x : done_y;
    wire         valid2 = flush_push ? done_y : done_z;
    wire         posting_last = ~op_tag[1] & op_final;

    assign push0_valid = op_valid & (bitmap | flush_push | done_x);
    assign push0_tag = bitmap ? {op_tag[3:1], 1'b0} : {op_tag[3:1], posting_last & ~flush_push & ~valid1};
    assign push0_word = (bitmap | ~flush_push) ? op_word_x : open_word;
    assign push0_data = bitmap ? op_bitmap_even : flush_push ? open_bits : merged;
    assign push1_valid = op_valid & (bitmap | valid1);
    assign push1_tag = bitmap ? op_tag : {op_tag[3:1], posting_last & ~valid2};
    assign push1_word = bitmap ? {op_word_x[7:1], 1'b1} : flush_push ? op_word_x : op_word_y;
    assign push1_data = bitmap ? op_bitmap_odd : flush_push ? merged : group_y;
    assign push2_valid = op_valid & ~bitmap & valid2;
    assign push2_tag = {op_tag[3:1], posting_last};
    assign push2_word = flush_push ? op_word_y : op_word_z;
    assign push2_data = flush_push ? group_y : group_z;

    // the word kept open is the step's last group
    always @(posedge clk) begin
        if (rst)
            open <= 1'b0;
        else if (op_valid)
            open <= ~bitmap & op_keep;
    end

    always @(posedge clk) begin
        if (op_valid && !bitmap && op_keep) begin
            case (op_groups)
                2'd3: begin
                    open_word <= op_word_z;
                    open_bits <= group_z;
                end
                2'd2: begin
                    open_word <= op_word_y;
                    open_bits <= group_y;
                end
                default: begin
                    open_word <= op_word_x;
                    open_bits <= merged;
                end
            endcase
        end
    end

endmodule
