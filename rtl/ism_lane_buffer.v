module ism_lane_buffer #(
    parameter FRONT = 6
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
    output wire [511:0] head_data,
    output wire         next_valid,
    output wire [511:0] next_data,
    output reg          credit
);

    // the loader reads a head register, and the other FRONT - 1 beats of the
    // front wait in a ring of entries, each written only when its turn comes.
    // Beats that find the ring full, and every beat after them until the SRAM
    // is empty again, pass through 128 beats of SRAM behind the ring.
    localparam WAITING = FRONT - 1;
    localparam COUNT_BITS = $clog2(WAITING + 1);
    localparam SLICES = 8;
    localparam SLICE_BITS = 512 / SLICES;

    reg [511:0]          beat [0:WAITING-1];
    reg [WAITING-1:0]    header;
    reg [COUNT_BITS-1:0] count;
    reg [WAITING-1:0]    write_select;
    reg [WAITING-1:0]    oldest;

    integer index;

    // stored beats, even ones in bank 0 and odd ones in bank 1, so that a
    // write and a read of one cycle meet in one bank only when the stored
    // count is even, and the read then waits a cycle
    reg  [6:0]   store_pointer;
    reg  [6:0]   fetch_pointer;
    reg  [7:0]   stored;
    reg  [127:0] stored_header;
    reg          landing;
    reg          landing_header;
    wire [511:0] bank0_data;
    wire [511:0] bank1_data;

    wire any_stored = stored != 8'd0;
    wire ring_room = count < WAITING;
    wire direct = ~any_stored & ~landing & ring_room;
    wire store = write & ~direct;
    wire store_bank = store_pointer[0];
    wire fetch_bank = fetch_pointer[0];
    wire fetch_room = ({1'b0, count} + {{COUNT_BITS{1'b0}}, landing}) < WAITING;
    wire fetch = any_stored & fetch_room & ~(store & (store_bank == fetch_bank));

    wire [1:0] bank_write = {2{store}} & {store_bank, ~store_bank};
    wire [1:0] bank_read = {2{fetch}} & {fetch_bank, ~fetch_bank};
    wire [1:0] bank_enable = bank_write | bank_read;
    wire [5:0] bank0_address = bank_write[0] ? store_pointer[6:1] : fetch_pointer[6:1];
    wire [5:0] bank1_address = bank_write[1] ? store_pointer[6:1] : fetch_pointer[6:1];

    ism_sram_64x256 u_bank0_lo (
        .clk(clk),
        .ce(bank_enable[0]),
        .we(bank_write[0]),
        .addr(bank0_address),
        .wdata(write_data[255:0]),
        .rdata(bank0_data[255:0])
    );

    ism_sram_64x256 u_bank0_hi (
        .clk(clk),
        .ce(bank_enable[0]),
        .we(bank_write[0]),
        .addr(bank0_address),
        .wdata(write_data[511:256]),
        .rdata(bank0_data[511:256])
    );

    ism_sram_64x256 u_bank1_lo (
        .clk(clk),
        .ce(bank_enable[1]),
        .we(bank_write[1]),
        .addr(bank1_address),
        .wdata(write_data[255:0]),
        .rdata(bank1_data[255:0])
    );

    ism_sram_64x256 u_bank1_hi (
        .clk(clk),
        .ce(bank_enable[1]),
        .we(bank_write[1]),
        .addr(bank1_address),
        .wdata(write_data[511:256]),
        .rdata(bank1_data[511:256])
    );

    always @(posedge clk) begin
        if (store)
            stored_header[store_pointer] <= write_header;
        if (fetch)
            landing_header <= stored_header[fetch_pointer];
    end

    always @(posedge clk) begin
        if (rst) begin
            store_pointer <= 7'd0;
            fetch_pointer <= 7'd0;
            stored <= 8'd0;
            landing <= 1'b0;
        end else begin
            if (store)
                store_pointer <= store_pointer + 7'd1;
            if (fetch)
                fetch_pointer <= fetch_pointer + 7'd1;
            stored <= stored + {7'd0, store} - {7'd0, fetch};
            landing <= fetch;
        end
    end

    // the front takes a beat from the input or, one cycle after its read,
    // from the SRAM, never both in one cycle
    wire         front_write = (write & direct) | landing;
    wire         front_header = landing ? landing_header : write_header;
    wire [511:0] front_data;
    wire [511:0] oldest_beat;

    // ring and head control, shared by the slices
    wire waiting = count != {COUNT_BITS{1'b0}};
    wire head_load = (~head_valid | pop) & (waiting | front_write);
    wire head_direct = ~waiting;
    wire count_up = front_write & ~(head_load & head_direct);
    wire count_down = head_load & waiting;

    wire [COUNT_BITS-1:0] count_step_up = {{(COUNT_BITS - 1){1'b0}}, count_up};
    wire [COUNT_BITS-1:0] count_step_down = {{(COUNT_BITS - 1){1'b0}}, count_down};
    wire [COUNT_BITS-1:0] count_next = count + count_step_up - count_step_down;
    wire [WAITING-1:0]    oldest_next = count_down ? {oldest[WAITING-2:0], oldest[WAITING-1]} : oldest;

    wire head_clk;

    ism_clock_gate u_head_gate (
        .clk(clk),
        .enable(head_load),
        .scan_en(scan_en),
        .gclk(head_clk)
    );

    // Each 64-bit slice of the read side selects from its own copies of the
    // landing flag, bank, waiting flag and oldest entry, because one register
    // driving all 512 bits across both SRAM columns misses the clock. The
    // keep attribute stands on the process, because synthesis ignores it on
    // a reg and merges the copies.
    genvar slice;

    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : read_slice
            localparam LOW = slice * SLICE_BITS;

            reg               landing_copy;
            reg               bank_copy;
            reg               waiting_copy;
            reg [WAITING-1:0] oldest_copy;
            reg [SLICE_BITS-1:0] head_slice;
            reg [SLICE_BITS-1:0] oldest_slice;

            integer position;

            (* keep *)
            always @(posedge clk) begin
                bank_copy <= fetch_bank;
                if (rst) begin
                    landing_copy <= 1'b0;
                    waiting_copy <= 1'b0;
                    oldest_copy <= {{(WAITING - 1){1'b0}}, 1'b1};
                end else begin
                    landing_copy <= fetch;
                    waiting_copy <= count_next != {COUNT_BITS{1'b0}};
                    oldest_copy <= oldest_next;
                end
            end

            wire [SLICE_BITS-1:0] stored_slice = bank_copy ? bank1_data[LOW +: SLICE_BITS] : bank0_data[LOW +: SLICE_BITS];

            assign front_data[LOW +: SLICE_BITS] = landing_copy ? stored_slice : write_data[LOW +: SLICE_BITS];

            always @(*) begin
                oldest_slice = {SLICE_BITS{1'b0}};
                for (position = 0; position < WAITING; position = position + 1)
                    oldest_slice = oldest_slice | ({SLICE_BITS{oldest_copy[position]}} & beat[position][LOW +: SLICE_BITS]);
            end

            assign oldest_beat[LOW +: SLICE_BITS] = oldest_slice;

            // head register, filled from the oldest waiting beat or straight
            // from the front's input when none waits
            always @(posedge head_clk)
                head_slice <= waiting_copy ? oldest_slice : front_data[LOW +: SLICE_BITS];

            assign head_data[LOW +: SLICE_BITS] = head_slice;
        end
    endgenerate

    // an entry takes every beat written while it is selected, and is kept
    // only when the beat does not go straight to the head register, so that
    // its clock gate sees the write alone and not the loader's pop
    genvar entry;

    generate
        for (entry = 0; entry < WAITING; entry = entry + 1) begin : ring
            wire entry_clk;

            ism_clock_gate u_gate (
                .clk(clk),
                .enable(front_write & write_select[entry]),
                .scan_en(scan_en),
                .gclk(entry_clk)
            );

            always @(posedge entry_clk) begin
                beat[entry] <= front_data;
                header[entry] <= front_header;
            end
        end
    endgenerate

    reg oldest_header;

    always @(*) begin
        oldest_header = 1'b0;
        for (index = 0; index < WAITING; index = index + 1)
            oldest_header = oldest_header | (oldest[index] & header[index]);
    end

    always @(posedge head_clk)
        head_header <= head_direct ? front_header : oldest_header;

    // occupancy, ring pointers and credits
    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            count <= {COUNT_BITS{1'b0}};
            write_select <= {{(WAITING - 1){1'b0}}, 1'b1};
            oldest <= {{(WAITING - 1){1'b0}}, 1'b1};
            credit <= 1'b0;
        end else begin
            head_valid <= head_load | (head_valid & ~pop);
            count <= count_next;
            oldest <= oldest_next;
            if (count_up)
                write_select <= {write_select[WAITING-2:0], write_select[WAITING-1]};
            credit <= pop;
        end
    end

    assign next_valid = waiting;
    assign next_data = oldest_beat;

    // the top's credits keep every beat inside the buffer
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(store && stored == 8'd128));
            assert (!(count_up && !count_down && count == WAITING));
        end
    end

endmodule
