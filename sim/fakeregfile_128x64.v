// Simulation model of the 128x64 two-port register file macro
module fakeregfile_128x64 (
    output reg [63:0] rdata_out,
    input      [6:0]  raddr_in,
    input             ren_in,
    input             rclk,
    input      [6:0]  waddr_in,
    input             wen_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             wclk
);

    reg [63:0] mem [0:127];

    // A read of the address being written returns the old word
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
