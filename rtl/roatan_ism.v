module roatan_ism (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [511:0] s_axis_tdata,
    input  wire [63:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    output wire [511:0] m_axis_tdata,
    output wire [63:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [41:0]  scan_in,
    output wire [41:0]  scan_out
);

    // fabric reset
    wire rst_n_sync;
    wire rst;
    reg  lane_rst_n;

    ism_sync u_reset_sync (
        .clk(clk),
        .d(rst_n),
        .q(rst_n_sync)
    );

    assign rst = ~rst_n_sync;

    always @(posedge clk) begin
        lane_rst_n <= rst_n_sync;
    end

    // register port
    wire         request_level;
    wire         acknowledge_level;
    wire         held_we;
    wire [7:0]   held_addr;
    wire [31:0]  held_wdata;
    wire [31:0]  read_data;
    wire [127:0] base_value;
    wire         busy;
    wire         order_error;
    wire         frame_error;
    wire         emit_pulse;
    wire [16:0]  emit_card;
    wire         drop_pulse;
    wire [16:0]  drop_card;
    wire         end_done;

    ism_reg_bridge u_reg_bridge (
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .request_level(request_level),
        .acknowledge_level(acknowledge_level),
        .held_we(held_we),
        .held_addr(held_addr),
        .held_wdata(held_wdata),
        .read_data(read_data)
    );

    ism_reg_file u_reg_file (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .request_level(request_level),
        .acknowledge_level(acknowledge_level),
        .held_we(held_we),
        .held_addr(held_addr),
        .held_wdata(held_wdata),
        .read_data(read_data),
        .base_value(base_value),
        .busy(busy),
        .order_error_set(order_error),
        .frame_error_set(frame_error),
        .emit_pulse(emit_pulse),
        .emit_card(emit_card),
        .drop_pulse(drop_pulse),
        .drop_card(drop_card),
        .end_done(end_done)
    );

    // input stage and key queues
    wire         input_ready;
    wire [127:0] work_base;
    wire [3:0]   in_credit;
    wire [3:0]   in_valid;
    wire [3:0]   in_header;
    wire [511:0] in_data;
    wire [3:0]   push;
    wire [16:0]  push_key;
    wire [3:0]   pop;
    wire [32:0]  last_address;
    wire [1:0]   last_segment;
    wire         last_posting;
    wire         last_valid;
    wire [3:0]   ended;
    wire [3:0]   lane_idle;
    wire [3:0]   lane_ended;
    wire [3:0]   top_valid;
    wire [63:0]  top_key;
    wire [31:0]  top_word;
    wire [3:0]   delete_only;
    wire [67:0]  delete_key;

    ism_input_stage u_input_stage (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .lane_ready(lane_rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tvalid(s_axis_tvalid),
        .ready(input_ready),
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
        .key_pop(pop),
        .last_address(last_address),
        .last_segment(last_segment),
        .last_posting(last_posting),
        .last_valid(last_valid),
        .ended(ended),
        .lane_idle(lane_idle),
        .lane_ended(lane_ended),
        .top_valid(top_valid),
        .top_key(top_key),
        .top_word(top_word),
        .delete_only(delete_only),
        .delete_key(delete_key),
        .order_error(order_error),
        .frame_error(frame_error)
    );

    assign s_axis_tready = input_ready & rst_n_sync;

    wire [3:0]  head_valid;
    wire [67:0] head_key;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : queues
            ism_key_queue u_key_queue (
                .clk(clk),
                .rst(rst),
                .scan_en(scan_en),
                .clear(~busy),
                .push(push[lane]),
                .push_key(push_key),
                .pop(pop[lane]),
                .head_valid(head_valid[lane]),
                .head_key(head_key[17*lane+16:17*lane])
            );
        end
    endgenerate

    // sequencer
    wire [7:0]  stat_pair_valid;
    wire [63:0] stat_pair0_key;
    wire [63:0] stat_pair1_key;
    wire [7:0]  stat_pair_done;
    wire [7:0]  stat_pair_tail;
    wire [3:0]  stat_load_pair;
    wire [35:0] stat_load_words;
    wire [8:0]  buffer0_limit;
    wire [8:0]  buffer1_limit;
    wire [1:0]  buffer_share;
    wire [1:0]  key_complete;
    wire [16:0] buffer0_key;
    wire [16:0] buffer1_key;
    wire        slot_valid;
    wire        slot_first;
    wire        slot_last;
    wire [7:0]  slot_word;
    wire        slot_buffer;
    wire        slot_clear;
    wire [3:0]  cmd_valid;
    wire [3:0]  cmd_first;
    wire [67:0] cmd_key;
    wire [31:0] cmd_word;
    wire [3:0]  cmd_clear;

    ism_sequencer u_sequencer (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .busy(busy),
        .work_base(work_base),
        .head_valid(head_valid),
        .head_key(head_key),
        .pop(pop),
        .ended(lane_ended),
        .lane_idle(lane_idle),
        .top_valid(top_valid),
        .top_key(top_key),
        .top_word(top_word),
        .last_address(last_address),
        .last_segment(last_segment),
        .last_posting(last_posting),
        .last_valid(last_valid),
        .delete_only(delete_only),
        .delete_key(delete_key),
        .stat_pair_valid(stat_pair_valid),
        .stat_pair0_key(stat_pair0_key),
        .stat_pair1_key(stat_pair1_key),
        .stat_pair_done(stat_pair_done),
        .stat_pair_tail(stat_pair_tail),
        .stat_load_pair(stat_load_pair),
        .stat_load_words(stat_load_words),
        .buffer0_limit(buffer0_limit),
        .buffer1_limit(buffer1_limit),
        .buffer_share(buffer_share),
        .key_complete(key_complete),
        .buffer0_key(buffer0_key),
        .buffer1_key(buffer1_key),
        .slot_valid(slot_valid),
        .slot_first(slot_first),
        .slot_last(slot_last),
        .slot_word(slot_word),
        .slot_buffer(slot_buffer),
        .slot_clear(slot_clear),
        .cmd_valid(cmd_valid),
        .cmd_first(cmd_first),
        .cmd_key(cmd_key),
        .cmd_word(cmd_word),
        .cmd_clear(cmd_clear)
    );

    // lanes
    wire [1023:0] word_data;

    ism_lane u_lane0 (
        .clk(clk),
        .rst_n(lane_rst_n),
        .in_valid(in_valid[0]),
        .in_header(in_header[0]),
        .in_data(in_data),
        .in_credit(in_credit[0]),
        .cmd_valid(cmd_valid[0]),
        .cmd_first(cmd_first[0]),
        .cmd_key(cmd_key[16:0]),
        .cmd_word(cmd_word[7:0]),
        .cmd_clear(cmd_clear[0]),
        .base_offset(work_base[31:0]),
        .stat_pair_valid(stat_pair_valid[1:0]),
        .stat_pair0_key(stat_pair0_key[15:0]),
        .stat_pair1_key(stat_pair1_key[15:0]),
        .stat_pair_done(stat_pair_done[1:0]),
        .stat_pair_tail(stat_pair_tail[1:0]),
        .stat_load_pair(stat_load_pair[0]),
        .stat_load_words(stat_load_words[8:0]),
        .word_data(word_data[255:0]),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[7:0]),
        .scan_out(scan_out[7:0])
    );

    ism_lane u_lane1 (
        .clk(clk),
        .rst_n(lane_rst_n),
        .in_valid(in_valid[1]),
        .in_header(in_header[1]),
        .in_data(in_data),
        .in_credit(in_credit[1]),
        .cmd_valid(cmd_valid[1]),
        .cmd_first(cmd_first[1]),
        .cmd_key(cmd_key[33:17]),
        .cmd_word(cmd_word[15:8]),
        .cmd_clear(cmd_clear[1]),
        .base_offset(work_base[63:32]),
        .stat_pair_valid(stat_pair_valid[3:2]),
        .stat_pair0_key(stat_pair0_key[31:16]),
        .stat_pair1_key(stat_pair1_key[31:16]),
        .stat_pair_done(stat_pair_done[3:2]),
        .stat_pair_tail(stat_pair_tail[3:2]),
        .stat_load_pair(stat_load_pair[1]),
        .stat_load_words(stat_load_words[17:9]),
        .word_data(word_data[511:256]),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[15:8]),
        .scan_out(scan_out[15:8])
    );

    ism_lane u_lane2 (
        .clk(clk),
        .rst_n(lane_rst_n),
        .in_valid(in_valid[2]),
        .in_header(in_header[2]),
        .in_data(in_data),
        .in_credit(in_credit[2]),
        .cmd_valid(cmd_valid[2]),
        .cmd_first(cmd_first[2]),
        .cmd_key(cmd_key[50:34]),
        .cmd_word(cmd_word[23:16]),
        .cmd_clear(cmd_clear[2]),
        .base_offset(work_base[95:64]),
        .stat_pair_valid(stat_pair_valid[5:4]),
        .stat_pair0_key(stat_pair0_key[47:32]),
        .stat_pair1_key(stat_pair1_key[47:32]),
        .stat_pair_done(stat_pair_done[5:4]),
        .stat_pair_tail(stat_pair_tail[5:4]),
        .stat_load_pair(stat_load_pair[2]),
        .stat_load_words(stat_load_words[26:18]),
        .word_data(word_data[767:512]),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[23:16]),
        .scan_out(scan_out[23:16])
    );

    ism_lane u_lane3 (
        .clk(clk),
        .rst_n(lane_rst_n),
        .in_valid(in_valid[3]),
        .in_header(in_header[3]),
        .in_data(in_data),
        .in_credit(in_credit[3]),
        .cmd_valid(cmd_valid[3]),
        .cmd_first(cmd_first[3]),
        .cmd_key(cmd_key[67:51]),
        .cmd_word(cmd_word[31:24]),
        .cmd_clear(cmd_clear[3]),
        .base_offset(work_base[127:96]),
        .stat_pair_valid(stat_pair_valid[7:6]),
        .stat_pair0_key(stat_pair0_key[63:48]),
        .stat_pair1_key(stat_pair1_key[63:48]),
        .stat_pair_done(stat_pair_done[7:6]),
        .stat_pair_tail(stat_pair_tail[7:6]),
        .stat_load_pair(stat_load_pair[3]),
        .stat_load_words(stat_load_words[35:27]),
        .word_data(word_data[1023:768]),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[31:24]),
        .scan_out(scan_out[31:24])
    );

    assign scan_out[41:32] = 10'd0;

    // merge
    wire         merged_valid;
    wire         merged_first;
    wire         merged_last;
    wire [7:0]   merged_word;
    wire         merged_buffer;
    wire         merged_clear;
    wire [255:0] merged_data;
    wire         merged_nonzero;
    wire [1:0]   write_ahead;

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
        .lane0_word(word_data[255:0]),
        .lane1_word(word_data[511:256]),
        .lane2_word(word_data[767:512]),
        .lane3_word(word_data[1023:768]),
        .merged_valid(merged_valid),
        .merged_first(merged_first),
        .merged_last(merged_last),
        .merged_word(merged_word),
        .merged_buffer(merged_buffer),
        .merged_clear(merged_clear),
        .merged_data(merged_data),
        .merged_nonzero(merged_nonzero),
        .write_ahead(write_ahead)
    );

    // output buffers
    wire         rd_en;
    wire         rd_buffer;
    wire [7:0]   rd_addr;
    wire [255:0] rd_data;
    wire         rd_active;
    wire         rd_active_buffer;
    wire [8:0]   rd_words;
    wire         rd_waiting;
    wire         job_release;
    wire         job_release_buffer;
    wire         buffer0_ce;
    wire         buffer0_we;
    wire [7:0]   buffer0_addr;
    wire [255:0] buffer0_rdata;
    wire         buffer1_ce;
    wire         buffer1_we;
    wire [7:0]   buffer1_addr;
    wire [255:0] buffer1_rdata;

    ism_outbuf_ctrl u_outbuf_ctrl (
        .clk(clk),
        .rst(rst),
        .write_valid(merged_valid),
        .write_buffer(merged_buffer),
        .write_word(merged_word),
        .key_complete(key_complete),
        .rd_en(rd_en),
        .rd_buffer(rd_buffer),
        .rd_addr(rd_addr),
        .rd_data(rd_data),
        .rd_active(rd_active),
        .rd_active_buffer(rd_active_buffer),
        .rd_words(rd_words),
        .rd_waiting(rd_waiting),
        .job_release(job_release),
        .job_release_buffer(job_release_buffer),
        .buffer0_limit(buffer0_limit),
        .buffer1_limit(buffer1_limit),
        .buffer_share(buffer_share),
        .buffer0_ce(buffer0_ce),
        .buffer0_we(buffer0_we),
        .buffer0_addr(buffer0_addr),
        .buffer0_rdata(buffer0_rdata),
        .buffer1_ce(buffer1_ce),
        .buffer1_we(buffer1_we),
        .buffer1_addr(buffer1_addr),
        .buffer1_rdata(buffer1_rdata)
    );

    ism_sram_256x256 u_outbuf0 (
        .clk(clk),
        .ce(buffer0_ce),
        .we(buffer0_we),
        .addr(buffer0_addr),
        .wdata(merged_data),
        .rdata(buffer0_rdata)
    );

    ism_sram_256x256 u_outbuf1 (
        .clk(clk),
        .ce(buffer1_ce),
        .we(buffer1_we),
        .addr(buffer1_addr),
        .wdata(merged_data),
        .rdata(buffer1_rdata)
    );

    // counters and encoder
    wire         job_valid;
    wire         job_ready;
    wire         job_end;
    wire         job_buffer;
    wire [16:0]  job_key;
    wire [16:0]  job_card;
    wire [15:0]  job_runs;
    wire [11:0]  job_cost_array;
    wire [11:0]  job_cost_runs;
    wire [255:0] job_nonzero;

    ism_counters u_counters (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .merged_valid(merged_valid),
        .merged_first(merged_first),
        .merged_last(merged_last),
        .merged_buffer(merged_buffer),
        .merged_clear(merged_clear),
        .merged_data(merged_data),
        .buffer0_key(buffer0_key),
        .buffer1_key(buffer1_key),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_end(job_end),
        .job_buffer(job_buffer),
        .job_key(job_key),
        .job_card(job_card),
        .job_runs(job_runs),
        .job_cost_array(job_cost_array),
        .job_cost_runs(job_cost_runs),
        .job_nonzero(job_nonzero)
    );

    wire m_valid;

    ism_encoder u_encoder (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .write_valid(merged_valid),
        .write_first(merged_first),
        .write_last(merged_last),
        .write_buffer(merged_buffer),
        .write_word(merged_word),
        .write_nonzero(merged_nonzero),
        .buffer_drop({buffer1_key[16], buffer0_key[16]}),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_end(job_end),
        .job_buffer(job_buffer),
        .job_key(job_key),
        .job_card(job_card),
        .job_runs(job_runs),
        .job_cost_array(job_cost_array),
        .job_cost_runs(job_cost_runs),
        .job_nonzero(job_nonzero),
        .rd_en(rd_en),
        .rd_buffer(rd_buffer),
        .rd_addr(rd_addr),
        .rd_data(rd_data),
        .rd_block(write_ahead),
        .rd_waiting(rd_waiting),
        .rd_active(rd_active),
        .rd_active_buffer(rd_active_buffer),
        .rd_words(rd_words),
        .job_release(job_release),
        .job_release_buffer(job_release_buffer),
        .emit_pulse(emit_pulse),
        .emit_card(emit_card),
        .drop_pulse(drop_pulse),
        .drop_card(drop_card),
        .end_done(end_done),
        .m_valid(m_valid),
        .m_data(m_axis_tdata),
        .m_keep(m_axis_tkeep),
        .m_last(m_axis_tlast),
        .m_ready(m_axis_tready)
    );

    assign m_axis_tvalid = m_valid & rst_n_sync;

endmodule
