module merge_flag_read (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         slot_valid,
    input  wire         slot_first,
    input  wire         slot_last,
    input  wire [7:0]   slot_word,
    input  wire         slot_buffer,
    input  wire         slot_clear,
    input  wire [255:0] lane0_word,
    input  wire [255:0] lane1_word,
    input  wire [255:0] lane2_word,
    input  wire [255:0] lane3_word
);

    wire         merged_valid;
    wire [255:0] merged_data;
    wire         merged_nonzero;

    ism_merge u_merge (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .slot_valid(slot_valid),
        .slot_first(slot_first),
        .slot_last(slot_last),
        .slot_word(slot_word),
        .slot_buffer(slot_buffer),
        .slot_clear(slot_clear),
        .lane0_word(lane0_word),
        .lane1_word(lane1_word),
        .lane2_word(lane2_word),
        .lane3_word(lane3_word),
        .merged_valid(merged_valid),
        .merged_first(),
        .merged_last(),
        .merged_word(),
        .merged_buffer(),
        .merged_clear(),
        .merged_data(merged_data),
        .merged_nonzero(merged_nonzero),
        .write_ahead()
    );

    always @* begin
        if (merged_valid)
            assert (merged_nonzero == |merged_data);
    end

endmodule
