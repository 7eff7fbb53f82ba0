module lane_capture (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire [511:0] in_data,
    output reg          write,
    output wire [511:0] write_beat
);

    // input registers of ism_lane
    reg [511:0] in_data_q;

    always @(posedge clk) begin
        in_data_q <= in_data;
    end

    always @(posedge clk) begin
        if (rst)
            write <= 1'b0;
        else
            write <= in_valid;
    end

    // the lane buffer stores in_data_q only when it writes
    assign write_beat = write ? in_data_q : 512'd0;

endmodule
