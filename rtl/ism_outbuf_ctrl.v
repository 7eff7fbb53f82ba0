module ism_outbuf_ctrl (
    input  wire         clk,
    input  wire         rst,
    input  wire         write_valid,
    input  wire         write_buffer,
    input  wire [7:0]   write_word,
    input  wire [1:0]   key_complete,
    input  wire         rd_en,
    input  wire         rd_buffer,
    input  wire [7:0]   rd_addr,
    output wire [255:0] rd_data,
    input  wire         rd_active,
    input  wire         rd_active_buffer,
    input  wire [8:0]   rd_words,
    input  wire         rd_waiting,
    input  wire         job_release,
    input  wire         job_release_buffer,
    output reg  [8:0]   buffer0_limit,
    output reg  [8:0]   buffer1_limit,
    output reg  [1:0]   buffer_share,
    output wire         buffer0_ce,
    output wire         buffer0_we,
    output wire [7:0]   buffer0_addr,
    input  wire [255:0] buffer0_rdata,
    output wire         buffer1_ce,
    output wire         buffer1_we,
    output wire [7:0]   buffer1_addr,
    input  wire [255:0] buffer1_rdata
);

    // memory ports, merge write or encoder read
    wire write0;
    wire write1;
    wire read0;
    wire read1;

    assign write0 = write_valid & ~write_buffer;
    assign write1 = write_valid & write_buffer;
    assign read0 = rd_en & ~rd_buffer;
    assign read1 = rd_en & rd_buffer;

    assign buffer0_ce = write0 | read0;
    assign buffer0_we = write0;
    assign buffer0_addr = write0 ? write_word : rd_addr;
    assign buffer1_ce = write1 | read1;
    assign buffer1_we = write1;
    assign buffer1_addr = write1 ? write_word : rd_addr;

    reg read_select;

    always @(posedge clk) begin
        read_select <= rd_buffer;
    end

    assign rd_data = read_select ? buffer1_rdata : buffer0_rdata;

    // never a merge write and an encoder read of one buffer in the same cycle
`ifndef SYNTHESIS
    // checked once reset has been seen, since gate-level runs start from a
    // random state
    reg reset_seen = 1'b0;
    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
        if (!rst && reset_seen) begin
            assert (!(write0 && read0));
            assert (!(write1 && read1));
        end
    end
`endif

    // keys written and not yet released, per buffer
    reg  [1:0] pending0;
    reg  [1:0] pending1;

    always @(posedge clk) begin
        if (rst) begin
            pending0 <= 2'd0;
            pending1 <= 2'd0;
        end else begin
            pending0 <= pending0 + {1'b0, key_complete[0]} - {1'b0, job_release & ~job_release_buffer};
            pending1 <= pending1 + {1'b0, key_complete[1]} - {1'b0, job_release & job_release_buffer};
        end
    end

    // Every release frees the buffer that the encoder reports as read, holds a
    // pending key and follows the buffer order of the keys, which alternates
    // from buffer 0 after reset.
`ifndef SYNTHESIS
    reg release_expected = 1'b0;

    always @(posedge clk) begin
        if (rst)
            release_expected <= 1'b0;
        else if (job_release)
            release_expected <= !job_release_buffer;
        if (!rst && reset_seen && job_release) begin
            assert (rd_active && (rd_active_buffer == job_release_buffer));
            assert (job_release_buffer ? (pending1 != 2'd0) : (pending0 != 2'd0));
            assert (job_release_buffer == release_expected);
        end
    end
`endif

    // Words of each buffer that the next key may write: all of them when no
    // key is pending, and those that the encoder reports as read or skipped
    // while it works on the one pending key. The encoder reports none until
    // its last reads of the key are near.
    wire reading0 = rd_active & ~rd_active_buffer & (pending0 == 2'd1);
    wire reading1 = rd_active & rd_active_buffer & (pending1 == 2'd1);

    reg [1:0] contended;

    always @(posedge clk) begin
        if (rst) begin
            buffer0_limit <= 9'd0;
            buffer1_limit <= 9'd0;
        end else begin
            buffer0_limit <= (pending0 == 2'd0) ? 9'd256 : reading0 ? rd_words : 9'd0;
            buffer1_limit <= (pending1 == 2'd0) ? 9'd256 : reading1 ? rd_words : 9'd0;
        end
    end

    // Once a read has been held back by a merge write, the buffer is shared
    // until its key is released and slots go out every other cycle, so the
    // encoder waits at most one slot path for its port.
    always @(posedge clk) begin
        if (rst) begin
            contended <= 2'b00;
            buffer_share <= 2'b00;
        end else begin
            contended[0] <= (pending0 != 2'd0) & (contended[0] | (rd_waiting & ~rd_active_buffer));
            contended[1] <= (pending1 != 2'd0) & (contended[1] | (rd_waiting & rd_active_buffer));
            buffer_share[0] <= reading0 & contended[0];
            buffer_share[1] <= reading1 & contended[1];
        end
    end

endmodule
