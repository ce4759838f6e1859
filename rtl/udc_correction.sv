// Correction side: highlight store, kernel engine and correction banks. The
// three run on clocks that stop while the pixel path and the engine are both
// idle and no table write or start-up clear is on its way.
module udc_correction #(
    parameter int KERNEL_LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic         core_init,
    input  logic         unit_wake,
    input  logic         pixel_wake,
    output logic         init_done,
    input  logic [10:0]  cfg_width,
    input  logic [11:0]  cfg_height,
    input  logic [9:0]   cfg_centre_x,
    input  logic [11:0]  cfg_centre_y,
    input  logic         in_frame_start,
    input  logic         in_frame_end,
    input  logic         in_frame_abort,
    input  logic         hl_wr_valid,
    input  logic [63:0]  hl_record,
    output logic         ev_hl_overflow,
    output logic [8:0]   hl_count,
    output logic         corr_valid,
    output logic [59:0]  corr_sample,
    input  logic         corr_take,
    input  logic         kernel_wr_req,
    input  logic         kernel_wr_half,
    input  logic [5:0]   kernel_wr_addr,
    input  logic [239:0] kernel_wr_data,
    output logic         kernel_wr_ack
);

    logic [9:0] half_width;

    assign half_width = cfg_width[10:1];

    // The width is even
    // verilator lint_off UNUSEDSIGNAL
    logic width_odd_unused;
    assign width_odd_unused = cfg_width[0];
    // verilator lint_on UNUSEDSIGNAL

    // Unit clocks
    // The level rises a cycle ahead of work, since the pixel path's own level
    // is taken before its register, and it stays up for eight cycles after the
    // banks and the engine have settled, which covers the bank pipelines.
    localparam int UnitHold = 8;

    logic       unit_busy_q;
    logic       unit_work;
    logic       unit_wake_next;
    logic [3:0] unit_hold_q;
    logic       banks_active;
    logic       engine_active;
    logic       store_clk;
    logic       engine_clk;
    logic       banks_clk;

    assign unit_work = unit_wake | pixel_wake | kernel_wr_req | banks_active | engine_active;
    assign unit_wake_next = unit_work | (unit_hold_q != 4'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            unit_busy_q <= 1'b1;
            unit_hold_q <= 4'(UnitHold);
        end else begin
            unit_busy_q <= unit_wake_next;
            if (unit_work) begin
                unit_hold_q <= 4'(UnitHold);
            end else if (unit_hold_q != 4'd0) begin
                unit_hold_q <= unit_hold_q - 4'd1;
            end
        end
    end

    udc_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (unit_busy_q),
        .test_enable (scan_mode),
        .gated_clk   (store_clk)
    );

    udc_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (unit_busy_q),
        .test_enable (scan_mode),
        .gated_clk   (engine_clk)
    );

    udc_clock_gate u_banks_gate (
        .clk         (clk),
        .enable      (unit_busy_q),
        .test_enable (scan_mode),
        .gated_clk   (banks_clk)
    );

    // Store to engine and schedule
    logic            write_list;
    logic [1:0][8:0] list_length;
    logic            abort_event;
    logic            abort_list;
    logic            list_read_request;
    logic            list_read_list;
    logic [7:0]      list_read_address;
    logic            list_read_grant;
    logic [63:0]     list_read_data;

    // Schedule to engine
    logic        job_start;
    logic        job_sweep;
    logic        job_both;
    logic        job_parity;
    logic [10:0] job_row;
    logic        job_list;
    logic        job_abort;
    logic        job_done;
    logic        kernel_read_next;
    logic        fetch_free;
    logic        fetch_pending;
    logic        fetch_now;

    // Engine to banks
    logic [7:0]       bank_valid;
    logic             bank_sweep;
    logic [7:0][6:0]  bank_address;
    logic [7:0][56:0] bank_product;

    udc_highlight_store u_highlight_store (
        .clk            (store_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .core_init      (core_init),
        .in_frame_start (in_frame_start),
        .in_frame_end   (in_frame_end),
        .in_frame_abort (in_frame_abort),
        .hl_wr_valid    (hl_wr_valid),
        .hl_record      (hl_record),
        .ev_hl_overflow (ev_hl_overflow),
        .hl_count       (hl_count),
        .write_list     (write_list),
        .list_length    (list_length),
        .abort_event    (abort_event),
        .abort_list     (abort_list),
        .read_request   (list_read_request),
        .read_list      (list_read_list),
        .read_address   (list_read_address),
        .read_grant     (list_read_grant),
        .read_data      (list_read_data)
    );

    udc_kernel_engine #(
        .KERNEL_LANES (KERNEL_LANES)
    ) u_kernel_engine (
        .clk               (engine_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .half_width        (half_width),
        .cfg_centre_x      (cfg_centre_x),
        .cfg_centre_y      (cfg_centre_y),
        .job_start         (job_start),
        .job_sweep         (job_sweep),
        .job_both          (job_both),
        .job_parity        (job_parity),
        .job_row           (job_row),
        .job_list          (job_list),
        .job_abort         (job_abort),
        .job_done          (job_done),
        .list_length       (list_length),
        .list_read_request (list_read_request),
        .list_read_list    (list_read_list),
        .list_read_address (list_read_address),
        .list_read_grant   (list_read_grant),
        .list_read_data    (list_read_data),
        .kernel_wr_req     (kernel_wr_req),
        .kernel_wr_half    (kernel_wr_half),
        .kernel_wr_addr    (kernel_wr_addr),
        .kernel_wr_data    (kernel_wr_data),
        .kernel_wr_ack     (kernel_wr_ack),
        .active            (engine_active),
        .fetch_pending     (fetch_pending),
        .fetch_now         (fetch_now),
        .kernel_read_next  (kernel_read_next),
        .fetch_free        (fetch_free),
        .bank_valid        (bank_valid),
        .bank_sweep        (bank_sweep),
        .bank_address      (bank_address),
        .bank_product      (bank_product)
    );

    udc_corr_banks u_corr_banks (
        .clk              (banks_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .core_init        (core_init),
        .init_done        (init_done),
        .active           (banks_active),
        .half_width       (half_width),
        .cfg_height       (cfg_height),
        .corr_valid       (corr_valid),
        .corr_sample      (corr_sample),
        .corr_take        (corr_take),
        .job_start        (job_start),
        .job_sweep        (job_sweep),
        .job_both         (job_both),
        .job_parity       (job_parity),
        .job_row          (job_row),
        .job_list         (job_list),
        .job_abort        (job_abort),
        .job_done         (job_done),
        .kernel_written   (kernel_wr_ack),
        .abort_event      (abort_event),
        .abort_list       (abort_list),
        .write_list       (write_list),
        .kernel_read_next (kernel_read_next),
        .fetch_free       (fetch_free),
        .fetch_pending    (fetch_pending),
        .fetch_now        (fetch_now),
        .bank_valid       (bank_valid),
        .bank_sweep       (bank_sweep),
        .bank_address     (bank_address),
        .bank_product     (bank_product)
    );

endmodule
