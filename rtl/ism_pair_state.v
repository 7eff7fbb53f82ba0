module ism_pair_state (
    input  wire        clk,
    input  wire        rst,
    input  wire [15:0] key_shift,
    input  wire [7:0]  word_shift,
    input  wire        take,
    input  wire [15:0] take_key,
    input  wire        done_set,
    input  wire        tail_set,
    input  wire        work_write,
    input  wire        delete_write,
    input  wire [7:0]  work_address,
    input  wire [7:0]  delete_address,
    input  wire        slot_valid,
    input  wire        slot_first,
    input  wire [16:0] slot_key,
    input  wire [7:0]  slot_word,
    input  wire        slot_tail,
    output wire        slot_select,
    output wire        handover,
    output wire        work_written,
    output wire        delete_written,
    output reg         valid,
    output reg  [15:0] key,
    output reg         done,
    output reg         tail
);

    reg          armed;
    reg  [16:0]  head_key;
    reg  [16:0]  tail_key;
    reg  [255:0] work_flags;
    reg  [255:0] delete_flags;

    // the moved keys are registered from the held key, so a pair answers
    // slots from the second cycle after it takes a key
    always @(posedge clk) begin
        head_key <= {1'b0, key} + {1'b0, key_shift};
        tail_key <= {1'b0, key} + {1'b0, key_shift} + 17'd1;
    end

    wire active = valid & armed;

    // slot lookup
    assign slot_select = slot_valid & active & (slot_tail ? slot_key == tail_key : slot_key == head_key);
    assign work_written = work_flags[slot_word];
    assign delete_written = delete_flags[slot_word];

    // release after the last read, or when the slots have moved past the key.
    // With W = 0 the last read is head word 255, but the sequencer may still
    // need the pair's done and tail flags for its next choice, so the pair is
    // released at the next key's first slot, and the loader may take it in
    // that same cycle.
    wire last_read = (word_shift != 8'd0) & (slot_key == tail_key) & (slot_word == word_shift - 8'd1);
    wire passed = slot_first & (slot_key > tail_key);
    reg  read_out;

    assign handover = slot_valid & slot_first & active & read_out;

    wire free = slot_valid & active & (last_read | passed) | handover;

    always @(posedge clk) begin
        if (rst) begin
            valid <= 1'b0;
            armed <= 1'b0;
            read_out <= 1'b0;
            key <= 16'd0;
            done <= 1'b0;
            tail <= 1'b0;
        end else if (take) begin
            valid <= 1'b1;
            armed <= 1'b0;
            read_out <= 1'b0;
            key <= take_key;
            done <= 1'b0;
            tail <= 1'b0;
        end else if (free) begin
            valid <= 1'b0;
            armed <= 1'b0;
            read_out <= 1'b0;
            done <= 1'b0;
            tail <= 1'b0;
        end else if (valid) begin
            armed <= 1'b1;
            if (slot_select && word_shift == 8'd0 && slot_word == 8'd255)
                read_out <= 1'b1;
            if (done_set)
                done <= 1'b1;
            if (tail_set)
                tail <= 1'b1;
        end
    end

    // written flags by address, cleared when the pair takes a key. A flag is
    // set the cycle after its write, which no slot can reach first because
    // slots follow the reported progress.
    reg       flag_work;
    reg       flag_delete;
    reg [7:0] flag_work_address;
    reg [7:0] flag_delete_address;

    always @(posedge clk) begin
        if (rst) begin
            flag_work <= 1'b0;
            flag_delete <= 1'b0;
        end else begin
            flag_work <= work_write;
            flag_delete <= delete_write;
        end
        flag_work_address <= work_address;
        flag_delete_address <= delete_address;
    end

    always @(posedge clk) begin
        if (take) begin
            work_flags <= 256'd0;
            delete_flags <= 256'd0;
        end else begin
            if (flag_work)
                work_flags[flag_work_address] <= 1'b1;
            if (flag_delete)
                delete_flags[flag_delete_address] <= 1'b1;
        end
    end

endmodule
