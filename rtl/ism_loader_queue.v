module ism_loader_queue (
    input  wire         clk,
    input  wire         rst,
    input  wire         push0_valid,
    input  wire [3:0]   push0_tag,
    input  wire [7:0]   push0_word,
    input  wire [255:0] push0_data,
    input  wire         push1_valid,
    input  wire [3:0]   push1_tag,
    input  wire [7:0]   push1_word,
    input  wire [255:0] push1_data,
    input  wire         push2_valid,
    input  wire [3:0]   push2_tag,
    input  wire [7:0]   push2_word,
    input  wire [255:0] push2_data,
    input  wire         pop,
    output wire         head_valid,
    output wire [3:0]   head_tag,
    output wire [7:0]   head_word,
    output wire [255:0] head_data,
    output reg  [3:0]   count
);

    localparam SLOTS = 7;

    reg [267:0]     slot [0:SLOTS-1];
    reg [SLOTS-1:0] write_select;
    reg [SLOTS-1:0] read_select;

    integer index;

    // one-hot pointers over the slots. Pushes come as a prefix (push0, then
    // push1, then push2), land in order, and each slot takes its push
    // straight from the select, with no merging mux.
    wire [SLOTS-1:0] write_one = {write_select[SLOTS-2:0], write_select[SLOTS-1]};
    wire [SLOTS-1:0] write_two = {write_select[SLOTS-3:0], write_select[SLOTS-1:SLOTS-2]};
    wire [SLOTS-1:0] write_three = {write_select[SLOTS-4:0], write_select[SLOTS-1:SLOTS-3]};
    wire [SLOTS-1:0] take0 = {SLOTS{push0_valid}} & write_select;
    wire [SLOTS-1:0] take1 = {SLOTS{push1_valid}} & write_one;
    wire [SLOTS-1:0] take2 = {SLOTS{push2_valid}} & write_two;

    always @(posedge clk) begin
        for (index = 0; index < SLOTS; index = index + 1) begin
            if (take0[index])
                slot[index] <= {push0_tag, push0_word, push0_data};
            else if (take1[index])
                slot[index] <= {push1_tag, push1_word, push1_data};
            else if (take2[index])
                slot[index] <= {push2_tag, push2_word, push2_data};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_select <= {{(SLOTS - 1){1'b0}}, 1'b1};
            read_select <= {{(SLOTS - 1){1'b0}}, 1'b1};
            count <= 4'd0;
        end else begin
            if (push2_valid)
                write_select <= write_three;
            else if (push1_valid)
                write_select <= write_two;
            else if (push0_valid)
                write_select <= write_one;
            if (pop)
                read_select <= {read_select[SLOTS-2:0], read_select[SLOTS-1]};
            count <= count + {3'b000, push0_valid} + {3'b000, push1_valid} + {3'b000, push2_valid} - {3'b000, pop};
        end
    end

    reg [267:0] head;

    always @(*) begin
        head = 268'd0;
        for (index = 0; index < SLOTS; index = index + 1)
            head = head | ({268{read_select[index]}} & slot[index]);
    end

    assign head_valid = count != 4'd0;
    assign head_tag = head[267:264];
    assign head_word = head[263:256];
    assign head_data = head[255:0];

endmodule
