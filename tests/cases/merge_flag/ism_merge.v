module ism_merge (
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
    input  wire [255:0] lane3_word,
    output wire         merged_valid,
    output wire         merged_first,
    output wire         merged_last,
    output wire [7:0]   merged_word,
    output wire         merged_buffer,
    output wire         merged_clear,
    output reg  [255:0] merged_data,
    output reg  [1:0]   write_ahead
);

    // top copy of the slot path, edges -2 to 5
    reg [7:0]  track_valid;
    reg [7:0]  track_clear;
    reg [7:0]  track_first;
    reg [7:0]  track_last;
    reg [7:0]  track_buffer;
    reg [63:0] track_word;

    always @(posedge clk) begin
        if (rst) begin
            track_valid <= 8'd0;
            track_clear <= 8'd0;
        end else begin
            track_valid <= {track_valid[6:0], slot_valid};
            track_clear <= {track_clear[6:0], slot_clear};
        end
    end

    always @(posedge clk) begin
        track_first <= {track_first[6:0], slot_first};
        track_last <= {track_last[6:0], slot_last};
        track_buffer <= {track_buffer[6:0], slot_buffer};
        track_word <= {track_word[55:0], slot_word};
    end

    // buffer written two edges after this cycle, for the encoder to keep off its port
    always @(posedge clk) begin
        if (rst)
            write_ahead <= 2'b00;
        else
            write_ahead <= {track_valid[5] & track_buffer[5], track_valid[5] & ~track_buffer[5]};
    end

    // merge input registers, edge 4
    wire       input_clk;
    reg [255:0] input0;
    reg [255:0] input1;
    reg [255:0] input2;
    reg [255:0] input3;

    ism_clock_gate u_input_gate (
        .clk(clk),
        .enable(track_valid[5]),
        .scan_en(scan_en),
        .gclk(input_clk)
    );

    always @(posedge input_clk) begin
        input0 <= lane0_word;
        input1 <= lane1_word;
        input2 <= lane2_word;
        input3 <= lane3_word;
    end

    // merged word, edge 5
    wire merged_clk;

    ism_clock_gate u_merged_gate (
        .clk(clk),
        .enable(track_valid[6]),
        .scan_en(scan_en),
        .gclk(merged_clk)
    );

    always @(posedge merged_clk) begin
        merged_data <= input0 | input1 | input2 | input3;
    end

    assign merged_valid = track_valid[7];
    assign merged_first = track_first[7];
    assign merged_last = track_last[7];
    assign merged_word = track_word[63:56];
    assign merged_buffer = track_buffer[7];
    assign merged_clear = track_clear[7];

endmodule
