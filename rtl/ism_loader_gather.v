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
    input  wire                    bitmap_load,
    input  wire [3:0]              bitmap_tag,
    input  wire [7:0]              bitmap_word,
    input  wire [511:0]            bitmap_data,
    input  wire                    open,
    output wire                    accept,
    output wire                    busy,
    output wire [1:0]              step_words,
    output reg                     op_valid,
    output reg  [1:0]              op_kind,
    output reg  [3:0]              op_tag,
    output reg                     op_flush,
    output reg  [1:0]              op_groups,
    output reg                     op_keep,
    output reg                     op_final,
    output reg  [7:0]              op_word_x,
    output reg  [7:0]              op_word_y,
    output reg  [7:0]              op_word_z,
    output reg  [16*ENTRIES-1:0]   op_rows_x,
    output reg  [16*ENTRIES-1:0]   op_columns,
    output reg  [4*ENTRIES-1:0]    op_rows,
    output reg  [ENTRIES-1:0]      op_mask_y,
    output reg  [ENTRIES-1:0]      op_mask_z,
    output reg  [7:0]              op_run_low,
    output reg  [7:0]              op_run_high,
    output wire [255:0]            op_bitmap_even,
    output wire [255:0]            op_bitmap_odd
);

    localparam KIND_ARRAY = 2'd0;
    localparam KIND_RUN = 2'd1;
    localparam KIND_BITMAP = 2'd3;

    reg                    item_valid;
    reg  [1:0]             item_kind;
    reg  [3:0]             item_tag;
    reg  [16*ENTRIES-1:0]  item_entries;
    reg  [ENTRIES-1:0]     live;
    reg  [ENTRIES-1:0]     unconsumed;
    reg                    item_first;
    reg                    item_change;
    reg  [7:0]             run_word;

    reg  [7:0]             word_x;
    reg  [7:0]             word_y;
    reg  [7:0]             word_z;
    reg  [16*ENTRIES-1:0]  rows_x;
    reg  [16*ENTRIES-1:0]  columns;
    reg  [4*ENTRIES-1:0]   rows;

    integer step;
    integer entry;
    integer code;

    // live holds the change flags after the first unconsumed entry. A
    // saturating prefix count of them, in thermometer code, marks the
    // entries at or after the first, second and third flag.
    reg [ENTRIES-1:0] upto_first;
    reg [ENTRIES-1:0] upto_second;
    reg [ENTRIES-1:0] upto_third;
    reg [ENTRIES-1:0] carry_first;
    reg [ENTRIES-1:0] carry_second;
    reg [ENTRIES-1:0] carry_third;

    always @(*) begin
        upto_first = live;
        upto_second = {ENTRIES{1'b0}};
        upto_third = {ENTRIES{1'b0}};
        for (step = 1; step < ENTRIES; step = step * 2) begin
            carry_first = upto_first << step;
            carry_second = upto_second << step;
            carry_third = upto_third << step;
            upto_third = upto_third | carry_third | (upto_second & carry_first) | (upto_first & carry_second);
            upto_second = upto_second | carry_second | (upto_first & carry_first);
            upto_first = upto_first | carry_first;
        end
    end

    wire [ENTRIES-1:0] before_first = upto_first << 1;
    wire [ENTRIES-1:0] before_second = upto_second << 1;
    wire [ENTRIES-1:0] before_third = upto_third << 1;
    wire               has_first = upto_first[ENTRIES-1];
    wire               has_second = upto_second[ENTRIES-1];
    wire               has_third = upto_third[ENTRIES-1];

    // run segment
    wire [15:0] run_start = item_entries[15:0];
    wire [15:0] run_end = item_entries[31:16];
    wire        run_last = run_word == run_end[15:8];

    // A step takes up to three groups of the item, one word each, and
    // finishes the words that end inside it: the open word when the first
    // group starts a new one, and every group but the item's last, which
    // stays open for the next window unless the container ends here. A step
    // pushes three words at most, so a window that starts a new word takes
    // its third group only when that group is the last and stays open.
    wire kind_array = item_kind == KIND_ARRAY;
    wire item_final = item_tag[0];
    wire open_now = op_valid ? op_keep : open;
    wire flush = ~item_first | item_change;
    wire flush_push = flush & open_now;
    wire take_three = kind_array & has_second & (~flush_push | (~has_third & ~item_final));
    wire take_two = kind_array & has_first & ~take_three;
    wire finish = ~kind_array ? run_last :
                  take_three ? ~has_third :
                  take_two ? ~has_second : ~has_first;
    wire keep = finish & ~item_final;
    wire advance = item_valid & room;

    // words the step pushes, for the queue's room
    assign step_words = {1'b0, flush_push} + (take_three ? (keep ? 2'd2 : 2'd3) :
                                              take_two ? (keep ? 2'd1 : 2'd2) : {1'b0, ~keep});
    wire item_done = advance & finish;

    assign accept = ~item_valid | item_done;
    assign busy = item_valid;

    always @(posedge clk) begin
        if (rst)
            item_valid <= 1'b0;
        else if (load && accept)
            item_valid <= 1'b1;
        else if (item_done)
            item_valid <= 1'b0;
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
            if (take_three) begin
                live <= live & before_third;
                unconsumed <= unconsumed & upto_third;
            end else if (take_two) begin
                live <= live & before_second;
                unconsumed <= unconsumed & upto_second;
            end else begin
                live <= live & before_first;
                unconsumed <= unconsumed & upto_first;
            end
            item_first <= 1'b0;
            run_word <= run_word + 8'd1;
        end
    end

    // words of the three groups and their bit positions. The entries of the
    // first group are decoded here to a row and a column of the word, so
    // that the merge stage only ANDs and ORs them.
    wire [ENTRIES-1:0] first_entry = unconsumed & ~(unconsumed << 1);
    wire [ENTRIES-1:0] first_change = live & ~before_first;
    wire [ENTRIES-1:0] second_change = live & upto_second & ~before_second;
    wire [ENTRIES-1:0] mask_x = unconsumed & ~upto_first;

    always @(*) begin
        word_x = 8'd0;
        word_y = 8'd0;
        word_z = 8'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            word_x = word_x | ({8{first_entry[entry]}} & item_entries[16 * entry + 8 +: 8]);
            word_y = word_y | ({8{first_change[entry]}} & item_entries[16 * entry + 8 +: 8]);
            word_z = word_z | ({8{second_change[entry]}} & item_entries[16 * entry + 8 +: 8]);
            rows[4 * entry +: 4] = item_entries[16 * entry + 4 +: 4];
            for (code = 0; code < 16; code = code + 1) begin
                rows_x[16 * entry + code] = mask_x[entry] & (item_entries[16 * entry + 4 +: 4] == code);
                columns[16 * entry + code] = item_entries[16 * entry +: 4] == code;
            end
        end
    end

    wire [7:0] run_low = item_first ? run_start[7:0] : 8'h00;
    wire [7:0] run_high = run_last ? run_end[7:0] : 8'hff;

    // the row and column fields carry a bitmap beat where they are wide
    // enough, and a register of its own carries it below 16 entries
    localparam SHARED = 16 * ENTRIES >= 256;
    wire [511:0] odd_field = {256'd0, bitmap_data[511:256]};

    generate
        if (SHARED) begin : bitmap_fields
            assign op_bitmap_even = op_rows_x[255:0];
            assign op_bitmap_odd = op_columns[255:0];
        end else begin : bitmap_register
            reg [511:0] beat;

            always @(posedge clk)
                if (bitmap_load)
                    beat <= bitmap_data;

            assign op_bitmap_even = beat[255:0];
            assign op_bitmap_odd = beat[511:256];
        end
    endgenerate

    // operation for the merge stage. A bitmap beat passes through the
    // operation registers as its two words, so that it lands in the queue
    // behind the operations of the container before; the loader sends one
    // only while the gather stage is empty.
    always @(posedge clk) begin
        if (rst)
            op_valid <= 1'b0;
        else
            op_valid <= advance | bitmap_load;
    end

    always @(posedge clk) begin
        op_kind <= bitmap_load ? KIND_BITMAP : item_kind;
        op_tag <= bitmap_load ? bitmap_tag : item_tag;
        op_flush <= flush;
        op_groups <= take_three ? 2'd3 : take_two ? 2'd2 : 2'd1;
        op_keep <= ~bitmap_load & keep;
        op_final <= ~bitmap_load & finish & item_final;
        op_word_x <= bitmap_load ? bitmap_word : kind_array ? word_x : run_word;
        op_word_y <= word_y;
        op_word_z <= word_z;
        op_rows_x <= (SHARED && bitmap_load) ? bitmap_data[16*ENTRIES-1:0] : rows_x;
        op_columns <= (SHARED && bitmap_load) ? odd_field[16*ENTRIES-1:0] : columns;
        op_rows <= rows;
        op_mask_y <= unconsumed & upto_first & ~upto_second;
        op_mask_z <= unconsumed & upto_second & ~upto_third;
        op_run_low <= run_low;
        op_run_high <= run_high;
    end

endmodule
