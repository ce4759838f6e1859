// Stream output: the port registers and a one-beat skid buffer. The skid
// register takes every beat that arrives, and the port registers take it or
// the skid beat whenever they are free. Only the port registers' hold select
// and the two valid flags see m_axis_tready, and the pipeline moves only
// while the skid buffer is empty.
module udc_axis_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,

    // Result
    input  logic        result_valid,
    input  logic [95:0] result_pixels,
    input  logic        result_user,
    input  logic        result_last,
    input  logic        result_frame_end,

    // Output stream
    output logic [95:0] m_axis_tdata,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    output logic        room,
    output logic        ev_frame_done,
    output logic        busy
);

    logic        arriving;
    logic        port_free;
    logic        skid_valid;
    logic [95:0] skid_data;
    logic        skid_user;
    logic        skid_last;
    logic        skid_frame_end;
    logic        port_frame_end;

    assign arriving = advance & result_valid;
    assign port_free = ~m_axis_tvalid | m_axis_tready;

    // Skid register
    always_ff @(posedge clk) begin
        if (arriving) begin
            skid_data <= result_pixels;
            skid_user <= result_user;
            skid_last <= result_last;
            skid_frame_end <= result_frame_end;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (arriving || skid_valid) begin
            skid_valid <= ~port_free;
        end
    end

    // Port registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
        end else if (port_free) begin
            m_axis_tvalid <= skid_valid | arriving;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
            port_frame_end <= 1'b0;
        end else if (port_free && (skid_valid || arriving)) begin
            m_axis_tuser <= skid_valid ? skid_user : result_user;
            m_axis_tlast <= skid_valid ? skid_last : result_last;
            port_frame_end <= skid_valid ? skid_frame_end : result_frame_end;
        end
    end

    always_ff @(posedge clk) begin
        if (port_free && (skid_valid || arriving)) begin
            m_axis_tdata <= skid_valid ? skid_data : result_pixels;
        end
    end

    assign room = ~skid_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_frame_done <= 1'b0;
        end else if (m_axis_tvalid || ev_frame_done) begin
            ev_frame_done <= m_axis_tvalid & m_axis_tready & port_frame_end;
        end
    end

    assign busy = m_axis_tvalid | skid_valid;

endmodule
