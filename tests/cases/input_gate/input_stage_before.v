module input_stage_before (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         lane_ready,
    input  wire [511:0] s_axis_tdata,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         ready,
    input  wire [127:0] base_value,
    output wire [127:0] work_base,
    input  wire         end_done,
    output wire         busy,
    input  wire [3:0]   in_credit,
    output wire [3:0]   in_valid,
    output wire [3:0]   in_header,
    output wire [511:0] sent_data,
    output wire [3:0]   push,
    output wire [16:0]  push_key,
    output wire [32:0]  last_address,
    output wire [1:0]   last_segment,
    output wire         last_posting,
    output wire         last_valid,
    output wire [3:0]   ended,
    output wire [3:0]   delete_only,
    output wire [67:0]  delete_key,
    output wire         order_error,
    output wire         frame_error,
    input  wire [3:0]   lane_rst,
    output wire [3:0]   lane_write,
    output wire [511:0] lane0_beat,
    output wire [511:0] lane1_beat,
    output wire [511:0] lane2_beat,
    output wire [511:0] lane3_beat
);

    wire [511:0] in_data;

    ism_input_stage_before u_stage (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .lane_ready(lane_ready),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tvalid(s_axis_tvalid),
        .ready(ready),
        .base_value(base_value),
        .work_base(work_base),
        .end_done(end_done),
        .busy(busy),
        .in_credit(in_credit),
        .in_valid(in_valid),
        .in_header(in_header),
        .in_data(in_data),
        .push(push),
        .push_key(push_key),
        .last_address(last_address),
        .last_segment(last_segment),
        .last_posting(last_posting),
        .last_valid(last_valid),
        .ended(ended),
        .delete_only(delete_only),
        .delete_key(delete_key),
        .order_error(order_error),
        .frame_error(frame_error)
    );

    assign sent_data = (|in_valid) ? in_data : 512'd0;

    lane_capture u_lane0 (
        .clk(clk),
        .rst(lane_rst[0]),
        .in_valid(in_valid[0]),
        .in_data(in_data),
        .write(lane_write[0]),
        .write_beat(lane0_beat)
    );

    lane_capture u_lane1 (
        .clk(clk),
        .rst(lane_rst[1]),
        .in_valid(in_valid[1]),
        .in_data(in_data),
        .write(lane_write[1]),
        .write_beat(lane1_beat)
    );

    lane_capture u_lane2 (
        .clk(clk),
        .rst(lane_rst[2]),
        .in_valid(in_valid[2]),
        .in_data(in_data),
        .write(lane_write[2]),
        .write_beat(lane2_beat)
    );

    lane_capture u_lane3 (
        .clk(clk),
        .rst(lane_rst[3]),
        .in_valid(in_valid[3]),
        .in_data(in_data),
        .write(lane_write[3]),
        .write_beat(lane3_beat)
    );

endmodule
