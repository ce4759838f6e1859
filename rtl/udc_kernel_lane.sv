// One kernel lane: operand registers and three 14x10 multipliers. The
// operands load only for a tap that lands inside the row, so an idle lane's
// multipliers hold still. Each multiply is split over two cycles: the
// products of the intensity with the low and high five bits of the tap are
// registered, and their sum is formed in the next cycle ahead of the
// rotator. Only bits 23:5 of the product are kept, which is all that the
// rounding (I * k + 32) >> 6 needs, and bits 23:5 of lo + (hi << 5) are
// hi + lo[18:5] with no carry from below.
module udc_kernel_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        advance,
    input  logic        load,
    input  logic [29:0] tap,
    input  logic [41:0] intensity,
    output logic [56:0] product
);

    logic        operand_valid;
    logic [29:0] operand_tap;
    logic [41:0] operand_intensity;

    // Operands
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else if (flush | (advance & (operand_valid | load))) begin
            operand_valid <= load & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            operand_tap <= tap;
            operand_intensity <= intensity;
        end
    end

    // Partial products
    logic             multiply;
    logic [2:0][18:0] low_next;
    logic [2:0][18:0] high_next;
    logic [2:0][13:0] low_q;
    logic [2:0][18:0] high_q;

    assign multiply = operand_valid & advance;

    always_comb begin
        for (int color = 0; color < 3; color++) begin
            low_next[color] = operand_intensity[14*color +: 14] * operand_tap[10*color +: 5];
            high_next[color] = operand_intensity[14*color +: 14] * operand_tap[10*color + 5 +: 5];
        end
    end

    always_ff @(posedge clk) begin
        if (multiply) begin
            for (int color = 0; color < 3; color++) begin
                low_q[color] <= low_next[color][18:5];
                high_q[color] <= high_next[color];
            end
        end
    end

    // Final sum
    always_comb begin
        for (int color = 0; color < 3; color++) begin
            product[19*color +: 19] = high_q[color] + {5'd0, low_q[color]};
        end
    end

    // Bits 4:0 of the low product do not reach the rounded product
    // verilator lint_off UNUSEDSIGNAL
    logic [2:0][4:0] low_unused;
    // verilator lint_on UNUSEDSIGNAL

    always_comb begin
        for (int color = 0; color < 3; color++) begin
            low_unused[color] = low_next[color][4:0];
        end
    end

endmodule
