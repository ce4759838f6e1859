// Core control, pixel path and correction side, joined as in the top level
module core_domain #(
    parameter int KERNEL_LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,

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

    // Register side, taken as free inputs in every core cycle
    input  logic         reg_enable,
    input  logic         reg_geometry_ok,
    input  logic [10:0]  reg_width,
    input  logic [11:0]  reg_height,
    input  logic [15:0]  reg_threshold,
    input  logic [9:0]   reg_centre_x,
    input  logic [11:0]  reg_centre_y,
    input  logic [2:0]   reg_phase_x,
    input  logic [4:0]   reg_phase_y,
    input  logic [7:0]   reg_blend_weight,
    input  logic         reg_table_req,
    input  logic         reg_table_kernel,
    input  logic         reg_table_select,
    input  logic [7:0]   reg_table_addr,
    input  logic [239:0] reg_table_word,
    output logic         table_done,
    output logic         core_ready,
    output logic         core_active,
    output logic [8:0]   status_hl_count,
    output logic [2:0]   event_toggle
);

    // Links inside the core domain, which nothing else reads
    logic [10:0]  cfg_width;
    logic [11:0]  cfg_height;
    logic [15:0]  cfg_threshold;
    logic [9:0]   cfg_centre_x;
    logic [11:0]  cfg_centre_y;
    logic [2:0]   cfg_phase_x;
    logic [4:0]   cfg_phase_y;
    logic [7:0]   cfg_blend_weight;
    logic         core_init;
    logic         unit_wake;
    logic         pixel_wake;
    logic         init_done;
    logic         run;
    logic         stop_req;
    logic         pixel_idle;
    logic         tile_wr_req;
    logic         tile_wr_lane;
    logic [7:0]   tile_wr_addr;
    logic [59:0]  tile_wr_data;
    logic         tile_wr_ack;
    logic         kernel_wr_req;
    logic         kernel_wr_half;
    logic [5:0]   kernel_wr_addr;
    logic [239:0] kernel_wr_data;
    logic         kernel_wr_ack;
    logic         ev_frame_done;
    logic         ev_frame_error;
    logic         ev_hl_overflow;
    logic [8:0]   hl_count;
    logic         in_frame_start;
    logic         in_frame_end;
    logic         in_frame_abort;
    logic         hl_wr_valid;
    logic [63:0]  hl_record;
    logic         corr_valid;
    logic [59:0]  corr_sample;
    logic         corr_take;

    udc_core_ctrl u_core_ctrl (.*);

    udc_pixel_path u_pixel_path (
        .stage_wake (pixel_wake),
        .*
    );

    udc_correction #(
        .KERNEL_LANES (KERNEL_LANES)
    ) u_correction (.*);

endmodule
