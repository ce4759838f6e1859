// One kernel lane: operand registers and three 14x10 multipliers. The
// operands load only for a tap that lands inside the row, so an idle lane's
// multipliers hold still. The product keeps bits 23:5, which is all that the
// rounding (I * k + 32) >> 6 needs.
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

    // Products
    logic        multiply;
    logic [56:0] product_next;

    assign multiply = operand_valid & advance;

    always_comb begin
        for (int color = 0; color < 3; color++) begin
            // Bits 4:0 do not reach the rounded product
            // verilator lint_off UNUSEDSIGNAL
            logic [23:0] full;
            // verilator lint_on UNUSEDSIGNAL
            full = operand_intensity[14*color +: 14] * operand_tap[10*color +: 10];
            product_next[19*color +: 19] = full[23:5];
        end
    end

    always_ff @(posedge clk) begin
        if (multiply) begin
            product <= product_next;
        end
    end

endmodule
