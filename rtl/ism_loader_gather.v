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
    output reg                     op_several,
    output reg                     op_keep,
    output reg                     op_final,
    output reg                     op_window,
    output reg  [7:0]              op_word_first,
    output reg  [7:0]              op_word_last,
    output reg  [16*ENTRIES-1:0]   op_entries,
    output reg  [ENTRIES-1:0]      op_change,
    output reg  [ENTRIES-1:0]      op_mask_first,
    output reg  [ENTRIES-1:0]      op_mask_last,
    output reg  [ENTRIES-1:0]      op_finish,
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
    reg  [ENTRIES-1:0]     item_entry_valid;
    reg  [ENTRIES-1:0]     item_change_flags;
    reg                    item_first;
    reg  [7:0]             run_word;

    integer step;
    integer entry;

    // groups of the window: a change flag after the first entry opens a
    // group. The saturating prefix count marks the entries at or after the
    // first and the second flag, and the suffix OR the entries before the
    // last flag.
    wire [ENTRIES-1:0] later_change = item_change_flags & {{(ENTRIES - 1){1'b1}}, 1'b0};
    reg  [ENTRIES-1:0] upto_first;
    reg  [ENTRIES-1:0] upto_second;
    reg  [ENTRIES-1:0] carry_first;
    reg  [ENTRIES-1:0] carry_second;
    reg  [ENTRIES-1:0] change_after;

    always @(*) begin
        upto_first = later_change;
        upto_second = {ENTRIES{1'b0}};
        for (step = 1; step < ENTRIES; step = step * 2) begin
            carry_first = upto_first << step;
            carry_second = upto_second << step;
            upto_second = upto_second | carry_second | (upto_first & carry_first);
            upto_first = upto_first | carry_first;
        end
        change_after = later_change >> 1;
        for (step = 1; step < ENTRIES; step = step * 2)
            change_after = change_after | (change_after >> step);
    end

    wire has_first = |later_change;
    wire has_second = upto_second[ENTRIES-1];
    wire [ENTRIES-1:0] mask_first = item_entry_valid & ~upto_first;
    wire [ENTRIES-1:0] mask_last = item_entry_valid & ~change_after;

    // run segment
    wire [15:0] run_start = item_entries[15:0];
    wire [15:0] run_end = item_entries[31:16];
    wire        run_last = run_word == run_end[15:8];

    // An array window is taken in one step. Its first group either joins
    // the open word, which is then finished unless the window has one group
    // and the container goes on, or starts a new word, and the open word is
    // finished alone. Every later group but the last is finished too, and
    // the last stays open unless the container ends here. The finished open
    // word leaves as a word of its own and the other finished groups as one
    // window item.
    wire kind_array = item_kind == KIND_ARRAY;
    wire item_final = item_tag[0];
    wire open_now = op_valid ? op_keep : open;
    wire flush = ~item_first | item_change_flags[0];
    wire finish = kind_array | run_last;
    wire keep = finish & ~item_final;
    wire push_open = kind_array ? (flush ? open_now : has_first | item_final) : flush & open_now;
    wire push_window = kind_array ? (flush ? has_first | item_final : has_second | (has_first & item_final)) : ~keep;
    wire advance = item_valid & room;

    wire [ENTRIES-1:0] closing = flush ? item_entry_valid : item_entry_valid & upto_first;
    wire [ENTRIES-1:0] finish_mask = item_final ? closing : closing & ~mask_last;

    // Places the step may take in the queue, for its room. A window with a
    // second group counts a window item even when that group merely stays
    // open, so that no prefix count of its flags sits in front of the room.
    wire may_push_window = kind_array ? has_first | (flush & item_final) : ~keep;

    assign step_words = {1'b0, push_open} + {1'b0, may_push_window};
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

    // A bitmap beat comes only while no item is held, so its odd word waits
    // in the entry field for the merge stage where that field is wide enough.
    localparam EVEN_SHARED = 16 * ENTRIES >= 256;
    wire [1023:0] beat_field = {512'd0, bitmap_data};
    wire [1023:0] odd_field = {768'd0, bitmap_data[511:256]};

    always @(posedge clk) begin
        if (EVEN_SHARED && bitmap_load)
            item_entries <= odd_field[16*ENTRIES-1:0];
        else if (load && accept)
            item_entries <= load_entries;
    end

    always @(posedge clk) begin
        if (load && accept) begin
            item_kind <= load_kind;
            item_tag <= load_tag;
            item_entry_valid <= load_valid;
            item_change_flags <= load_change;
            item_first <= 1'b1;
            run_word <= load_entries[15:8];
        end else if (advance) begin
            item_first <= 1'b0;
            run_word <= run_word + 8'd1;
        end
    end

    // first and last word of the window
    reg [7:0] word_first;
    reg [7:0] word_last;
    wire [ENTRIES-1:0] last_entry = item_entry_valid & ~(item_entry_valid >> 1);

    always @(*) begin
        word_first = item_entries[15:8];
        word_last = 8'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1)
            word_last = word_last | ({8{last_entry[entry]}} & item_entries[16 * entry + 8 +: 8]);
    end

    wire [7:0] run_low = item_first ? run_start[7:0] : 8'h00;
    wire [7:0] run_high = run_last ? run_end[7:0] : 8'hff;

    // the operation's entry field carries the even word and the item's the
    // odd one, and a register of its own carries the beat below 16 entries
    generate
        if (EVEN_SHARED) begin : beat_fields
            assign op_bitmap_even = op_entries[255:0];
            assign op_bitmap_odd = item_entries[255:0];
        end else begin : beat_register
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
        op_several <= has_first;
        op_keep <= ~bitmap_load & keep;
        op_final <= ~bitmap_load & finish & item_final;
        op_window <= ~bitmap_load & kind_array & push_window;
        op_word_first <= bitmap_load ? bitmap_word : kind_array ? word_first : run_word;
        op_word_last <= kind_array ? word_last : run_word;
        op_entries <= (EVEN_SHARED && bitmap_load) ? beat_field[16*ENTRIES-1:0] : item_entries;
        op_change <= later_change;
        op_mask_first <= mask_first;
        op_mask_last <= mask_last;
        op_finish <= finish_mask;
        op_run_low <= run_low;
        op_run_high <= run_high;
    end

endmodule
