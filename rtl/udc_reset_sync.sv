// Two-stage reset synchronizer. Both edges of the reset are synchronized, so
// the synchronous logic behind it never sees a reset edge between clock edges.
module udc_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic stage1_n;
    logic stage2_n;

    always_ff @(posedge clk) begin
        stage1_n <= rst_in_n;
        stage2_n <= stage1_n;
    end

    // Scan mode holds the domain out of reset
    assign rst_out_n = stage2_n | scan_mode;

endmodule
