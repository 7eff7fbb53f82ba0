module ism_lane_buffer #(
    parameter BEATS = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         write,
    input  wire         write_header,
    input  wire [511:0] write_data,
    input  wire         pop,
    output reg          head_valid,
    output reg          head_header,
    output reg  [511:0] head_data,
    output wire         next_valid,
    output wire [511:0] next_data,
    output reg          credit
);

    // the loader reads a head register, and the other BEATS - 1 beats wait
    // in a ring of entries, each written only when its turn comes
    localparam WAITING = BEATS - 1;
    localparam COUNT_BITS = $clog2(WAITING + 1);

    reg [511:0]          beat [0:WAITING-1];
    reg [WAITING-1:0]    header;
    reg [COUNT_BITS-1:0] count;
    reg [WAITING-1:0]    write_select;
    reg [WAITING-1:0]    oldest;

    integer index;

    // an entry takes every beat written while it is selected, and is kept
    // only when the beat does not go straight to the head register, so that
    // its clock gate sees the write alone and not the loader's pop
    genvar entry;

    generate
        for (entry = 0; entry < WAITING; entry = entry + 1) begin : ring
            wire entry_clk;

            ism_clock_gate u_gate (
                .clk(clk),
                .enable(write & write_select[entry]),
                .scan_en(scan_en),
                .gclk(entry_clk)
            );

            always @(posedge entry_clk) begin
                beat[entry] <= write_data;
                header[entry] <= write_header;
            end
        end
    endgenerate

    reg [511:0] oldest_beat;
    reg         oldest_header;

    always @(*) begin
        oldest_beat = 512'd0;
        oldest_header = 1'b0;
        for (index = 0; index < WAITING; index = index + 1) begin
            oldest_beat = oldest_beat | ({512{oldest[index]}} & beat[index]);
            oldest_header = oldest_header | (oldest[index] & header[index]);
        end
    end

    // head register, filled from the oldest waiting beat or straight from
    // the input register when none waits
    wire waiting = count != {COUNT_BITS{1'b0}};
    wire head_load = (~head_valid | pop) & (waiting | write);
    wire head_direct = ~waiting;
    wire head_clk;

    ism_clock_gate u_head_gate (
        .clk(clk),
        .enable(head_load),
        .scan_en(scan_en),
        .gclk(head_clk)
    );

    always @(posedge head_clk) begin
        head_data <= head_direct ? write_data : oldest_beat;
        head_header <= head_direct ? write_header : oldest_header;
    end

    // occupancy, ring pointers and credits
    wire count_up = write & ~(head_load & head_direct);
    wire count_down = head_load & waiting;

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            count <= {COUNT_BITS{1'b0}};
            write_select <= {{(WAITING - 1){1'b0}}, 1'b1};
            oldest <= {{(WAITING - 1){1'b0}}, 1'b1};
            credit <= 1'b0;
        end else begin
            head_valid <= head_load | (head_valid & ~pop);
            if (count_up && !count_down)
                count <= count + 1'b1;
            else if (count_down && !count_up)
                count <= count - 1'b1;
            if (count_up)
                write_select <= {write_select[WAITING-2:0], write_select[WAITING-1]};
            if (count_down)
                oldest <= {oldest[WAITING-2:0], oldest[WAITING-1]};
            credit <= pop;
        end
    end

    assign next_valid = waiting;
    assign next_data = oldest_beat;

endmodule
