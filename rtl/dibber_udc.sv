// Dibber-UDC top level
module dibber_udc #(
    parameter int KERNEL_LANES = 8
) (
    // Clocks and resets
    input  logic        clk_core,
    input  logic        clk_reg,
    input  logic        rst_core_n,
    input  logic        rst_reg_n,

    // Pixel input stream
    input  logic [95:0] s_axis_tdata,
    input  logic        s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    // Pixel output stream
    output logic [95:0] m_axis_tdata,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    // Register port
    input  logic [13:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [13:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic        irq,

    // Scan
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // Reset synchronizers
    logic core_rst_n;
    logic reg_rst_n;

    udc_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    udc_reset_sync u_reg_reset_sync (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .scan_mode (scan_mode),
        .rst_out_n (reg_rst_n)
    );

    // Register side
    logic         reg_enable;
    logic         reg_geometry_ok;
    logic [10:0]  reg_width;
    logic [11:0]  reg_height;
    logic [15:0]  reg_threshold;
    logic [9:0]   reg_centre_x;
    logic [11:0]  reg_centre_y;
    logic [2:0]   reg_phase_x;
    logic [4:0]   reg_phase_y;
    logic [7:0]   reg_blend_weight;
    logic         reg_table_req;
    logic         reg_table_kernel;
    logic         reg_table_select;
    logic [7:0]   reg_table_addr;
    logic [239:0] reg_table_word;
    logic         table_done;
    logic         core_ready;
    logic         core_active;
    logic [8:0]   status_hl_count;
    logic [2:0]   event_toggle;

    udc_regs #(
        .KERNEL_LANES (KERNEL_LANES)
    ) u_regs (
        .clk            (clk_reg),
        .rst_n          (reg_rst_n),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .irq            (irq),
        .enable         (reg_enable),
        .geometry_ok    (reg_geometry_ok),
        .width          (reg_width),
        .height         (reg_height),
        .threshold      (reg_threshold),
        .centre_x       (reg_centre_x),
        .centre_y       (reg_centre_y),
        .phase_x        (reg_phase_x),
        .phase_y        (reg_phase_y),
        .blend_weight   (reg_blend_weight),
        .table_req      (reg_table_req),
        .table_kernel   (reg_table_kernel),
        .table_select   (reg_table_select),
        .table_addr     (reg_table_addr),
        .table_word     (reg_table_word),
        .table_done     (table_done),
        .core_ready     (core_ready),
        .core_active    (core_active),
        .core_hl_count  (status_hl_count),
        .event_toggle   (event_toggle)
    );

    // Core control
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

    udc_core_ctrl u_core_ctrl (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .reg_enable       (reg_enable),
        .reg_geometry_ok  (reg_geometry_ok),
        .reg_width        (reg_width),
        .reg_height       (reg_height),
        .reg_threshold    (reg_threshold),
        .reg_centre_x     (reg_centre_x),
        .reg_centre_y     (reg_centre_y),
        .reg_phase_x      (reg_phase_x),
        .reg_phase_y      (reg_phase_y),
        .reg_blend_weight (reg_blend_weight),
        .reg_table_req    (reg_table_req),
        .reg_table_kernel (reg_table_kernel),
        .reg_table_select (reg_table_select),
        .reg_table_addr   (reg_table_addr),
        .reg_table_word   (reg_table_word),
        .table_done       (table_done),
        .core_ready       (core_ready),
        .core_active      (core_active),
        .status_hl_count  (status_hl_count),
        .event_toggle     (event_toggle),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .cfg_threshold    (cfg_threshold),
        .cfg_centre_x     (cfg_centre_x),
        .cfg_centre_y     (cfg_centre_y),
        .cfg_phase_x      (cfg_phase_x),
        .cfg_phase_y      (cfg_phase_y),
        .cfg_blend_weight (cfg_blend_weight),
        .core_init        (core_init),
        .unit_wake        (unit_wake),
        .init_done        (init_done),
        .run              (run),
        .stop_req         (stop_req),
        .pixel_idle       (pixel_idle),
        .tile_wr_req      (tile_wr_req),
        .tile_wr_lane     (tile_wr_lane),
        .tile_wr_addr     (tile_wr_addr),
        .tile_wr_data     (tile_wr_data),
        .tile_wr_ack      (tile_wr_ack),
        .kernel_wr_req    (kernel_wr_req),
        .kernel_wr_half   (kernel_wr_half),
        .kernel_wr_addr   (kernel_wr_addr),
        .kernel_wr_data   (kernel_wr_data),
        .kernel_wr_ack    (kernel_wr_ack),
        .ev_frame_done    (ev_frame_done),
        .ev_frame_error   (ev_frame_error),
        .ev_hl_overflow   (ev_hl_overflow),
        .hl_count         (hl_count)
    );

    // Pixel path
    logic         in_frame_start;
    logic         in_frame_end;
    logic         in_frame_abort;
    logic         hl_wr_valid;
    logic [63:0]  hl_record;
    logic         corr_valid;
    logic [59:0]  corr_sample;
    logic         corr_take;

    udc_pixel_path u_pixel_path (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tuser     (s_axis_tuser),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tuser     (m_axis_tuser),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tready    (m_axis_tready),
        .core_init        (core_init),
        .unit_wake        (unit_wake),
        .stage_wake       (pixel_wake),
        .run              (run),
        .stop_req         (stop_req),
        .pixel_idle       (pixel_idle),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .cfg_threshold    (cfg_threshold),
        .cfg_phase_x      (cfg_phase_x),
        .cfg_phase_y      (cfg_phase_y),
        .cfg_blend_weight (cfg_blend_weight),
        .tile_wr_req      (tile_wr_req),
        .tile_wr_lane     (tile_wr_lane),
        .tile_wr_addr     (tile_wr_addr),
        .tile_wr_data     (tile_wr_data),
        .tile_wr_ack      (tile_wr_ack),
        .in_frame_start   (in_frame_start),
        .in_frame_end     (in_frame_end),
        .in_frame_abort   (in_frame_abort),
        .hl_wr_valid      (hl_wr_valid),
        .hl_record        (hl_record),
        .corr_valid       (corr_valid),
        .corr_sample      (corr_sample),
        .corr_take        (corr_take),
        .ev_frame_done    (ev_frame_done),
        .ev_frame_error   (ev_frame_error)
    );

    // Correction
    udc_correction #(
        .KERNEL_LANES (KERNEL_LANES)
    ) u_correction (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .core_init      (core_init),
        .unit_wake      (unit_wake),
        .pixel_wake     (pixel_wake),
        .init_done      (init_done),
        .cfg_width      (cfg_width),
        .cfg_height     (cfg_height),
        .cfg_centre_x   (cfg_centre_x),
        .cfg_centre_y   (cfg_centre_y),
        .in_frame_start (in_frame_start),
        .in_frame_end   (in_frame_end),
        .in_frame_abort (in_frame_abort),
        .hl_wr_valid    (hl_wr_valid),
        .hl_record      (hl_record),
        .ev_hl_overflow (ev_hl_overflow),
        .hl_count       (hl_count),
        .corr_valid     (corr_valid),
        .corr_sample    (corr_sample),
        .corr_take      (corr_take),
        .kernel_wr_req  (kernel_wr_req),
        .kernel_wr_half (kernel_wr_half),
        .kernel_wr_addr (kernel_wr_addr),
        .kernel_wr_data (kernel_wr_data),
        .kernel_wr_ack  (kernel_wr_ack)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // verilator lint_off UNUSEDSIGNAL
    logic [15:0] scan_in_unused;
    assign scan_in_unused = scan_in;
    // verilator lint_on UNUSEDSIGNAL

endmodule
