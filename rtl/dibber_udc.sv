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

endmodule
