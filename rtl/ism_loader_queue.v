module ism_loader_queue #(
    parameter ENTRIES = 16,
    parameter SLOTS = 12
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire [7:0]              word_shift,
    input  wire                    push0_valid,
    input  wire [3:0]              push0_tag,
    input  wire [7:0]              push0_word,
    input  wire [255:0]            push0_data,
    input  wire                    push1_valid,
    input  wire                    push1_window,
    input  wire [3:0]              push1_tag,
    input  wire [7:0]              push1_word,
    input  wire [255:0]            push1_data,
    input  wire [16*ENTRIES-1:0]   push1_entries,
    input  wire [ENTRIES-1:0]      push1_change,
    input  wire [ENTRIES-1:0]      push1_finish,
    input  wire                    pop,
    output reg                     head_valid,
    output reg  [2:0]              head_tag,
    output reg  [7:0]              head_word,
    output reg  [255:0]            head_data,
    input  wire                    delete_pop,
    input  wire                    delete_waits,
    output reg                     delete_valid,
    output reg  [1:0]              delete_index,
    output reg  [7:0]              delete_word,
    output reg  [255:0]            delete_data,
    output reg                     parked,
    output reg  [1:0]              parked_index,
    output reg  [4:0]              count,
    output wire                    empty
);

    // A slot holds a finished word (address and data) or a window item
    // (entries, change flags and the entries of the groups that it finishes).
    localparam ITEM = 18 * ENTRIES;
    localparam BODY = ITEM > 256 ? ITEM : 256;
    localparam WIDTH = BODY + 13;

    reg [WIDTH-1:0] slot [0:SLOTS-1];
    reg [SLOTS-1:0] write_select;
    reg [SLOTS-1:0] read_select;

    integer index;

    wire [BODY-1:0] word_body0 = push0_data;
    wire [BODY-1:0] word_body1 = push1_data;
    wire [BODY-1:0] item_body1 = {push1_finish, push1_change, push1_entries};
    wire [WIDTH-1:0] entry0 = {1'b0, push0_tag, push0_word + word_shift, word_body0};
    wire [WIDTH-1:0] entry1 = {push1_window, push1_tag, push1_word + word_shift, push1_window ? item_body1 : word_body1};

    // one-hot pointers over the slots. push1 lands behind push0 when both
    // come, and each slot takes its push straight from the select.
    wire [SLOTS-1:0] write_one = {write_select[SLOTS-2:0], write_select[SLOTS-1]};
    wire [SLOTS-1:0] write_two = {write_select[SLOTS-3:0], write_select[SLOTS-1:SLOTS-2]};
    wire [SLOTS-1:0] take0 = {SLOTS{push0_valid}} & write_select;
    wire             direct;
    wire             ring1 = push1_valid & ~direct;
    wire [SLOTS-1:0] take1 = {SLOTS{ring1}} & (push0_valid ? write_one : write_select);
    wire [1:0]       pushes = {1'b0, push0_valid} + {1'b0, ring1};

    always @(posedge clk) begin
        for (index = 0; index < SLOTS; index = index + 1) begin
            if (take0[index])
                slot[index] <= entry0;
            else if (take1[index])
                slot[index] <= entry1;
        end
    end

    // front slot
    reg [WIDTH-1:0] front;

    always @(*) begin
        front = {WIDTH{1'b0}};
        for (index = 0; index < SLOTS; index = index + 1)
            front = front | ({WIDTH{read_select[index]}} & slot[index]);
    end

    wire                  occupied = count != 5'd0;
    wire                  head_window = front[WIDTH-1];
    wire [3:0]            stored_tag = front[WIDTH-2 -: 4];
    wire [7:0]            stored_word = front[WIDTH-6 -: 8];
    wire                  front_delete = stored_tag[1];

    // A delete window item is parked in a register of its own and built
    // into the delete head from there, so that posting places reach the head
    // register in the same cycles and both memories of the pair are written
    // side by side. Other items are built from the front.
    reg  [ITEM-1:0]    parked_item;
    reg  [ENTRIES-1:0] parked_built;
    reg  [4:0]         deletes_held;

    // the builder serves the parked item unless its key still waits for its
    // pair, so that a posting item of the key before is never held up by it
    wire parked_turn = parked & ~delete_waits;

    wire [ITEM-1:0]       item = parked_turn ? parked_item : front[ITEM-1:0];
    wire [16*ENTRIES-1:0] entries = item[16*ENTRIES-1:0];
    wire [ENTRIES-1:0]    change = item[17*ENTRIES-1 -: ENTRIES];
    wire [ENTRIES-1:0]    finish = item[18*ENTRIES-1 -: ENTRIES];

    reg  [ENTRIES-1:0] built;
    reg  [ENTRIES-1:0] beyond;
    integer step;

    wire [ENTRIES-1:0] done_entries = parked_turn ? parked_built : built;
    wire [ENTRIES-1:0] rest = finish & ~done_entries;
    wire [ENTRIES-1:0] start = rest & ~(rest << 1);
    wire [ENTRIES-1:0] later = change & rest & ~start;

    always @(*) begin
        beyond = later;
        for (step = 1; step < ENTRIES; step = step * 2)
            beyond = beyond | (beyond << step);
    end

    wire [ENTRIES-1:0] group = rest & ~beyond;
    wire               group_last = ~|later;

    // word builder over the group's entries
    reg  [ENTRIES-1:0] row [0:15];
    reg  [ENTRIES-1:0] column [0:15];
    reg  [7:0]         group_word;
    wire [255:0]       group_bits;
    integer entry;
    integer code;

    always @(*) begin
        group_word = 8'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1)
            group_word = group_word | ({8{start[entry]}} & entries[16 * entry + 8 +: 8]);
        for (code = 0; code < 16; code = code + 1) begin
            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
                row[code][entry] = group[entry] & (entries[16 * entry + 4 +: 4] == code);
                column[code][entry] = entries[16 * entry +: 4] == code;
            end
        end
    end

    genvar bit_row;
    genvar bit_col;

    generate
        for (bit_row = 0; bit_row < 16; bit_row = bit_row + 1) begin : build_row
            for (bit_col = 0; bit_col < 16; bit_col = bit_col + 1) begin : build_col
                assign group_bits[16 * bit_row + bit_col] = |(row[bit_row] & column[bit_col]);
            end
        end
    endgenerate

    // posting places. The head word is a register, so that the write port
    // is driven from a flop. It takes the next word when it is empty or
    // written, and a window slot leaves after its last group. A posting item
    // waits while the builder serves the parked item.
    wire stored = occupied & ~front_delete & ~(head_window & parked_turn);
    wire advance = stored & (~head_valid | pop);
    wire leave = advance & (~head_window | group_last);

    // delete places at the front wait for the parked item, which is older
    wire delete_room = ~delete_valid | delete_pop;
    wire parked_advance = parked_turn & delete_room;
    wire parked_leave = parked_advance & group_last;
    wire delete_front = occupied & front_delete & ~parked & delete_room;
    wire delete_leave = delete_front & (~head_window | group_last);

    // An item parks straight from the merge stage when no delete place is
    // queued, so that it never stands at the front between two posting words.
    // Only a free register takes it, to keep the builder out of the slot
    // enables.
    wire push0_delete = push0_valid & push0_tag[1];
    wire push1_delete = push1_valid & push1_tag[1];

    assign direct = push1_delete & push1_window & ~push0_delete & (deletes_held == 5'd0) & ~parked;

    wire front_leave = leave | delete_leave;

    wire build = (advance | delete_front) & head_window;
    wire build_done = (leave | delete_leave) & head_window;

    always @(posedge clk) begin
        if (rst) begin
            write_select <= {{(SLOTS - 1){1'b0}}, 1'b1};
            read_select <= {{(SLOTS - 1){1'b0}}, 1'b1};
            count <= 5'd0;
            deletes_held <= 5'd0;
            built <= {ENTRIES{1'b0}};
            parked_built <= {ENTRIES{1'b0}};
            head_valid <= 1'b0;
            delete_valid <= 1'b0;
            parked <= 1'b0;
        end else begin
            if (ring1 && push0_valid)
                write_select <= write_two;
            else if (push0_valid || ring1)
                write_select <= write_one;
            if (front_leave)
                read_select <= {read_select[SLOTS-2:0], read_select[SLOTS-1]};
            count <= count + {3'b000, pushes} - {4'b0000, front_leave};
            deletes_held <= deletes_held + {4'b0000, push0_delete} + {4'b0000, push1_delete & ~direct}
                          - {4'b0000, front_leave & front_delete};
            if (build_done)
                built <= {ENTRIES{1'b0}};
            else if (build)
                built <= built | group;
            if (parked_leave)
                parked_built <= {ENTRIES{1'b0}};
            else if (parked_advance)
                parked_built <= parked_built | group;
            if (advance)
                head_valid <= 1'b1;
            else if (pop)
                head_valid <= 1'b0;
            if (parked_advance || delete_front)
                delete_valid <= 1'b1;
            else if (delete_pop)
                delete_valid <= 1'b0;
            if (direct)
                parked <= 1'b1;
            else if (parked_leave)
                parked <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            head_tag <= {stored_tag[3:2], stored_tag[0] & (~head_window | group_last)};
            head_word <= head_window ? group_word + word_shift : stored_word;
            head_data <= head_window ? group_bits : front[255:0];
        end
    end

    always @(posedge clk) begin
        if (direct) begin
            parked_index <= push1_tag[3:2];
            parked_item <= item_body1[ITEM-1:0];
        end
    end

    always @(posedge clk) begin
        if (parked_advance) begin
            delete_index <= parked_index;
            delete_word <= group_word + word_shift;
            delete_data <= group_bits;
        end else if (delete_front) begin
            delete_index <= stored_tag[3:2];
            delete_word <= head_window ? group_word + word_shift : stored_word;
            delete_data <= head_window ? group_bits : front[255:0];
        end
    end

    assign empty = ~occupied & ~head_valid & ~delete_valid & ~parked;

endmodule
