`timescale 1ns/1ps

module roatan_ism_tb;

    localparam IN_DEPTH = 32768;
    localparam OUT_DEPTH = 32768;
    localparam PARAM_DEPTH = 256;
    localparam RECORD = 16;
    localparam FLAG_UNDEFINED = 1;
    localparam FLAG_FRAME_ERROR = 2;
    localparam ID_VALUE = 32'h4953_4D31;

    localparam integer ADDR_ID = 'h00;
    localparam integer ADDR_STATUS = 'h01;
    localparam integer ADDR_BASE0 = 'h04;
    localparam integer ADDR_MERGES = 'h08;
    localparam integer ADDR_CONTAINERS = 'h09;
    localparam integer ADDR_IDS = 'h0A;
    localparam integer ADDR_DROPPED = 'h0B;

    // ports
    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [511:0] s_axis_tdata = 512'd0;
    reg  [63:0]  s_axis_tkeep = {64{1'b1}};
    reg          s_axis_tlast = 1'b0;
    reg          s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    wire [511:0] m_axis_tdata;
    wire [63:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    reg          m_axis_tready = 1'b0;
    reg          reg_clk = 1'b0;
    reg          reg_rst_n = 1'b0;
    reg          reg_req = 1'b0;
    reg          reg_we = 1'b0;
    reg  [7:0]   reg_addr = 8'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    reg          scan_en = 1'b0;
    reg          scan_mode = 1'b0;
    reg  [41:0]  scan_in = 42'd0;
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
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // case files
    reg [515:0] in_mem [0:IN_DEPTH-1];
    reg [579:0] out_mem [0:OUT_DEPTH-1];
    reg [31:0]  params [0:PARAM_DEPTH-1];

    string test_name;
    integer seed;
    reg verbose = 1'b0;
    real period_ns;

    // clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // reg_clk phase is chosen to sit off the clk edges
    initial begin
        #0.37;
        forever begin
            #2.0;
            reg_clk = ~reg_clk;
        end
    end

    // the caller waits here, because it would otherwise run on to the pass line before the simulation stops
    task automatic fail(input string reason);
        $display("BENCH FAIL %s", reason);
        $finish;
        forever @(posedge clk);
    endtask

    function automatic [31:0] param(input integer merge, input integer field);
        param = params[RECORD + RECORD * merge + field];
    endfunction

    function automatic [31:0] next_random(input [31:0] state);
        reg [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        next_random = value;
    endfunction

    // fabric side state
    integer cycle = 0;
    integer watchdog_cycles = 100000;
    reg [31:0] in_random = 32'h1;
    reg [31:0] out_random = 32'h2;

    integer merge_request = -1;
    integer chain_next = -1;
    integer current_merge = -1;
    integer in_start = 0;
    integer in_position = 0;
    integer in_end = 0;
    integer in_gap_percent = 0;
    reg     feed_enable = 1'b0;
    integer end_headers_seen = 0;
    reg     ready_low_check = 1'b0;
    integer accept_cycle_first = -1;
    integer accept_cycle_last = -1;
    integer rate_first_beat = -1;
    integer rate_last_beat = -1;

    integer out_start = 0;
    integer out_position = 0;
    integer out_end = 0;
    integer monitor_mode = 0;
    reg     out_done = 1'b0;
    reg     out_at_header = 1'b1;
    integer out_stall_percent = 0;
    integer containers_seen = 0;
    integer first_header_cycle = -1;
    integer last_header_cycle = -1;
    integer interval_limit = 0;
    integer interval_from = 0;
    integer interval_largest = 0;
    integer interval_start_cycle = -1;
    integer interval_misses = 0;
    string  interval_miss = "";
    string  interval_first_miss = "";
    integer long_stall_container [0:1];
    integer long_stall_length = 600;
    integer long_stall_count = 0;
    integer long_stall_done = 0;
    integer last_handshake_cycle = 0;
    reg     out_hold_valid = 1'b0;
    reg [576:0] out_hold_beat = 577'd0;

    reg     merge_finished [0:15];
    integer merge_containers [0:15];
    integer merge_left [0:15];
    reg     in_fresh = 1'b0;

    integer reset_request = 0;
    reg     reset_at_partial = 1'b0;
    integer partial_held = 0;
    integer reset_restart = -1;
    integer reset_count = 0;
    reg     reset_active = 1'b0;
    integer reset_check_until = -1;
    integer reset_check_from = -1;
    integer fabric_resets_done = 0;

    reg [515:0] in_beat;
    reg [579:0] out_beat;
    reg [511:0] keep_mask;
    integer byte_index;
    integer interval;

    task automatic load_merge(input integer merge);
        current_merge = merge;
        in_start = param(merge, 0);
        in_position = param(merge, 0);
        in_end = param(merge, 0) + param(merge, 1);
        out_start = param(merge, 2);
        out_position = param(merge, 2);
        out_end = param(merge, 2) + param(merge, 3);
        monitor_mode = (param(merge, 11) & FLAG_UNDEFINED) != 0 ? 2 : 1;
        out_done = 1'b0;
        out_at_header = 1'b1;
        containers_seen = 0;
        first_header_cycle = -1;
        last_header_cycle = -1;
        interval_largest = 0;
        interval_start_cycle = -1;
        accept_cycle_first = -1;
        accept_cycle_last = -1;
        last_handshake_cycle = cycle;
        end_headers_seen = 0;
        ready_low_check = 1'b0;
        long_stall_done = 0;
        long_stall_count = 0;
        merge_finished[merge] = 1'b0;
        feed_enable = 1'b1;
        in_fresh = 1'b1;
    endtask

    task automatic output_beat;
        if (monitor_mode == 1) begin
            if (out_position >= out_end)
                fail($sformatf("output beat beyond the end of merge %0d", current_merge));
            out_beat = out_mem[out_position];
            for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1)
                keep_mask[8 * byte_index +: 8] = {8{out_beat[512 + byte_index]}};
            if (m_axis_tkeep !== out_beat[575:512] || m_axis_tlast !== out_beat[576]
                    || (m_axis_tdata & keep_mask) !== (out_beat[511:0] & keep_mask)) begin
                $display("expected tlast %0d tkeep %016x tdata %0128x", out_beat[576], out_beat[575:512],
                         out_beat[511:0]);
                $display("seen     tlast %0d tkeep %016x tdata %0128x", m_axis_tlast, m_axis_tkeep,
                         m_axis_tdata);
                fail($sformatf("merge %0d output beat %0d (container %0d) differs", current_merge,
                               out_position - out_start, containers_seen));
            end
        end

        if (out_at_header && verbose)
            $display("cycle %0d: output header kind %0d key %0d count %0d cardinality %0d", cycle, m_axis_tdata[1:0],
                     m_axis_tdata[31:16], m_axis_tdata[47:32], m_axis_tdata[80:64]);
        if (out_at_header) begin
            if (m_axis_tdata[1:0] == 2'd3) begin
                if (!m_axis_tlast)
                    fail("output end header without tlast");
                out_done = 1'b1;
            end else begin
                if (last_header_cycle >= 0) begin
                    interval = cycle - last_header_cycle;
                    if (containers_seen - 1 >= interval_from && interval > interval_largest)
                        interval_largest = interval;
                    if (interval_limit > 0 && containers_seen - 1 >= interval_from && interval > interval_limit) begin
                        interval_miss = $sformatf("container %0d of merge %0d follows its predecessor after %0d cycles",
                                                  containers_seen, current_merge, interval);
                        $display("cycle %0d: %s", cycle, interval_miss);
                        if (interval_misses == 0)
                            interval_first_miss = interval_miss;
                        interval_misses = interval_misses + 1;
                    end
                end
                if (first_header_cycle < 0)
                    first_header_cycle = cycle;
                if (containers_seen == interval_from)
                    interval_start_cycle = cycle;
                last_header_cycle = cycle;
                containers_seen = containers_seen + 1;
            end
        end
        out_at_header = m_axis_tlast;
        out_position = out_position + 1;
        if (monitor_mode == 1 && out_done && out_position != out_end)
            fail($sformatf("merge %0d ended after %0d of %0d output beats", current_merge,
                           out_position - out_start, out_end - out_start));
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cycle > watchdog_cycles)
            fail($sformatf("watchdog at cycle %0d in merge %0d, %0d of %0d input beats and %0d of %0d output beats taken",
                           cycle, current_merge, in_position - in_start, in_end - in_start, out_position - out_start,
                           out_end - out_start));

        // input handshake
        if (s_axis_tvalid && s_axis_tready && rst_n) begin
            in_beat = in_mem[in_position];
            if (in_position - in_start == rate_first_beat)
                accept_cycle_first = cycle;
            if (in_position - in_start == rate_last_beat)
                accept_cycle_last = cycle;
            if (verbose && in_beat[513])
                $display("cycle %0d: input header kind %0d segment %0d key %0d count %0d", cycle, in_beat[1:0],
                         in_beat[5:4], in_beat[31:16], in_beat[47:32]);
            if (in_beat[513] && in_beat[1:0] == 2'd3) begin
                end_headers_seen = end_headers_seen + 1;
                if (end_headers_seen == 4) begin
                    ready_low_check = 1'b1;
                end
            end
            in_position = in_position + 1;
            last_handshake_cycle = cycle;
        end else if (ready_low_check && s_axis_tready && !reset_active) begin
            fail("s_axis_tready high between the fourth end header and the output end header");
        end

        // output handshake
        if (m_axis_tvalid && monitor_mode == 0 && !reset_active && fabric_resets_done > 0
                && cycle > reset_check_until)
            fail($sformatf("output beat outside a merge at cycle %0d, tlast %0d header bits %024x", cycle,
                           m_axis_tlast, m_axis_tdata[95:0]));

        if (m_axis_tvalid && m_axis_tready && monitor_mode != 0 && !reset_active) begin
            last_handshake_cycle = cycle;
            output_beat;
            if (out_done) begin
                merge_finished[current_merge] = 1'b1;
                $display("merge %0d ends at cycle %0d with %0d containers", current_merge, cycle, containers_seen);
                merge_containers[current_merge] = containers_seen;
                merge_left[current_merge] = in_end - in_position;
                if (end_headers_seen != 4)
                    fail($sformatf("bench: %0d end headers counted in merge %0d", end_headers_seen, current_merge));
                ready_low_check = 1'b0;
                monitor_mode = 0;
                feed_enable = 1'b0;
                if (chain_next >= 0) begin
                    merge_request = chain_next;
                    chain_next = -1;
                end
            end
        end

        // output beats hold while stalled
        if (out_hold_valid && !reset_active && rst_n) begin
            if (!m_axis_tvalid || {m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== out_hold_beat)
                fail("output beat changed while m_axis_tready was low");
        end
        out_hold_valid = m_axis_tvalid && !m_axis_tready && rst_n && !reset_active;
        out_hold_beat = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};

        // fabric reset pulse and its port checks
        if (reset_check_from >= 0 && cycle >= reset_check_from && cycle <= reset_check_until) begin
            if (s_axis_tready)
                fail($sformatf("s_axis_tready high %0d cycles into a fabric reset", cycle - reset_check_from + 3));
            if (m_axis_tvalid)
                fail($sformatf("m_axis_tvalid high %0d cycles into a fabric reset", cycle - reset_check_from + 3));
        end
        if (reset_active) begin
            reset_count = reset_count - 1;
            if (reset_count == 0) begin
                rst_n <= 1'b1;
                reset_active = 1'b0;
                reset_check_until = cycle + 2;
                fabric_resets_done = fabric_resets_done + 1;
                if (reset_restart >= 0) begin
                    load_merge(reset_restart);
                    reset_restart = -1;
                end else begin
                    feed_enable = 1'b0;
                    in_fresh = 1'b1;
                end
            end
        end else if (reset_request > 0) begin
            rst_n <= 1'b0;
            reset_active = 1'b1;
            reset_count = reset_request;
            reset_request = 0;
            reset_check_from = cycle + 3;
            reset_check_until = cycle + 1000000;
            ready_low_check = 1'b0;
            monitor_mode = 0;
        end

        if (merge_request >= 0 && !reset_active) begin
            load_merge(merge_request);
            merge_request = -1;
        end

        // input beats, held until taken
        in_random = next_random(in_random);
        if (s_axis_tvalid && !s_axis_tready && !in_fresh) begin
            s_axis_tvalid <= 1'b1;
        end else if (feed_enable && in_position < in_end && (in_random % 100) >= in_gap_percent) begin
            in_beat = in_mem[in_position];
            s_axis_tvalid <= 1'b1;
            s_axis_tdata <= in_beat[511:0];
            s_axis_tlast <= in_beat[512];
        end else begin
            s_axis_tvalid <= 1'b0;
        end
        in_fresh = 1'b0;

        // output ready, with a long stall at chosen headers
        out_random = next_random(out_random);
        if (reset_at_partial && monitor_mode == 1 && out_position < out_end && out_mem[out_position][576]
                && out_mem[out_position][575:512] != {64{1'b1}}) begin
            m_axis_tready <= 1'b0;
            if (m_axis_tvalid)
                partial_held = partial_held + 1;
            if (partial_held == 4) begin
                reset_request = 16;
                reset_at_partial = 1'b0;
            end
        end else if (monitor_mode != 0 && out_at_header && long_stall_done < 2
                && containers_seen == long_stall_container[long_stall_done]) begin
            m_axis_tready <= 1'b0;
            if (m_axis_tvalid)
                long_stall_count = long_stall_count + 1;
            if (long_stall_count >= long_stall_length) begin
                long_stall_done = long_stall_done + 1;
                long_stall_count = 0;
                m_axis_tready <= 1'b1;
            end
        end else begin
            m_axis_tready <= (out_random % 100) >= out_stall_percent;
        end
    end

    // register port master
    integer ack_count = 0;
    reg     ack_previous = 1'b0;

    always @(posedge reg_clk) begin
        if (reg_ack === 1'b1 && ack_previous !== 1'b1)
            ack_count = ack_count + 1;
        ack_previous = reg_ack;
    end

    task automatic reg_begin(input reg write, input integer address, input [31:0] data);
        reg_req <= 1'b1;
        reg_we <= write;
        reg_addr <= address[7:0];
        reg_wdata <= data;
    endtask

    task automatic reg_end(output [31:0] data);
        integer waited;
        waited = 0;
        while (1) begin
            @(posedge reg_clk);
            if (reg_ack === 1'b1)
                break;
            waited = waited + 1;
            if (waited > 5000)
                fail($sformatf("no reg_ack for address %02x", reg_addr));
        end
        data = reg_rdata;
        reg_req <= 1'b0;
        waited = 0;
        while (1) begin
            @(posedge reg_clk);
            if (reg_ack === 1'b0)
                break;
            waited = waited + 1;
            if (waited > 5000)
                fail("reg_ack stays high");
        end
    endtask

    task automatic reg_read(input integer address, output [31:0] data);
        reg_begin(1'b0, address, 32'd0);
        reg_end(data);
    endtask

    task automatic reg_write(input integer address, input [31:0] data);
        reg [31:0] unused;
        reg_begin(1'b1, address, data);
        reg_end(unused);
    endtask

    task automatic expect_reg(input integer address, input [31:0] value, input [31:0] mask, input string what);
        reg [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: register %02x reads %08x, expected %08x", what, address, data & mask, value & mask));
    endtask

    // counters expected since the last fabric reset
    reg [31:0] expect_merges = 0;
    reg [31:0] expect_containers = 0;
    reg [31:0] expect_ids = 0;
    reg [31:0] expect_dropped = 0;

    task automatic clear_expected;
        expect_merges = 0;
        expect_containers = 0;
        expect_ids = 0;
        expect_dropped = 0;
    endtask

    task automatic check_counters(input string what);
        expect_reg(ADDR_MERGES, expect_merges, 32'hFFFF_FFFF, {what, " MERGES"});
        expect_reg(ADDR_CONTAINERS, expect_containers, 32'hFFFF_FFFF, {what, " CONTAINERS"});
        expect_reg(ADDR_IDS, expect_ids, 32'hFFFF_FFFF, {what, " IDS"});
        expect_reg(ADDR_DROPPED, expect_dropped, 32'hFFFF_FFFF, {what, " DROPPED"});
    endtask

    task automatic adopt_counters;
        reg_read(ADDR_MERGES, expect_merges);
        reg_read(ADDR_CONTAINERS, expect_containers);
        reg_read(ADDR_IDS, expect_ids);
        reg_read(ADDR_DROPPED, expect_dropped);
    endtask

    task automatic write_bases(input integer merge);
        integer lane;
        for (lane = 0; lane < 4; lane = lane + 1)
            reg_write(ADDR_BASE0 + lane, param(merge, 4 + lane));
    endtask

    task automatic add_expected(input integer merge);
        expect_merges = expect_merges + 1;
        expect_containers = expect_containers + param(merge, 8);
        expect_ids = expect_ids + param(merge, 9);
        expect_dropped = expect_dropped + param(merge, 10);
    endtask

    task automatic wait_clk(input integer count);
        repeat (count) @(posedge clk);
    endtask

    task automatic start_merge(input integer merge, input integer gap, input integer stall);
        in_gap_percent = gap;
        out_stall_percent = stall;
        @(posedge clk);
        merge_request = merge;
        wait (current_merge == merge && merge_request < 0);
    endtask

    task automatic finish_merge(input integer merge);
        wait (merge_finished[merge]);
        if (merge_containers[merge] != param(merge, 8) && (param(merge, 11) & FLAG_UNDEFINED) == 0)
            fail($sformatf("merge %0d emitted %0d containers, expected %0d", merge, merge_containers[merge],
                           param(merge, 8)));
        if (merge_left[merge] != 0)
            fail($sformatf("merge %0d ended with %0d input beats not taken", merge, merge_left[merge]));
        add_expected(merge);
        @(posedge reg_clk);
    endtask

    task automatic run_merge(input integer merge, input integer gap, input integer stall);
        @(posedge reg_clk);
        write_bases(merge);
        start_merge(merge, gap, stall);
        finish_merge(merge);
        expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, $sformatf("after merge %0d STATUS", merge));
        check_counters($sformatf("after merge %0d", merge));
    endtask

    task automatic fabric_reset(input integer length, input integer restart);
        reset_restart = restart;
        reset_request = length;
        wait (reset_active);
        clear_expected;
    endtask

    task automatic wait_reset_done(input integer earlier);
        wait (fabric_resets_done > earlier);
    endtask

    task automatic wait_input(input integer beats);
        wait (in_position - in_start >= beats);
    endtask

    // runs
    task automatic test_basic;
        if (params[0] != 32'd4)
            fail($sformatf("basic case files hold %0d merges, expected 4", params[0]));
        run_merge(0, 20, 20);
        run_merge(1, 35, 40);
        run_merge(2, 10, 10);
        run_merge(3, 10, 10);
    endtask

    task automatic test_workload;
        real per_container;
        run_merge(0, 0, 0);
        per_container = real'(last_header_cycle - first_header_cycle) / real'(containers_seen - 1);
        $display("workload: %0d containers, first header at cycle %0d, last at %0d, largest gap %0d",
                 containers_seen, first_header_cycle, last_header_cycle, interval_largest);
        $display("FIGURE cycles_per_container %0.2f", per_container);
    endtask

    task automatic test_sparse;
        if (params[0] != 32'd6)
            fail($sformatf("sparse case files hold %0d merges, expected 6", params[0]));
        run_merge(0, 10, 10);
        run_merge(1, 0, 0);

        // delete-only keys, with the stream at full rate so that lane 1's buffer fills
        run_merge(2, 0, 0);
        run_merge(3, 0, 0);
        run_merge(4, 0, 0);

        // two delete-only keys in a row, the first finished by the lane alone
        run_merge(5, 0, 0);
    endtask

    task automatic test_stalls;
        long_stall_container[0] = 2;
        long_stall_container[1] = 6;
        run_merge(0, 10, 35);
        if (long_stall_done != 2)
            fail("long stalls were not applied");

        // Four keys complete during each stall, so that the encoder holds jobs back with its
        // header and format queues full.
        long_stall_container[0] = 1;
        long_stall_container[1] = 6;
        long_stall_length = 1200;
        run_merge(1, 0, 0);
        if (long_stall_done != 2)
            fail("long stalls were not applied in merge 1");

        // two encoder jobs that finish in consecutive cycles
        run_merge(2, 0, 0);
        if (long_stall_done != 2)
            fail("long stalls were not applied in merge 2");
    endtask

    task automatic test_overrun;
        real per_beat;
        rate_first_beat = 1;
        rate_last_beat = 128;
        run_merge(0, 0, 0);
        per_beat = real'(accept_cycle_last - accept_cycle_first) / 127.0;
        $display("lane fed alone: %0.2f cycles per beat over 127 beats of a 4,096-entry array", per_beat);
        if (per_beat > 2.25)
            fail($sformatf("lane fed alone takes a beat every %0.2f cycles", per_beat));
        rate_first_beat = -1;
        rate_last_beat = -1;
        run_merge(1, 0, 0);
    endtask

    task automatic test_encoder;
        interval_limit = 256;
        interval_from = 2;
        run_merge(0, 0, 0);
        $display("encoder: largest header interval %0d cycles after container %0d", interval_largest, interval_from);
        interval_limit = 0;
        run_merge(1, 5, 5);

        // lanes 1 and 3 alone from an idle start, at full rate
        if (params[0] != 32'd4)
            fail($sformatf("encoder case files hold %0d merges, expected 4", params[0]));
        rate_merge(2, 2, "lane 1, arrays of 4,096 random entries in words 0 to 199");
        rate_merge(3, 2, "lane 3, the same contents");

        // an interval over the limit fails the run once every merge has been compared
        if (interval_misses > 0)
            fail($sformatf("%s, %0d containers in all above the limit of 256 cycles", interval_first_miss,
                           interval_misses));
    endtask

    task automatic test_order;
        reg [31:0] data;
        integer waited;
        integer earlier;

        @(posedge reg_clk);
        write_bases(0);
        start_merge(0, 10, 10);
        finish_merge(0);
        expect_reg(ADDR_STATUS, 32'h4, 32'h7, "FRAME_ERROR after a tlast mismatch");
        check_counters("after the frame error merge");
        reg_write(ADDR_STATUS, 32'h2);
        expect_reg(ADDR_STATUS, 32'h4, 32'h7, "FRAME_ERROR after writing 1 to ORDER_ERROR");
        reg_write(ADDR_STATUS, 32'h4);
        expect_reg(ADDR_STATUS, 32'h0, 32'h7, "FRAME_ERROR after writing 1");

        // out-of-order merge, drained
        @(posedge reg_clk);
        write_bases(1);
        start_merge(1, 0, 10);
        finish_merge(1);
        expect_reg(ADDR_STATUS, 32'h2, 32'h7, "ORDER_ERROR after an out-of-order header");
        reg_write(ADDR_STATUS, 32'h4);
        expect_reg(ADDR_STATUS, 32'h2, 32'h7, "ORDER_ERROR after writing 1 to FRAME_ERROR");
        reg_write(ADDR_STATUS, 32'h0);
        expect_reg(ADDR_STATUS, 32'h2, 32'h7, "ORDER_ERROR after writing 0");
        reg_write(ADDR_STATUS, 32'h2);
        expect_reg(ADDR_STATUS, 32'h0, 32'h7, "ORDER_ERROR after writing 1");
        reg_read(ADDR_MERGES, data);
        if (data !== expect_merges)
            fail($sformatf("MERGES %0d after the out-of-order merge, expected %0d", data, expect_merges));
        adopt_counters;
        run_merge(2, 15, 15);

        // a header after its segment's end header, then a fabric reset and a clean merge
        @(posedge reg_clk);
        write_bases(3);
        start_merge(3, 0, 10);
        waited = 0;
        data = 32'd0;
        while (data[1] !== 1'b1) begin
            reg_read(ADDR_STATUS, data);
            waited = waited + 1;
            if (waited > 500)
                fail("ORDER_ERROR not set by a header after its segment's end header");
        end
        wait_clk(2000);
        earlier = fabric_resets_done;
        fabric_reset(16, -1);
        wait_reset_done(earlier);
        wait_clk(4);
        expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after the fabric reset that ends the merge");
        check_counters("after the fabric reset that ends the merge");
        run_merge(2, 5, 5);
    endtask

    task automatic reg_write_with_fabric_reset(input integer address, input [31:0] data, input integer at_cycle,
                                               output integer acks, output integer cycles);
        integer edge_count;
        integer earlier;
        reg seen;
        earlier = ack_count;
        reg_begin(1'b1, address, data);
        edge_count = 0;
        seen = 1'b0;
        while (!seen) begin
            if (edge_count == at_cycle)
                reset_request = 16;
            @(posedge reg_clk);
            edge_count = edge_count + 1;
            if (reg_ack === 1'b1)
                seen = 1'b1;
            if (edge_count > 5000)
                fail("no reg_ack for a write cut by a fabric reset");
        end
        reg_req <= 1'b0;
        while (reg_ack !== 1'b0)
            @(posedge reg_clk);
        cycles = edge_count;
        wait (!reset_active && reset_request == 0);
        wait_clk(8);
        @(posedge reg_clk);
        acks = ack_count - earlier;
    endtask

    task automatic test_rst_fabric;
        reg [31:0] data;
        integer earlier;
        integer clean_cycles;
        integer acks;
        integer cycles;
        integer at_cycle;
        integer kept;
        integer lost;
        reg [31:0] value;

        @(posedge reg_clk);
        write_bases(0);
        reg_write(ADDR_STATUS, 32'h0);
        start_merge(0, 0, 20);
        wait_input(param(0, 1) / 2);
        @(posedge clk);
        if (!s_axis_tvalid)
            fail("bench: s_axis_tvalid low when the fabric reset starts");
        earlier = fabric_resets_done;
        fabric_reset(16, 1);

        // an access that waits out the reset
        @(posedge reg_clk);
        reg_read(ADDR_BASE0, data);
        if (data !== 32'd0)
            fail($sformatf("BASE0 read during the fabric reset returns %08x", data));
        wait_reset_done(earlier);
        expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the fabric reset");
        expect_reg(ADDR_STATUS, 32'h0, 32'h6, "STATUS after the fabric reset");
        expect_reg(ADDR_BASE0 + 1, 32'h0, 32'hFFFF_FFFF, "BASE1 after the fabric reset");
        expect_reg(ADDR_BASE0 + 2, 32'h0, 32'hFFFF_FFFF, "BASE2 after the fabric reset");
        expect_reg(ADDR_BASE0 + 3, 32'h0, 32'hFFFF_FFFF, "BASE3 after the fabric reset");
        expect_reg(ADDR_MERGES, 32'h0, 32'hFFFF_FFFF, "MERGES after the fabric reset");
        finish_merge(1);
        expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after merge 1");
        check_counters("after the merge that followed the fabric reset");

        // a fabric reset in each reg_clk cycle of a write
        @(posedge reg_clk);
        reg_write_with_fabric_reset(ADDR_BASE0 + 1, 32'h1357_9BDF, 1000, acks, clean_cycles);
        $display("clean register write: reg_ack seen after %0d reg_clk cycles", clean_cycles);
        kept = 0;
        lost = 0;
        for (at_cycle = 0; at_cycle < clean_cycles; at_cycle = at_cycle + 1) begin
            value = 32'hA500_0000 | (at_cycle << 8) | 32'h5A;
            reg_write_with_fabric_reset(ADDR_BASE0 + 1, value, at_cycle, acks, cycles);
            if (acks != 1)
                fail($sformatf("%0d reg_ack pulses for a write with a fabric reset in cycle %0d", acks, at_cycle));
            reg_read(ADDR_BASE0 + 1, data);
            if (data === value)
                kept = kept + 1;
            else if (data === 32'd0 && at_cycle > 0)
                lost = lost + 1;
            else
                fail($sformatf("BASE1 reads %08x after a write of %08x with a fabric reset in cycle %0d",
                               data, value, at_cycle));
        end
        $display("fabric reset during a write: %0d of %0d cycles keep the written value, %0d the reset value",
                 kept, clean_cycles, lost);

        // A fabric reset while a last beat with a partial tkeep waits, then a merge whose first
        // beats are compared, tkeep included.
        @(posedge reg_clk);
        write_bases(1);
        earlier = fabric_resets_done;
        partial_held = 0;
        reset_at_partial = 1'b1;
        start_merge(1, 0, 0);
        wait_reset_done(earlier);
        if (partial_held < 4)
            fail("bench: no partial last beat was held at the fabric reset");
        clear_expected;
        run_merge(0, 10, 10);
    endtask

    task automatic test_rst_reg;
        reg [31:0] data;
        reg [31:0] old_value;
        reg [31:0] new_value;
        reg [31:0] second;
        integer at_cycle;
        integer edge_count;
        integer earlier;
        integer clean_cycles;
        reg hold;

        @(posedge reg_clk);
        write_bases(0);
        start_merge(0, 15, 15);
        wait_input(param(0, 1) / 2);

        // register reset in the second cycle of a read, then an access at once
        @(posedge reg_clk);
        reg_begin(1'b0, ADDR_MERGES, 32'd0);
        @(posedge reg_clk);
        reg_rst_n <= 1'b0;
        reg_req <= 1'b0;
        repeat (4) begin
            @(posedge reg_clk);
        end
        reg_rst_n <= 1'b1;
        reg_begin(1'b0, ADDR_BASE0, 32'd0);
        reg_end(data);
        if (data !== param(0, 4))
            fail($sformatf("BASE0 reads %08x after a register reset", data));
        finish_merge(0);
        expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after merge 0");
        check_counters("after a register reset during the merge");

        // clean write length
        @(posedge reg_clk);
        reg_begin(1'b1, ADDR_BASE0 + 2, 32'h0F0F_F0F0);
        edge_count = 0;
        while (reg_ack !== 1'b1 || edge_count == 0) begin
            @(posedge reg_clk);
            edge_count = edge_count + 1;
        end
        clean_cycles = edge_count;
        reg_req <= 1'b0;
        while (reg_ack !== 1'b0)
            @(posedge reg_clk);
        old_value = 32'h0F0F_F0F0;

        // a register reset in each reg_clk cycle of a write
        for (at_cycle = 0; at_cycle <= clean_cycles; at_cycle = at_cycle + 1) begin
            hold = (at_cycle == 1);
            new_value = ~old_value ^ (at_cycle << 4);
            earlier = ack_count;
            reg_begin(1'b1, ADDR_BASE0 + 2, new_value);
            repeat (at_cycle) @(posedge reg_clk);
            reg_rst_n <= 1'b0;
            if (!hold)
                reg_req <= 1'b0;
            for (edge_count = 1; edge_count <= 4; edge_count = edge_count + 1) begin
                @(posedge reg_clk);
                if (edge_count >= 3 && reg_ack !== 1'b0)
                    fail($sformatf("reg_ack high %0d cycles into a register reset", edge_count));
            end
            if (!hold && at_cycle + 2 < clean_cycles && ack_count != earlier)
                fail($sformatf("reg_ack given for a write cut by a register reset in cycle %0d", at_cycle));
            reg_rst_n <= 1'b1;
            if (hold) begin
                reg_end(data);
                reg_begin(1'b0, ADDR_BASE0 + 2, 32'd0);
                reg_end(data);
                if (data !== new_value)
                    fail($sformatf("BASE2 reads %08x after a write held through a register reset, expected %08x",
                                   data, new_value));
            end else begin
                reg_begin(1'b0, ADDR_BASE0 + 2, 32'd0);
                reg_end(data);
                if (data !== old_value && data !== new_value)
                    fail($sformatf("BASE2 reads %08x after a register reset in cycle %0d of a write of %08x over %08x",
                                   data, at_cycle, new_value, old_value));
                reg_read(ADDR_BASE0 + 2, second);
                if (second !== data)
                    fail($sformatf("BASE2 changes from %08x to %08x after a register reset", data, second));
            end
            $display("register reset in cycle %0d of a write: BASE2 holds the %s value", at_cycle,
                     data === new_value ? "new" : "old");
            old_value = data;
        end
        check_counters("after the register reset sweep");
    endtask

    task automatic both_resets(input integer restart);
        integer earlier;
        earlier = fabric_resets_done;
        @(posedge reg_clk);
        reset_restart = restart;
        reset_request = 16;
        reg_rst_n <= 1'b0;
        repeat (4) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
        clear_expected;
    endtask

    task automatic test_rst_both;
        reg [31:0] data;
        integer earlier;
        integer share;

        // first resets, from the start state
        repeat (4) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
        reg_begin(1'b0, ADDR_ID, 32'd0);
        reg_end(data);
        if (data !== ID_VALUE)
            fail($sformatf("ID reads %08x in the first access after the resets", data));
        run_merge(0, 10, 10);

        // both resets again from a random cycle of a merge
        @(posedge reg_clk);
        write_bases(1);
        start_merge(1, 5, 10);
        share = 20 + (seed * 37) % 60;
        wait_input(param(1, 1) * share / 100);
        earlier = fabric_resets_done;
        both_resets(-1);
        reg_begin(1'b1, ADDR_BASE0, param(2, 4));
        reg_end(data);
        wait_reset_done(earlier);
        expect_reg(ADDR_BASE0, param(2, 4), 32'hFFFF_FFFF, "BASE0 written in the first access after the resets");
        expect_reg(ADDR_BASE0 + 1, 32'd0, 32'hFFFF_FFFF, "BASE1 after the resets");
        expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after the resets");
        check_counters("after both resets");
        run_merge(2, 10, 10);
    endtask

    task automatic test_merges;
        reg [31:0] data;
        integer lane;
        integer misses;

        if (params[0] != 32'd4)
            fail($sformatf("merges case files hold %0d merges, expected 4", params[0]));

        @(posedge reg_clk);
        write_bases(0);
        start_merge(0, 5, 5);
        chain_next = 1;
        wait_input(20);
        @(posedge reg_clk);
        expect_reg(ADDR_STATUS, 32'h1, 32'h1, "BUSY during merge 0");
        for (lane = 0; lane < 4; lane = lane + 1) begin
            reg_write(ADDR_BASE0 + lane, param(1, 4 + lane));
            expect_reg(ADDR_BASE0 + lane, param(1, 4 + lane), 32'hFFFF_FFFF, "BASE written during merge 0");
        end
        finish_merge(0);
        wait (current_merge == 1 && merge_request < 0);
        wait_input(20);
        @(posedge reg_clk);
        write_bases(2);
        chain_next = 2;
        finish_merge(1);
        wait (current_merge == 2 && merge_request < 0);
        finish_merge(2);
        expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after three merges");
        check_counters("after three merges");

        // Every container of merge 3 takes 256 reads. A key may start into its buffer once the
        // encoder is within 10 words of the end of the key before, so no header may wait longer.
        misses = interval_misses;
        interval_limit = 256 + 10;
        interval_from = 0;
        run_merge(3, 0, 0);
        interval_limit = 0;
        $display("containers of 256 reads: largest header interval %0d cycles", interval_largest);
        if (interval_misses != misses)
            fail($sformatf("%s, %0d containers in all above %0d cycles", interval_miss, interval_misses - misses,
                           256 + 10));
    endtask

    // each counter only grows during a merge, from its value before it to its value after it
    task automatic watch_counters(input integer merge);
        reg [31:0] data;
        reg [31:0] previous [0:3];
        reg [31:0] final_value [0:3];
        integer index;
        integer reads;

        previous[0] = expect_merges;
        previous[1] = expect_containers;
        previous[2] = expect_ids;
        previous[3] = expect_dropped;
        final_value[0] = expect_merges + 1;
        final_value[1] = expect_containers + param(merge, 8);
        final_value[2] = expect_ids + param(merge, 9);
        final_value[3] = expect_dropped + param(merge, 10);
        reads = 0;
        while (!merge_finished[merge]) begin
            for (index = 0; index < 4; index = index + 1) begin
                reg_read(ADDR_MERGES + index, data);
                if (data < previous[index])
                    fail($sformatf("counter %02x falls from %0d to %0d", ADDR_MERGES + index, previous[index], data));
                if (data > final_value[index])
                    fail($sformatf("counter %02x reads %0d during merge %0d, above its final value %0d",
                                   ADDR_MERGES + index, data, merge, final_value[index]));
                previous[index] = data;
            end
            reads = reads + 1;
        end
        $display("counters read %0d times during merge %0d, last CONTAINERS %0d of %0d, DROPPED %0d of %0d", reads,
                 merge, previous[1], final_value[1], previous[3], final_value[3]);
    endtask

    task automatic test_regs;
        reg [31:0] data;
        integer index;
        integer unmapped [0:8];
        real per_container;

        unmapped[0] = 'h02;
        unmapped[1] = 'h03;
        unmapped[2] = 'h0C;
        unmapped[3] = 'h0F;
        unmapped[4] = 'h10;
        unmapped[5] = 'h14;
        unmapped[6] = 'h41;
        unmapped[7] = 'h84;
        unmapped[8] = 'hFF;

        // register map
        @(posedge reg_clk);
        expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS at reset");
        for (index = 0; index < 4; index = index + 1)
            expect_reg(ADDR_BASE0 + index, 32'd0, 32'hFFFF_FFFF, "BASE at reset");
        check_counters("at reset");
        for (index = 0; index < 4; index = index + 1)
            reg_write(ADDR_BASE0 + index, 32'h8000_0001 << index ^ 32'hDEAD_BEEF);
        for (index = 0; index < 9; index = index + 1)
            reg_write(unmapped[index], 32'hFFFF_FFFF);
        for (index = 0; index < 9; index = index + 1)
            expect_reg(unmapped[index], 32'd0, 32'hFFFF_FFFF, "unmapped address");
        reg_write(ADDR_ID, 32'h0);
        reg_write(ADDR_MERGES, 32'h1234);
        reg_write(ADDR_CONTAINERS, 32'h1234);
        reg_write(ADDR_IDS, 32'h1234);
        reg_write(ADDR_DROPPED, 32'h1234);
        reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
        expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
        expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after a write");
        check_counters("after writes to read-only registers");
        for (index = 0; index < 4; index = index + 1)
            expect_reg(ADDR_BASE0 + index, 32'h8000_0001 << index ^ 32'hDEAD_BEEF, 32'hFFFF_FFFF, "BASE read-back");

        // counters read while counting
        write_bases(0);
        start_merge(0, 10, 30);
        watch_counters(0);
        finish_merge(0);
        check_counters("after merge 0");

        run_merge(1, 0, 0);

        run_merge(2, 0, 0);
        per_container = real'(last_header_cycle - first_header_cycle) / real'(containers_seen - 1);
        $display("word shift 240 and 16: %0.2f cycles per container", per_container);

        // IDs moved above 2^32 - 1, with the counters read while they count
        @(posedge reg_clk);
        write_bases(3);
        start_merge(3, 10, 10);
        watch_counters(3);
        finish_merge(3);
        expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after merge 3");
        check_counters("after the merge at the top of the ID space");
        $display("top of the ID space: %0d IDs emitted and %0d dropped", param(3, 9), param(3, 10));

        // the dropped count passes 2^17 during this merge, with the counters read while they count
        @(posedge reg_clk);
        write_bases(4);
        start_merge(4, 0, 10);
        watch_counters(4);
        finish_merge(4);
        expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after merge 4");
        check_counters("after the dropped count passes 2^17");
        $display("dropped count past 2^17: %0d dropped in all", expect_dropped);
    endtask

    // A merge whose ports stop moving is abandoned with a fabric reset, and the run goes on to the
    // next pair, so that one run shows every case that hangs.
    integer hang_cycles = 2000;
    integer hangs = 0;
    string  first_hang = "";

    task automatic watch_merge(input integer merge, output reg hung);
        integer earlier;
        string  message;
        hung = 1'b0;
        while (!merge_finished[merge] && !hung) begin
            @(posedge clk);
            if (cycle - last_handshake_cycle > hang_cycles)
                hung = 1'b1;
        end
        if (hung) begin
            message = $sformatf("merge %0d takes no beat at either port for %0d cycles, %0d of %0d input beats and %0d of %0d output beats taken",
                                merge, hang_cycles, in_position - in_start, in_end - in_start, out_position - out_start,
                                out_end - out_start);
            $display("cycle %0d: %s", cycle, message);
            if (hangs == 0)
                first_hang = message;
            hangs = hangs + 1;
            chain_next = -1;
            earlier = fabric_resets_done;
            fabric_reset(16, -1);
            wait_reset_done(earlier);
            wait_clk(4);
        end else begin
            finish_merge(merge);
        end
    endtask

    // the second merge starts right after the first one's end header, or gap cycles later
    task automatic merge_pair(input integer first, input integer second, input integer gap);
        reg hung;
        @(posedge reg_clk);
        write_bases(first);
        start_merge(first, 0, 0);
        if (gap == 0)
            chain_next = second;
        watch_merge(first, hung);
        if (!hung) begin
            if (gap == 0) begin
                wait (current_merge == second && merge_request < 0);
            end else begin
                write_bases(second);
                wait_clk(gap);
                start_merge(second, 0, 0);
            end
            watch_merge(second, hung);
        end
        if (!hung) begin
            expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, $sformatf("after merge %0d STATUS", second));
            check_counters($sformatf("after merge %0d", second));
        end
    endtask

    task automatic test_delete_end;
        reg hung;
        if (params[0] != 32'd13)
            fail($sformatf("delete_end case files hold %0d merges, expected 13", params[0]));

        // lane 0: 20 delete words, then merge B right after and after an idle gap
        merge_pair(0, 1, 0);
        merge_pair(2, 3, 6000);

        // lane 2: a run list, lane 1: two delete-only keys, lane 0: a bitmap in merge B
        merge_pair(4, 5, 0);
        merge_pair(6, 7, 0);
        merge_pair(8, 9, 0);

        // lane 3, with a merge of the other lanes before merge B
        merge_pair(10, 11, 0);
        @(posedge reg_clk);
        write_bases(12);
        start_merge(12, 0, 0);
        watch_merge(12, hung);

        if (hangs > 0)
            fail($sformatf("%s, %0d merges hung in all", first_hang, hangs));
    endtask

    // Header intervals with both streams at full rate. They are counted from the header of
    // container "from" of each merge on, because the keys before it load into an idle lane,
    // where each load waits for the one before it rather than for a pair's reads.
    task automatic rate_merge(input integer merge, input integer from, input string what);
        integer misses;
        real    mean;
        misses = interval_misses;
        interval_limit = 256;
        interval_from = from;
        run_merge(merge, 0, 0);
        interval_limit = 0;
        if (interval_start_cycle < 0 || containers_seen < from + 2)
            fail($sformatf("bench: merge %0d has %0d containers, too few to count from container %0d", merge,
                           containers_seen, from));
        mean = real'(last_header_cycle - interval_start_cycle) / real'(containers_seen - 1 - from);
        $display("merge %0d, %s: header intervals from container %0d to %0d, largest %0d, mean %0.2f cycles, %0d above 256",
                 merge, what, from, containers_seen - 1, interval_largest, mean, interval_misses - misses);
    endtask

    // A bitmap's 128 payload beats load in 256 cycles. The beats that wait in the skid and lane
    // buffers only shorten that at the port, and the credit loop adds at most five cycles.
    localparam ACCEPT_LIMIT = 256 + 5;
    integer accept_misses = 0;
    string  first_accept_miss = "";

    function automatic integer first_bitmap(input integer merge);
        integer start;
        integer index;
        start = param(merge, 0);
        first_bitmap = -1;
        for (index = start + param(merge, 1) - 1; index >= start; index = index - 1)
            if (in_mem[index][513] && in_mem[index][1:0] == 2'd1)
                first_bitmap = index - start;
    endfunction

    task automatic accept_merge(input integer merge, input string what);
        integer accepted;
        string  message;
        rate_first_beat = first_bitmap(merge);
        rate_last_beat = rate_first_beat + 128;
        if (rate_first_beat < 0)
            fail($sformatf("bench: no bitmap in merge %0d", merge));
        run_merge(merge, 0, 0);
        if (accept_cycle_first < 0 || accept_cycle_last < 0)
            fail($sformatf("bench: the bitmap of merge %0d was not seen at the input", merge));
        accepted = accept_cycle_last - accept_cycle_first;
        $display("merge %0d, %s: the bitmap's last payload beat is accepted %0d cycles after its header", merge, what,
                 accepted);
        if (accepted > ACCEPT_LIMIT) begin
            message = $sformatf("the bitmap of merge %0d takes %0d cycles from its header to its last payload beat, limit %0d",
                                merge, accepted, ACCEPT_LIMIT);
            if (accept_misses == 0)
                first_accept_miss = message;
            accept_misses = accept_misses + 1;
        end
        rate_first_beat = -1;
        rate_last_beat = -1;
    endtask

    task automatic rate_verdict;
        if (accept_misses > 0)
            fail($sformatf("%s, %0d bitmaps over the limit, %0d header intervals above 256 cycles", first_accept_miss,
                           accept_misses, interval_misses));
        if (interval_misses > 0)
            fail($sformatf("%s, %0d header intervals in all above 256 cycles", interval_first_miss, interval_misses));
    endtask

    task automatic test_rate_load;
        if (params[0] != 32'd9)
            fail($sformatf("rate_load case files hold %0d merges, expected 9", params[0]));
        accept_merge(0, "lane 3, a lone bitmap");
        accept_merge(1, "lane 0 after three end headers, a lone bitmap");
        rate_merge(2, 2, "lane 3, bitmaps");
        rate_merge(3, 2, "lane 1 after three end headers, bitmaps");
        rate_merge(4, 2, "lane 0, one entry in every word");
        rate_merge(5, 2, "lane 0, two entries in every word");
        rate_merge(6, 2, "lane 0, four entries in every word");
        rate_merge(7, 2, "lane 0, eight entries in every word");
        rate_merge(8, 2, "lane 2 with BASE2 0x00040dfa, bitmaps");
        rate_verdict;
    endtask

    task automatic test_rate_lanes;
        if (params[0] != 32'd2)
            fail($sformatf("rate_lanes case files hold %0d merges, expected 2", params[0]));
        rate_merge(0, 2, "four lanes, one entry in every word");
        rate_merge(1, 2, "lanes 0 to 2, one entry in every word");
        rate_verdict;
    endtask

    task automatic test_rate_choice;
        if (params[0] != 32'd1)
            fail($sformatf("rate_choice case files hold %0d merges, expected 1", params[0]));
        rate_merge(0, 2, "lane 0, bitmaps");
        rate_verdict;
    endtask

    task automatic test_rate_entries;
        if (params[0] != 32'd1)
            fail($sformatf("rate_entries case files hold %0d merges, expected 1", params[0]));
        rate_merge(0, 2, "lane 2, arrays of 16 entries in every word");
        rate_verdict;
    endtask

    task automatic test_rate_spread;
        if (params[0] != 32'd1)
            fail($sformatf("rate_spread case files hold %0d merges, expected 1", params[0]));
        rate_merge(0, 2, "lane 2, arrays of 4,096 random entries in words 0 to 199");
        rate_verdict;
    endtask

    task automatic test_rate_kinds;
        if (params[0] != 32'd3)
            fail($sformatf("rate_kinds case files hold %0d merges, expected 3", params[0]));
        rate_merge(0, 2, "lane 1, bitmaps and arrays of 16 entries in every word");
        rate_merge(1, 2, "lane 3, the same with other contents");
        rate_merge(2, 2, $sformatf("key k from lane k mod 2 with BASE0 0x%08x and BASE1 0x%08x", param(2, 4), param(2, 5)));
        rate_verdict;
    endtask

    task automatic test_rate_shift;
        integer merge;
        if (params[0] != 32'd5)
            fail($sformatf("rate_shift case files hold %0d merges, expected 5", params[0]));
        for (merge = 0; merge < 4; merge = merge + 1)
            rate_merge(merge, 2, $sformatf("one lane with bases 0x%08x 0x%08x 0x%08x 0x%08x, bitmaps with no zero word",
                                           param(merge, 4), param(merge, 5), param(merge, 6), param(merge, 7)));
        rate_merge(4, 2, $sformatf("lanes 0 and 1 with BASE0 0x%08x and BASE1 0x%08x, bitmaps and arrays of 16 entries in every word",
                                   param(4, 4), param(4, 5)));
        rate_verdict;
    endtask

    task automatic test_rate_handover;
        if (params[0] != 32'd3)
            fail($sformatf("rate_handover case files hold %0d merges, expected 3", params[0]));
        rate_merge(0, 2, "lane 1, arrays of 4,096 random entries in words 0 to 199");
        rate_merge(1, 2, "the same with other contents");
        rate_merge(2, 2, "the same with other contents");
        rate_verdict;
    endtask

    task automatic test_rate_random;
        integer merge;
        if (params[0] != 32'd3)
            fail($sformatf("rate_random case files hold %0d merges, expected 3", params[0]));
        for (merge = 0; merge < 3; merge = merge + 1)
            rate_merge(merge, 2, "lane 3, arrays of 4,096 random entries in all 256 words");
        rate_verdict;
    endtask

    task automatic test_rate_undecided;
        if (params[0] != 32'd2)
            fail($sformatf("rate_undecided case files hold %0d merges, expected 2", params[0]));
        rate_merge(0, 2, "lanes 0 and 1 on every key, arrays of 16 entries in each of 32 words");
        rate_merge(1, 2, "four lanes on every key, the same");
        rate_verdict;
    endtask

    task automatic test_rate_long;
        if (params[0] != 32'd2)
            fail($sformatf("rate_long case files hold %0d merges, expected 2", params[0]));
        rate_merge(0, 2, "four lanes on every key, arrays of 16 entries in each of 80 to 112 words");
        rate_merge(1, 2, "four lanes on every key, arrays of 16 entries in each of 112 words");
        rate_verdict;
    endtask

    task automatic test_rate_windows;
        if (params[0] != 32'd1)
            fail($sformatf("rate_windows case files hold %0d merges, expected 1", params[0]));
        rate_merge(0, 2, "lane 0, arrays of 4,096 entries in groups of a word of 78 or 79 and three words of one");
        rate_verdict;
    endtask

    // the first beat of each merge is the delete header of key 0
    task automatic test_rate_delete;
        integer merge;
        if (params[0] != 32'd5)
            fail($sformatf("rate_delete case files hold %0d merges, expected 5", params[0]));
        for (merge = 0; merge < 5; merge = merge + 1)
            rate_merge(merge, 2, $sformatf("lane 1, a delete array of %0d entries and a bitmap with no zero word on every key",
                                           in_mem[param(merge, 0)][47:32]));
        rate_verdict;
    endtask

    task automatic test_rate_uneven;
        if (params[0] != 32'd3)
            fail($sformatf("rate_uneven case files hold %0d merges, expected 3", params[0]));
        rate_merge(0, 2, "lane 2, arrays of 24 entries in each word of words 0 to 127 and 8 in each of 128 to 255");
        rate_merge(1, 2, "lane 2, the same with the sparse half first");
        rate_merge(2, 2, "lane 2, the same with either half first at random");
        rate_verdict;
    endtask

    task automatic test_rate_idle;
        if (params[0] != 32'd2)
            fail($sformatf("rate_idle case files hold %0d merges, expected 2", params[0]));
        rate_merge(0, 2, "lane 0 with BASE0 0x0000eb6d, lane 1 idle with BASE1 0x0010efc3");
        rate_merge(1, 2, "the same with other contents");
        rate_verdict;
    endtask

    // From container 4 on, every lane has held a key before.
    task automatic test_rate_mix;
        if (params[0] != 32'd2)
            fail($sformatf("rate_mix case files hold %0d merges, expected 2", params[0]));
        rate_merge(0, 4, "key k from lane k mod 4");
        rate_merge(1, 4, "key k from lane k mod 4, other contents");
        rate_verdict;
    endtask

    // directed cases, run outside sign-off with probes bound into the sequencer or the lanes
    task automatic test_early_switch;
        if (params[0] != 32'd2)
            fail($sformatf("early_switch case files hold %0d merges, expected 2", params[0]));
        run_merge(0, 0, 0);
        run_merge(1, 0, 0);
    endtask

    task automatic test_delete_busy;
        if (params[0] != 32'd1)
            fail($sformatf("delete_busy case files hold %0d merges, expected 1", params[0]));
        run_merge(0, 0, 0);
    endtask

    task automatic test_clear;
        if (params[0] != 32'd3)
            fail($sformatf("clear case files hold %0d merges, expected 3", params[0]));
        run_merge(0, 0, 0);
        run_merge(1, 0, 0);
        run_merge(2, 0, 0);
    endtask

    integer ready_index;

    initial begin
        long_stall_container[0] = -1;
        long_stall_container[1] = -1;
        for (ready_index = 0; ready_index < 16; ready_index = ready_index + 1)
            merge_finished[ready_index] = 1'b0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "basic";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        verbose = $test$plusargs("verbose");
        in_random = 32'h9E37_79B9 ^ seed;
        out_random = 32'h7F4A_7C15 ^ (seed * 131);
        params[0] = 32'd0;
        $readmemh({"tests/cases/", test_name, "/params.hex"}, params);
        $readmemh({"tests/cases/", test_name, "/in.hex"}, in_mem);
        $readmemh({"tests/cases/", test_name, "/out.hex"}, out_mem);
        if (params[0] == 32'd0)
            fail({"no case files for test ", test_name});
        $display("test %s seed %0d: %0d merges, clk %0.3f ns", test_name, seed, params[0], period_ns);

        if (test_name == "workload" || test_name == "merges" || test_name == "delete_end")
            watchdog_cycles = 60000;
        else if (test_name.substr(0, 4) == "rate_")
            watchdog_cycles = 100000;
        else
            watchdog_cycles = 40000;

        // resets from time zero, at the minimum length in rst_both
        if (test_name == "rst_both") begin
            reset_active = 1'b1;
            reset_count = 16;
            reset_check_from = 3;
            reset_check_until = 1000000;
            test_rst_both;
        end else begin
            reset_active = 1'b1;
            reset_count = 24;
            repeat (8) @(posedge reg_clk);
            reg_rst_n <= 1'b1;
            wait (!reset_active);
            wait_clk(4);
            if (test_name == "basic")
                test_basic;
            else if (test_name == "workload")
                test_workload;
            else if (test_name == "sparse")
                test_sparse;
            else if (test_name == "stalls")
                test_stalls;
            else if (test_name == "overrun")
                test_overrun;
            else if (test_name == "encoder")
                test_encoder;
            else if (test_name == "order")
                test_order;
            else if (test_name == "rst_fabric")
                test_rst_fabric;
            else if (test_name == "rst_reg")
                test_rst_reg;
            else if (test_name == "merges")
                test_merges;
            else if (test_name == "regs")
                test_regs;
            else if (test_name == "delete_end")
                test_delete_end;
            else if (test_name == "rate_load")
                test_rate_load;
            else if (test_name == "rate_lanes")
                test_rate_lanes;
            else if (test_name == "rate_choice")
                test_rate_choice;
            else if (test_name == "rate_entries")
                test_rate_entries;
            else if (test_name == "rate_spread")
                test_rate_spread;
            else if (test_name == "rate_kinds")
                test_rate_kinds;
            else if (test_name == "rate_shift")
                test_rate_shift;
            else if (test_name == "rate_handover")
                test_rate_handover;
            else if (test_name == "rate_random")
                test_rate_random;
            else if (test_name == "rate_undecided")
                test_rate_undecided;
            else if (test_name == "rate_long")
                test_rate_long;
            else if (test_name == "rate_windows")
                test_rate_windows;
            else if (test_name == "rate_delete")
                test_rate_delete;
            else if (test_name == "rate_uneven")
                test_rate_uneven;
            else if (test_name == "rate_idle")
                test_rate_idle;
            else if (test_name == "rate_mix")
                test_rate_mix;
            else if (test_name == "early_switch")
                test_early_switch;
            else if (test_name == "delete_busy")
                test_delete_busy;
            else if (test_name == "clear")
                test_clear;
            else
                fail({"unknown test ", test_name});
        end
        $display("finished at cycle %0d", cycle);
        $display("BENCH PASS");
        $finish;
    end

endmodule
