// Pixel path: stream input, shading, luma window, detector, row delay,
// subtract and blend, and stream output. All stages move together on one
// advance enable, which depends only on the output skid buffer's room, the
// correction sample and the valid of the stage that takes the sample. Input
// row y+1 passes beside output row y, column by column. The stages between
// the port registers and the output run on a clock that stops while the path
// holds nothing.
module udc_pixel_path (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [95:0] s_axis_tdata,
    input  logic        s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    output logic [95:0] m_axis_tdata,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    input  logic        core_init,
    input  logic        unit_wake,
    output logic        stage_wake,
    input  logic        run,
    input  logic        stop_req,
    output logic        pixel_idle,
    input  logic [10:0] cfg_width,
    input  logic [11:0] cfg_height,
    input  logic [15:0] cfg_threshold,
    input  logic [2:0]  cfg_phase_x,
    input  logic [4:0]  cfg_phase_y,
    input  logic [7:0]  cfg_blend_weight,
    input  logic        tile_wr_req,
    input  logic        tile_wr_lane,
    input  logic [7:0]  tile_wr_addr,
    input  logic [59:0] tile_wr_data,
    output logic        tile_wr_ack,
    output logic        in_frame_start,
    output logic        in_frame_end,
    output logic        in_frame_abort,
    output logic        hl_wr_valid,
    output logic [63:0] hl_record,
    input  logic        corr_valid,
    input  logic [59:0] corr_sample,
    output logic        corr_take,
    output logic        ev_frame_done,
    output logic        ev_frame_error
);

    // Stage clock
    // The level is registered and rises a cycle ahead of any work: a beat at
    // the port or waiting inside, a start-up clear or a table write on its
    // way, or a stage still holding data. It stays up for eight cycles after
    // the last of these, so that events and the correction side's answers
    // settle before the clock stops.
    localparam int StageHold = 8;

    logic       stage_clk;
    logic       stage_busy_q;
    logic       stage_work;
    logic [3:0] stage_hold_q;
    logic       input_waiting;
    logic       stages_idle;

    assign stage_work = unit_wake | input_waiting | ~stages_idle;
    assign stage_wake = stage_work | (stage_hold_q != 4'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_busy_q <= 1'b1;
            stage_hold_q <= 4'(StageHold);
        end else begin
            stage_busy_q <= stage_wake;
            if (stage_work) begin
                stage_hold_q <= 4'(StageHold);
            end else if (stage_hold_q != 4'd0) begin
                stage_hold_q <= stage_hold_q - 4'd1;
            end
        end
    end

    udc_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_busy_q),
        .test_enable (scan_mode),
        .gated_clk   (stage_clk)
    );

    // Global advance
    // Two gate levels from flops, since it fans out to every stage.
    logic advance;
    logic room;
    logic window_valid;

    assign advance = room & (corr_valid | ~window_valid);
    assign corr_take = advance & window_valid;

    // Stream input and slot sequencer
    logic        slot_column;
    logic        slot_input;
    logic        slot_output;
    logic [8:0]  slot_beat;
    logic        slot_solo;
    logic        slot_abort;
    logic [95:0] slot_pixels;
    logic [11:0] slot_out_row;
    logic [8:0]  slot_out_beat;
    logic        slot_first_row;
    logic        slot_last_row;
    logic        slot_first_beat;
    logic        slot_last_beat;
    logic        input_idle;

    udc_axis_in u_axis_in (
        .clk             (clk),
        .stage_clk       (stage_clk),
        .rst_n           (rst_n),
        .advance         (advance),
        .core_init       (core_init),
        .run             (run),
        .stop_req        (stop_req),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tuser    (s_axis_tuser),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (s_axis_tready),
        .slot_column     (slot_column),
        .slot_input      (slot_input),
        .slot_output     (slot_output),
        .slot_beat       (slot_beat),
        .slot_solo       (slot_solo),
        .slot_abort      (slot_abort),
        .slot_pixels     (slot_pixels),
        .slot_out_row    (slot_out_row),
        .slot_out_beat   (slot_out_beat),
        .slot_first_row  (slot_first_row),
        .slot_last_row   (slot_last_row),
        .slot_first_beat (slot_first_beat),
        .slot_last_beat  (slot_last_beat),
        .frame_error     (ev_frame_error),
        .input_idle      (input_idle),
        .input_waiting   (input_waiting)
    );

    // Shading
    logic         shade_column;
    logic         shade_input;
    logic         shade_output;
    logic [8:0]   shade_beat;
    logic         shade_solo;
    logic         shade_abort;
    logic [119:0] shade_pixels;
    logic [11:0]  shade_out_row;
    logic [8:0]   shade_out_beat;
    logic         shade_first_row;
    logic         shade_last_row;
    logic         shade_first_beat;
    logic         shade_last_beat;
    logic         shading_busy;

    udc_shading u_shading (
        .clk              (stage_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .advance          (advance),
        .core_init        (core_init),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .cfg_phase_x      (cfg_phase_x),
        .cfg_phase_y      (cfg_phase_y),
        .tile_wr_req      (tile_wr_req),
        .tile_wr_lane     (tile_wr_lane),
        .tile_wr_addr     (tile_wr_addr),
        .tile_wr_data     (tile_wr_data),
        .tile_wr_ack      (tile_wr_ack),
        .slot_column      (slot_column),
        .slot_input       (slot_input),
        .slot_output      (slot_output),
        .slot_beat        (slot_beat),
        .slot_solo        (slot_solo),
        .slot_abort       (slot_abort),
        .slot_pixels      (slot_pixels),
        .slot_out_row     (slot_out_row),
        .slot_out_beat    (slot_out_beat),
        .slot_first_row   (slot_first_row),
        .slot_last_row    (slot_last_row),
        .slot_first_beat  (slot_first_beat),
        .slot_last_beat   (slot_last_beat),
        .shade_column     (shade_column),
        .shade_input      (shade_input),
        .shade_output     (shade_output),
        .shade_beat       (shade_beat),
        .shade_solo       (shade_solo),
        .shade_abort      (shade_abort),
        .shade_pixels     (shade_pixels),
        .shade_out_row    (shade_out_row),
        .shade_out_beat   (shade_out_beat),
        .shade_first_row  (shade_first_row),
        .shade_last_row   (shade_last_row),
        .shade_first_beat (shade_first_beat),
        .shade_last_beat  (shade_last_beat),
        .busy             (shading_busy)
    );

    // Row delay
    logic [119:0] centre_pixels;
    logic         centre_abort;
    logic         delay_busy;

    udc_row_delay u_row_delay (
        .clk           (stage_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .advance       (advance),
        .core_init     (core_init),
        .shade_column  (shade_column),
        .shade_input   (shade_input),
        .shade_output  (shade_output),
        .shade_beat    (shade_beat),
        .shade_solo    (shade_solo),
        .shade_abort   (shade_abort),
        .shade_pixels  (shade_pixels),
        .centre_pixels (centre_pixels),
        .centre_abort  (centre_abort),
        .busy          (delay_busy)
    );

    // Luma window
    logic [191:0] window_luma;
    logic [11:0]  window_row;
    logic [8:0]   window_beat;
    logic         window_first_row;
    logic         window_last_row;
    logic         window_first_beat;
    logic         window_last_beat;
    logic         window_busy;

    udc_luma_window u_luma_window (
        .clk               (stage_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .advance           (advance),
        .core_init         (core_init),
        .shade_column      (shade_column),
        .shade_input       (shade_input),
        .shade_output      (shade_output),
        .shade_beat        (shade_beat),
        .shade_solo        (shade_solo),
        .shade_pixels      (shade_pixels),
        .shade_out_row     (shade_out_row),
        .shade_out_beat    (shade_out_beat),
        .shade_first_row   (shade_first_row),
        .shade_last_row    (shade_last_row),
        .shade_first_beat  (shade_first_beat),
        .shade_last_beat   (shade_last_beat),
        .window_valid      (window_valid),
        .window_luma       (window_luma),
        .window_row        (window_row),
        .window_beat       (window_beat),
        .window_first_row  (window_first_row),
        .window_last_row   (window_last_row),
        .window_first_beat (window_first_beat),
        .window_last_beat  (window_last_beat),
        .busy              (window_busy)
    );

    // Detector
    logic detector_busy;

    udc_detector u_detector (
        .clk               (stage_clk),
        .rst_n             (rst_n),
        .advance           (advance),
        .core_init         (core_init),
        .cfg_threshold     (cfg_threshold),
        .window_valid      (window_valid),
        .window_luma       (window_luma),
        .window_row        (window_row),
        .window_beat       (window_beat),
        .window_first_row  (window_first_row),
        .window_last_row   (window_last_row),
        .window_first_beat (window_first_beat),
        .window_last_beat  (window_last_beat),
        .centre_pixels     (centre_pixels),
        .centre_abort      (centre_abort),
        .hl_wr_valid       (hl_wr_valid),
        .hl_record         (hl_record),
        .in_frame_start    (in_frame_start),
        .in_frame_end      (in_frame_end),
        .in_frame_abort    (in_frame_abort),
        .busy              (detector_busy)
    );

    // Subtract and blend
    logic        result_valid;
    logic [95:0] result_pixels;
    logic        result_user;
    logic        result_last;
    logic        result_frame_end;
    logic        correct_busy;

    udc_correct u_correct (
        .clk               (stage_clk),
        .rst_n             (rst_n),
        .advance           (advance),
        .core_init         (core_init),
        .cfg_blend_weight  (cfg_blend_weight),
        .window_valid      (window_valid),
        .window_luma       (window_luma),
        .window_first_row  (window_first_row),
        .window_last_row   (window_last_row),
        .window_first_beat (window_first_beat),
        .window_last_beat  (window_last_beat),
        .centre_pixels     (centre_pixels),
        .corr_sample       (corr_sample),
        .result_valid      (result_valid),
        .result_pixels     (result_pixels),
        .result_user       (result_user),
        .result_last       (result_last),
        .result_frame_end  (result_frame_end),
        .busy              (correct_busy)
    );

    // Stream output
    logic output_busy;

    udc_axis_out u_axis_out (
        .clk              (clk),
        .rst_n            (rst_n),
        .advance          (advance),
        .result_valid     (result_valid),
        .result_pixels    (result_pixels),
        .result_user      (result_user),
        .result_last      (result_last),
        .result_frame_end (result_frame_end),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tuser     (m_axis_tuser),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tready    (m_axis_tready),
        .room             (room),
        .ev_frame_done    (ev_frame_done),
        .busy             (output_busy)
    );

    // Idle
    logic slot_busy;

    assign slot_busy = slot_column | slot_output;

    assign stages_idle = input_idle & ~slot_busy & ~shading_busy & ~delay_busy & ~window_busy
                       & ~detector_busy & ~correct_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pixel_idle <= 1'b1;
        end else begin
            pixel_idle <= stages_idle & ~output_busy;
        end
    end

endmodule
