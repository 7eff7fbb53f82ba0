module ism_loader_gather #(
    parameter ENTRIES = 16
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    room,
    input  wire                    load,
    input  wire [1:0]              load_kind,
    input  wire [3:0]              load_tag,
    input  wire [16*ENTRIES-1:0]   load_entries,
    input  wire [ENTRIES-1:0]      load_valid,
    input  wire [ENTRIES-1:0]      load_change,
    output wire                    accept,
    output wire                    busy,
    output reg                     op_valid,
    output reg  [1:0]              op_kind,
    output reg  [3:0]              op_tag,
    output reg                     op_flush,
    output reg                     op_close,
    output reg                     op_final,
    output reg  [7:0]              op_word_x,
    output reg  [7:0]              op_word_y,
    output reg  [16*ENTRIES-1:0]   op_rows_x,
    output reg  [16*ENTRIES-1:0]   op_columns,
    output reg  [4*ENTRIES-1:0]    op_rows,
    output reg  [ENTRIES-1:0]      op_mask_y,
    output reg  [7:0]              op_run_low,
    output reg  [7:0]              op_run_high
);

    localparam KIND_ARRAY = 2'd0;
    localparam KIND_RUN = 2'd1;
    localparam KIND_CLOSE = 2'd2;

    reg                    item_valid;
    reg  [1:0]             item_kind;
    reg  [3:0]             item_tag;
    reg  [16*ENTRIES-1:0]  item_entries;
    reg  [ENTRIES-1:0]     live;
    reg  [ENTRIES-1:0]     unconsumed;
    reg                    item_first;
    reg                    item_change;
    reg  [7:0]             run_word;

    reg  [ENTRIES-1:0]     upto_first;
    reg  [ENTRIES-1:0]     upto_second;
    reg  [7:0]             word_x;
    reg  [7:0]             word_y;
    reg  [16*ENTRIES-1:0]  rows_x;
    reg  [16*ENTRIES-1:0]  columns;
    reg  [4*ENTRIES-1:0]   rows;

    integer step;
    integer entry;
    integer code;

    // word gather loop: live holds the change flags still ahead of the first
    // unconsumed entry, and a cycle takes entries up to the second of them
    always @(*) begin
        upto_first = live;
        for (step = 1; step < ENTRIES; step = step * 2)
            upto_first = upto_first | (upto_first << step);
    end

    wire [ENTRIES-1:0] before_first = upto_first << 1;
    wire [ENTRIES-1:0] second = live & before_first;

    always @(*) begin
        upto_second = second;
        for (step = 1; step < ENTRIES; step = step * 2)
            upto_second = upto_second | (upto_second << step);
    end

    wire [ENTRIES-1:0] before_second = upto_second << 1;

    // a window ends when at most one change flag is left; the test is a
    // balanced tree beside the pick, not behind it
    reg [31:0] tree_any;
    reg [31:0] tree_many;

    always @(*) begin
        tree_any = 32'd0;
        tree_any[ENTRIES-1:0] = live;
        tree_many = 32'd0;
        for (step = 16; step >= 1; step = step / 2) begin
            for (entry = 0; entry < step; entry = entry + 1) begin
                tree_many[entry] = tree_many[2 * entry] | tree_many[2 * entry + 1] | (tree_any[2 * entry] & tree_any[2 * entry + 1]);
                tree_any[entry] = tree_any[2 * entry] | tree_any[2 * entry + 1];
            end
        end
    end

    wire array_last = ~tree_many[0];

    // run segment
    wire [15:0] run_start = item_entries[15:0];
    wire [15:0] run_end = item_entries[31:16];
    wire        run_last = run_word == run_end[15:8];

    // item handshake. The container's last item (tag bit 0) closes its last
    // word in its own operation when that word is the item's first group;
    // when the last step also opens a second group, a close operation follows
    // in the next cycle with room, which takes no item, and the next item
    // loads in that cycle.
    wire kind_array = item_kind == KIND_ARRAY;
    wire kind_run = item_kind == KIND_RUN;
    wire advance = item_valid & room;
    wire finish = kind_array ? array_last : run_last;
    wire item_done = advance & finish;
    wire item_final = item_tag[0];
    wire open_second = kind_array & tree_any[0];
    reg  close_pending;

    assign accept = (~item_valid | (item_done & ~(item_final & open_second))) & (~close_pending | room);
    assign busy = item_valid | close_pending;

    always @(posedge clk) begin
        if (rst) begin
            item_valid <= 1'b0;
            close_pending <= 1'b0;
        end else begin
            if (load && accept)
                item_valid <= 1'b1;
            else if (item_done)
                item_valid <= 1'b0;
            if (item_done && item_final && open_second)
                close_pending <= 1'b1;
            else if (room)
                close_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load && accept) begin
            item_kind <= load_kind;
            item_tag <= load_tag;
            item_entries <= load_entries;
            live <= load_change & {{(ENTRIES - 1){1'b1}}, 1'b0};
            unconsumed <= load_valid;
            item_first <= 1'b1;
            item_change <= load_change[0];
            run_word <= load_entries[15:8];
        end else if (advance) begin
            live <= live & before_second;
            unconsumed <= unconsumed & upto_second;
            item_first <= 1'b0;
            run_word <= run_word + 8'd1;
        end
    end

    // words of the two groups and their bit positions. The entries of the
    // closing group are decoded here to a row and a column of the word, so
    // that the merge stage only ANDs and ORs them.
    wire [ENTRIES-1:0] first_entry = unconsumed & ~(unconsumed << 1);
    wire [ENTRIES-1:0] first_change = live & ~before_first;
    wire [ENTRIES-1:0] mask_x = unconsumed & ~upto_first;

    always @(*) begin
        word_x = 8'd0;
        word_y = 8'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            word_x = word_x | ({8{first_entry[entry]}} & item_entries[16 * entry + 8 +: 8]);
            word_y = word_y | ({8{first_change[entry]}} & item_entries[16 * entry + 8 +: 8]);
            rows[4 * entry +: 4] = item_entries[16 * entry + 4 +: 4];
            for (code = 0; code < 16; code = code + 1) begin
                rows_x[16 * entry + code] = mask_x[entry] & (item_entries[16 * entry + 4 +: 4] == code);
                columns[16 * entry + code] = item_entries[16 * entry +: 4] == code;
            end
        end
    end

    wire [7:0] run_low = item_first ? run_start[7:0] : 8'h00;
    wire [7:0] run_high = run_last ? run_end[7:0] : 8'hff;

    // operation for the merge stage
    always @(posedge clk) begin
        if (rst)
            op_valid <= 1'b0;
        else
            op_valid <= advance | (close_pending & room);
    end

    always @(posedge clk) begin
        op_kind <= close_pending ? KIND_CLOSE : item_kind;
        op_tag <= item_tag;
        op_flush <= close_pending | ~item_first | item_change;
        op_close <= ~close_pending & open_second;
        op_final <= ~close_pending & item_final & finish & ~open_second;
        op_word_x <= kind_array ? word_x : run_word;
        op_word_y <= word_y;
        op_rows_x <= rows_x;
        op_columns <= columns;
        op_rows <= rows;
        op_mask_y <= unconsumed & upto_first & ~upto_second;
        op_run_low <= run_low;
        op_run_high <= run_high;
    end

endmodule
