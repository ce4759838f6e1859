// 128x64 two-port register file: one read and one write a cycle, no write mask
// in use, each port's clock gated per access, enables held off during scan shift
module udc_sram_128x64_2p (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic        read_en,
    input  logic [6:0]  read_addr,
    output logic [63:0] read_data,
    input  logic        write_en,
    input  logic [6:0]  write_addr,
    input  logic [63:0] write_data
);

    logic read_access;
    logic write_access;
    logic read_clk;
    logic write_clk;

    assign read_access = read_en & ~scan_en;
    assign write_access = write_en & ~scan_en;

    udc_clock_gate u_read_clock_gate (
        .clk         (clk),
        .enable      (read_access),
        .test_enable (scan_mode),
        .gated_clk   (read_clk)
    );

    udc_clock_gate u_write_clock_gate (
        .clk         (clk),
        .enable      (write_access),
        .test_enable (scan_mode),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_access),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_access),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
