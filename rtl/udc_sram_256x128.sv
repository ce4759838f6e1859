// 256x128 single-port SRAM: clock gated per access, enables held off during scan shift
module udc_sram_256x128 (
    input  logic           clk,
    input  logic           scan_en,
    input  logic           scan_mode,
    input  logic           ce,
    input  logic           we,
    input  logic [7:0]     addr,
    input  logic [127:0]    wdata,
    output logic [127:0]    rdata
);

    logic access;
    logic macro_clk;

    assign access = ce & ~scan_en;

    udc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_mode),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (access),
        .we_in   (we & ~scan_en),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
