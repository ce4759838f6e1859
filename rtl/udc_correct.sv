// Subtract and blend: removes the correction sample from both pixels of the
// output beat, adds the weighted luma detail of each pixel's 3x3 window and
// rounds to U16.0 with a clamp. The beat takes its sample when it enters
// stage 7, so a missing sample holds the whole pipeline.
module udc_correct (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         advance,
    input  logic         core_init,
    input  logic [7:0]   cfg_blend_weight,

    // Output beat
    input  logic         window_valid,
    input  logic [191:0] window_luma,
    input  logic         window_first_row,
    input  logic         window_last_row,
    input  logic         window_first_beat,
    input  logic         window_last_beat,
    input  logic [119:0] centre_pixels,

    // Correction sample
    input  logic [59:0]  corr_sample,

    // Result, stage 10
    output logic         result_valid,
    output logic [95:0]  result_pixels,
    output logic         result_user,
    output logic         result_last,
    output logic         result_frame_end,

    output logic         busy
);

    logic [15:0] luma [3][4];

    for (genvar row = 0; row < 3; row++) begin : g_row
        for (genvar column = 0; column < 4; column++) begin : g_column
            assign luma[row][column] = window_luma[64*row+16*column +: 16];
        end
    end

    // Stage 7: subtraction and row sums
    logic        s7_valid;
    logic [2:0]  s7_flags;
    logic [19:0] s7_difference [6];
    logic [17:0] s7_row_sum [2][3];
    logic [15:0] s7_centre [2];

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            s7_valid <= 1'b0;
        end else if (advance) begin
            s7_valid <= window_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && window_valid) begin
            s7_flags <= {window_first_row & window_first_beat, window_last_beat,
                         window_last_row & window_last_beat};
        end
    end

    for (genvar color = 0; color < 6; color++) begin : g_subtract
        logic [20:0] difference;

        assign difference = {1'b0, centre_pixels[20*color +: 20]} - {1'b0, corr_sample[20*(color % 3) +: 20]};

        always_ff @(posedge clk) begin
            if (advance && window_valid) begin
                s7_difference[color] <= difference[20] ? 20'd0 : difference[19:0];
            end
        end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_window
        for (genvar row = 0; row < 3; row++) begin : g_row_sum
            always_ff @(posedge clk) begin
                if (advance && window_valid) begin
                    s7_row_sum[lane][row] <= 18'(luma[row][lane]) + {1'b0, luma[row][lane+1], 1'b0}
                                           + 18'(luma[row][lane+2]);
                end
            end
        end

        always_ff @(posedge clk) begin
            if (advance && window_valid) begin
                s7_centre[lane] <= luma[1][lane+1];
            end
        end
    end

    // Stage 8: luma detail, in 1/16 luma steps
    logic               s8_valid;
    logic [2:0]         s8_flags;
    logic [19:0]        s8_difference [6];
    logic signed [21:0] s8_detail [2];

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            s8_valid <= 1'b0;
        end else if (advance) begin
            s8_valid <= s7_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && s7_valid) begin
            s8_flags <= s7_flags;
            s8_difference <= s7_difference;
        end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_detail
        logic [21:0] weighted_sum;

        assign weighted_sum = 22'(s7_row_sum[lane][0]) + {3'd0, s7_row_sum[lane][1], 1'b0}
                            + 22'(s7_row_sum[lane][2]);

        always_ff @(posedge clk) begin
            if (advance && s7_valid) begin
                s8_detail[lane] <= $signed({2'd0, s7_centre[lane], 4'd0}) - $signed(weighted_sum);
            end
        end
    end

    // Stage 9: weighted detail with its rounding term, and the output rounding term
    logic               s9_valid;
    logic [2:0]         s9_flags;
    logic [20:0]        s9_difference [6];
    logic signed [30:0] s9_blend [2];

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            s9_valid <= 1'b0;
        end else if (advance) begin
            s9_valid <= s8_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && s8_valid) begin
            s9_flags <= s8_flags;
            for (int color = 0; color < 6; color++) begin
                s9_difference[color] <= {1'b0, s8_difference[color]} + 21'd8;
            end
            for (int lane = 0; lane < 2; lane++) begin
                s9_blend[lane] <= $signed({1'b0, cfg_blend_weight}) * s8_detail[lane] + 31'sd128;
            end
        end
    end

    // Stage 10: sum, shift and clamp
    logic result_enable;

    assign result_enable = advance & s9_valid;

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            result_valid <= 1'b0;
        end else if (advance) begin
            result_valid <= s9_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (result_enable) begin
            {result_user, result_last, result_frame_end} <= s9_flags;
        end
    end

    for (genvar color = 0; color < 6; color++) begin : g_clamp
        logic signed [23:0] sum;
        logic signed [19:0] scaled;

        assign sum = $signed({3'd0, s9_difference[color]}) + 24'(s9_blend[color / 3] >>> 8);
        assign scaled = 20'(sum >>> 4);

        always_ff @(posedge clk) begin
            if (result_enable) begin
                result_pixels[16*color +: 16] <= scaled[19] ? 16'd0
                                               : (scaled[18:16] != 3'd0) ? 16'hffff
                                               : scaled[15:0];
            end
        end
    end

    assign busy = s7_valid | s8_valid | s9_valid | result_valid;

endmodule
