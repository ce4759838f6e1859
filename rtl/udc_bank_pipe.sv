// Read-add-write pipeline of one correction bank. An operation reads in
// stage 0, compares its address in stage 1, adds with saturation in stage 2
// and writes back in stage 3. The three writes still in flight when a read
// goes out are kept with their sums, and the youngest one at the same address
// replaces the read data. Zero writes (sweeps and clears) take part in this
// like any other write.
module udc_bank_pipe (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        add_op,
    input  logic        zero_op,
    input  logic [6:0]  op_address,

    input  logic [59:0] read_data,
    input  logic [56:0] product,

    output logic        write_en,
    output logic [6:0]  write_address,
    output logic [63:0] write_data
);

    // Stage 1: read data and address compare
    logic       add1_q;
    logic       zero1_q;
    logic [6:0] address1_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add1_q <= 1'b0;
            zero1_q <= 1'b0;
        end else if (add_op | zero_op | add1_q | zero1_q) begin
            add1_q <= add_op;
            zero1_q <= zero_op;
        end
    end

    always_ff @(posedge clk) begin
        if (add_op | zero_op) begin
            address1_q <= op_address;
        end
    end

    // Stage 2 and the write history
    logic        add2_q;
    logic        zero2_q;
    logic [6:0]  address2_q;
    logic [2:0]  forward2_q;
    logic [56:0] product2_q;
    logic [59:0] memory2_q;

    logic        write3_q;
    logic [6:0]  address3_q;
    logic [59:0] sum3_q;

    logic        write4_q;
    logic [6:0]  address4_q;
    logic [59:0] sum4_q;

    logic [59:0] sum5_q;

    logic        write2;
    logic [2:0]  match;
    logic [2:0]  forward;

    assign write2 = add2_q | zero2_q;

    assign match[0] = write2 & (address2_q == address1_q);
    assign match[1] = write3_q & (address3_q == address1_q);
    assign match[2] = write4_q & (address4_q == address1_q);

    // Youngest write first
    assign forward[0] = match[0];
    assign forward[1] = match[1] & ~match[0];
    assign forward[2] = match[2] & ~match[1] & ~match[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add2_q <= 1'b0;
            zero2_q <= 1'b0;
            write3_q <= 1'b0;
            write4_q <= 1'b0;
        end else if (add1_q | zero1_q | write2 | write3_q | write4_q) begin
            add2_q <= add1_q;
            zero2_q <= zero1_q;
            write3_q <= write2;
            write4_q <= write3_q;
        end
    end

    always_ff @(posedge clk) begin
        if (add1_q | zero1_q) begin
            address2_q <= address1_q;
        end
    end

    always_ff @(posedge clk) begin
        if (add1_q) begin
            forward2_q <= forward;
            product2_q <= product;
            memory2_q <= read_data;
        end
    end

    // Stage 2 add: A + ((I * k + 32) >> 6), saturated per color
    logic [59:0] operand;
    logic [59:0] sum2;

    always_comb begin
        operand = memory2_q;
        if (forward2_q[0]) begin
            operand = sum3_q;
        end else if (forward2_q[1]) begin
            operand = sum4_q;
        end else if (forward2_q[2]) begin
            operand = sum5_q;
        end
    end

    always_comb begin
        for (int color = 0; color < 3; color++) begin
            logic [20:0] total;
            total = {1'b0, operand[20*color +: 20]}
                  + {3'b000, product2_q[19*color + 1 +: 18]}
                  + {20'd0, product2_q[19*color]};
            sum2[20*color +: 20] = total[20] ? 20'hfffff : total[19:0];
        end
    end

    // Stage 3 write and history shift
    always_ff @(posedge clk) begin
        if (write2) begin
            address3_q <= address2_q;
            sum3_q <= zero2_q ? 60'd0 : sum2;
        end
    end

    always_ff @(posedge clk) begin
        if (write3_q) begin
            address4_q <= address3_q;
            sum4_q <= sum3_q;
        end
    end

    always_ff @(posedge clk) begin
        if (write4_q) begin
            sum5_q <= sum4_q;
        end
    end

    assign write_en = write3_q;
    assign write_address = address3_q;
    assign write_data = {4'd0, sum3_q};

endmodule
