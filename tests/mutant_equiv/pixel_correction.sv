// Pixel path and correction side, joined as in the top level
module pixel_correction #(
    parameter int KERNEL_LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic         core_init,
    input  logic         unit_wake,
    output logic         init_done,

    // Pixel streams
    input  logic [95:0]  s_axis_tdata,
    input  logic         s_axis_tuser,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    output logic [95:0]  m_axis_tdata,
    output logic         m_axis_tuser,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    // Control and configuration
    input  logic         run,
    input  logic         stop_req,
    output logic         pixel_idle,
    input  logic [10:0]  cfg_width,
    input  logic [11:0]  cfg_height,
    input  logic [15:0]  cfg_threshold,
    input  logic [2:0]   cfg_phase_x,
    input  logic [4:0]   cfg_phase_y,
    input  logic [7:0]   cfg_blend_weight,
    input  logic [9:0]   cfg_centre_x,
    input  logic [11:0]  cfg_centre_y,

    // Table writes
    input  logic         tile_wr_req,
    input  logic         tile_wr_lane,
    input  logic [7:0]   tile_wr_addr,
    input  logic [59:0]  tile_wr_data,
    output logic         tile_wr_ack,
    input  logic         kernel_wr_req,
    input  logic         kernel_wr_half,
    input  logic [5:0]   kernel_wr_addr,
    input  logic [239:0] kernel_wr_data,
    output logic         kernel_wr_ack,

    // Events
    output logic         ev_frame_done,
    output logic         ev_frame_error,
    output logic         ev_hl_overflow,
    output logic [8:0]   hl_count
);

    // Links between the two sides, which nothing else reads
    logic        pixel_wake;
    logic        in_frame_start;
    logic        in_frame_end;
    logic        in_frame_abort;
    logic        hl_wr_valid;
    logic [63:0] hl_record;
    logic        corr_valid;
    logic [59:0] corr_sample;
    logic        corr_take;

    udc_pixel_path u_pixel_path (
        .stage_wake (pixel_wake),
        .*
    );

    udc_correction #(
        .KERNEL_LANES (KERNEL_LANES)
    ) u_correction (.*);

endmodule
