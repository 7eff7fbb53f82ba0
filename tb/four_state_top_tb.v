`timescale 1ns/1ps

module four_state_top_tb;

    localparam real CLK_PERIOD = 1.0;
    localparam real REG_CLK_PERIOD = 4.0;
    localparam integer RESET_CYCLES = 16;
    localparam integer REG_RESET_CYCLES = 4;
    localparam integer IDLE_CYCLES = 100;
    localparam integer TRAFFIC_LIMIT = 4000;
    localparam integer CYCLE_LIMIT = 6000;
    localparam integer TAIL_CYCLES = 100;
    localparam integer CONTAINERS = 3;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          reg_clk = 1'b0;
    reg          reg_rst_n = 1'b0;
    reg  [511:0] s_axis_tdata = {512{1'bx}};
    reg  [63:0]  s_axis_tkeep = {64{1'bx}};
    reg          s_axis_tlast = 1'bx;
    reg          s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    wire [511:0] m_axis_tdata;
    wire [63:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    reg          m_axis_tready = 1'b1;
    reg          reg_req = 1'b0;
    reg          reg_we = 1'bx;
    reg  [7:0]   reg_addr = 8'hxx;
    reg  [31:0]  reg_wdata = 32'hxxxx_xxxx;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [41:0]  scan_out;

    roatan_ism dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tkeep(s_axis_tkeep),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tkeep(m_axis_tkeep),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(42'd0),
        .scan_out(scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

    reg         stall = 1'b0;
    reg [31:0]  read_data;
    reg [31:0]  containers_read;
    reg [511:0] payload;
    integer     cycle;
    integer     entry;
    integer     beat;

    // control outputs checked in every clk cycle once checking starts
    reg     checking = 1'b0;
    integer checked = 0;
    integer unknown = 0;
    integer output_beats = 0;
    integer output_headers = 0;
    reg     output_header_next = 1'b1;
    reg     output_end_seen = 1'b0;

    always @(negedge clk) begin
        if (checking) begin
            checked = checked + 1;
            if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, reg_ack}) === 1'bx) begin
                if (unknown < 10)
                    $display("%0t: unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tkeep %h reg_ack %b",
                             $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, reg_ack);
                unknown = unknown + 1;
            end
        end
    end

    // a beat valid at mid-cycle is taken at the next edge
    always @(negedge clk) begin
        if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
            output_beats = output_beats + 1;
            if (output_header_next) begin
                output_headers = output_headers + 1;
                if (m_axis_tdata[1:0] === 2'd3)
                    output_end_seen = 1'b1;
            end
            output_header_next = m_axis_tlast;
        end
    end

    // two low cycles in five, so that the encoder's skid register fills
    always @(posedge clk)
        m_axis_tready <= !stall || (checked % 5) >= 2;

    // input beats, one at a time, each held until taken
    task send(input [511:0] data, input last);
        begin
            @(negedge clk);
            s_axis_tdata = data;
            s_axis_tkeep = {64{1'b1}};
            s_axis_tlast = last;
            s_axis_tvalid = 1'b1;
            while (s_axis_tready !== 1'b1)
                @(negedge clk);
            @(negedge clk);
            s_axis_tdata = {512{1'bx}};
            s_axis_tkeep = {64{1'bx}};
            s_axis_tlast = 1'bx;
            s_axis_tvalid = 1'b0;
        end
    endtask

    // header: kind [1:0], delete [2], segment [5:4], key [31:16], count [47:32]
    function [511:0] header(input [1:0] kind, input delete, input [1:0] segment, input [15:0] key, input [15:0] count);
        begin
            header = 512'd0;
            header[1:0] = kind;
            header[2] = delete;
            header[5:4] = segment;
            header[31:16] = key;
            header[47:32] = count;
        end
    endfunction

    task register_access(input write, input [7:0] address, input [31:0] data);
        begin
            @(negedge reg_clk);
            reg_we = write;
            reg_addr = address;
            reg_wdata = write ? data : 32'hxxxx_xxxx;
            reg_req = 1'b1;
            while (reg_ack !== 1'b1)
                @(negedge reg_clk);
            read_data = reg_rdata;
            reg_req = 1'b0;
            reg_we = 1'bx;
            reg_addr = 8'hxx;
            reg_wdata = 32'hxxxx_xxxx;
            while (reg_ack !== 1'b0)
                @(negedge reg_clk);
        end
    endtask

    task verdict;
        begin
            if (unknown != 0)
                $display("FOUR-STATE FAIL roatan_ism: %0d of %0d checked cycles with an unknown control output",
                         unknown, checked);
            else if (!output_end_seen)
                $display("FOUR-STATE FAIL roatan_ism: no output end header within %0d cycles, %0d beats seen",
                         checked, output_beats);
            else if (output_headers != CONTAINERS + 1 || containers_read !== CONTAINERS)
                $display("FOUR-STATE FAIL roatan_ism: %0d output headers and CONTAINERS %0d, expected %0d containers",
                         output_headers, containers_read, CONTAINERS);
            else
                $display("FOUR-STATE PASS roatan_ism: %0d cycles checked (%0d idle), %0d output beats, %0d headers, no unknown control output",
                         checked, IDLE_CYCLES, output_beats, output_headers);
            $finish(0);
        end
    endtask

    // a stream that stops on unknown handshakes ends the run here
    always @(negedge clk)
        if (checked >= CYCLE_LIMIT)
            verdict;

    initial #(RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
    initial #(REG_RESET_CYCLES * REG_CLK_PERIOD) reg_rst_n = 1'b1;

    initial begin
        // both resets from the start, each at its minimum length
        wait (rst_n === 1'b1 && reg_rst_n === 1'b1);
        @(negedge clk);
        checking = 1'b1;

        // idle
        repeat (IDLE_CYCLES)
            @(negedge clk);

        // lane 3 moved by W = 0x80 and S = 4, so that its key 1 also feeds key 2
        register_access(1'b1, 8'h07, 32'h0000_8004);

        // keys 0, 1 and 2 fill output buffers 0, 1 and 0, all four lanes loading
        stall = 1'b1;
        payload = 512'd0;
        payload[47:0] = {16'd300, 16'd9, 16'd5};
        send(header(2'd0, 1'b0, 2'd0, 16'd0, 16'd3), 1'b0);
        send(payload, 1'b1);

        payload = 512'd0;
        payload[31:0] = {16'h0400, 16'd9};
        send(header(2'd0, 1'b1, 2'd1, 16'd0, 16'd2), 1'b0);
        send(payload, 1'b1);
        send(header(2'd1, 1'b0, 2'd1, 16'd0, 16'd0), 1'b0);
        for (beat = 0; beat < 128; beat = beat + 1) begin
            payload = {16{32'h5555_5555}};
            payload[(5 * beat) % 512] = 1'b1;
            send(payload, beat == 127);
        end
        send(header(2'd3, 1'b0, 2'd1, 16'd0, 16'd0), 1'b1);

        payload = 512'd0;
        payload[63:0] = {16'h00FF, 16'h4000, 16'h0020, 16'h0010};
        send(header(2'd2, 1'b0, 2'd2, 16'd1, 16'd2), 1'b0);
        send(payload, 1'b1);
        send(header(2'd3, 1'b0, 2'd2, 16'd0, 16'd0), 1'b1);

        send(header(2'd0, 1'b0, 2'd3, 16'd1, 16'd40), 1'b0);
        payload = 512'd0;
        for (entry = 0; entry < 32; entry = entry + 1)
            payload[16 * entry +: 16] = 16'h0101 * entry[15:0];
        send(payload, 1'b0);
        payload = 512'd0;
        for (entry = 0; entry < 8; entry = entry + 1)
            payload[16 * entry +: 16] = 16'hF000 + 16'h01F0 * entry[15:0];
        send(payload, 1'b1);
        send(header(2'd3, 1'b0, 2'd3, 16'd0, 16'd0), 1'b1);

        payload = 512'd0;
        payload[31:0] = {16'h8000, 16'h0100};
        send(header(2'd0, 1'b0, 2'd0, 16'd2, 16'd2), 1'b0);
        send(payload, 1'b1);
        send(header(2'd3, 1'b0, 2'd0, 16'd0, 16'd0), 1'b1);

        cycle = 0;
        while (!output_end_seen && cycle < TRAFFIC_LIMIT) begin
            @(negedge clk);
            cycle = cycle + 1;
        end
        stall = 1'b0;
        register_access(1'b0, 8'h00, 32'd0);
        register_access(1'b0, 8'h09, 32'd0);
        containers_read = read_data;
        repeat (TAIL_CYCLES)
            @(negedge clk);

        verdict;
    end

endmodule
