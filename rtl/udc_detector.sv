// Detector: thresholded 3x3 luma maxima of the output beat's two pixels.
// A pixel must be at least its four earlier neighbours in raster order and
// greater than its four later ones, so the two pixels of a beat never both
// qualify and at most one record leaves a beat. The frame events leave with
// the beat that carries them, so records between start and end belong to
// that frame.
module udc_detector (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         advance,
    input  logic         core_init,
    input  logic [15:0]  cfg_threshold,

    // Window of the output beat
    input  logic         window_valid,
    input  logic [191:0] window_luma,
    input  logic [11:0]  window_row,
    input  logic [8:0]   window_beat,
    input  logic         window_first_row,
    input  logic         window_last_row,
    input  logic         window_first_beat,
    input  logic         window_last_beat,
    input  logic [119:0] centre_pixels,
    input  logic         centre_abort,

    // Records and frame events
    output logic         hl_wr_valid,
    output logic [63:0]  hl_record,
    output logic         in_frame_start,
    output logic         in_frame_end,
    output logic         in_frame_abort,

    output logic         busy
);

    logic [15:0] luma [3][4];

    for (genvar row = 0; row < 3; row++) begin : g_row
        for (genvar column = 0; column < 4; column++) begin : g_column
            assign luma[row][column] = window_luma[64*row+16*column +: 16];
        end
    end

    // Stage 7: compares
    logic        s7_valid;
    logic [1:0]  s7_peak;
    logic [11:0] s7_row;
    logic [8:0]  s7_beat;
    logic [41:0] s7_intensity [2];
    logic        s7_start;
    logic        s7_end;
    logic        s7_abort;
    logic [1:0]  peak;
    logic        row_inside;

    assign row_inside = ~window_first_row & ~window_last_row;

    for (genvar lane = 0; lane < 2; lane++) begin : g_peak
        logic [15:0] centre;
        logic        earlier;
        logic        later;
        logic        bordered;

        assign centre = luma[1][lane+1];
        assign earlier = (centre >= luma[0][lane]) & (centre >= luma[0][lane+1])
                       & (centre >= luma[0][lane+2]) & (centre >= luma[1][lane]);
        assign later = (centre > luma[1][lane+2]) & (centre > luma[2][lane])
                     & (centre > luma[2][lane+1]) & (centre > luma[2][lane+2]);
        assign bordered = row_inside & ((lane == 0) ? ~window_first_beat : ~window_last_beat);
        assign peak[lane] = earlier & later & (centre > cfg_threshold) & bordered;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            s7_valid <= 1'b0;
        end else if (advance) begin
            s7_valid <= window_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && window_valid) begin
            s7_peak <= peak;
            s7_row <= window_row;
            s7_beat <= window_beat;
            s7_start <= window_first_row & window_first_beat;
            s7_end <= window_last_row & window_last_beat;
            s7_abort <= centre_abort;
            for (int lane = 0; lane < 2; lane++) begin
                s7_intensity[lane] <= {centre_pixels[60*lane+46 +: 14], centre_pixels[60*lane+26 +: 14],
                                       centre_pixels[60*lane+6 +: 14]};
            end
        end
    end

    // Stage 8: record and events
    logic emit;
    logic take;

    assign take = advance & s7_valid;
    assign emit = take & (|s7_peak);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hl_wr_valid <= 1'b0;
            in_frame_start <= 1'b0;
            in_frame_end <= 1'b0;
            in_frame_abort <= 1'b0;
        end else if (advance || hl_wr_valid || in_frame_start || in_frame_end || in_frame_abort) begin
            hl_wr_valid <= emit;
            in_frame_start <= take & s7_start;
            in_frame_end <= take & s7_end;
            in_frame_abort <= take & s7_abort;
        end
    end

    always_ff @(posedge clk) begin
        if (emit) begin
            hl_record <= {s7_peak[1] ? s7_intensity[1] : s7_intensity[0], s7_row, s7_beat, s7_peak[1]};
        end
    end

    assign busy = s7_valid;

endmodule
