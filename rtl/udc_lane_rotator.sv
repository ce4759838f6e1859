// Lane-to-bank rotator: bank b takes lane (b - shift) mod 8, or zeros where
// that lane does not exist
module udc_lane_rotator #(
    parameter int LANES = 8,
    parameter int WIDTH = 1
) (
    input  logic [LANES-1:0][WIDTH-1:0] lane_data,
    input  logic [2:0]                  shift,
    output logic [7:0][WIDTH-1:0]       bank_data
);

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            bank_data[bank] = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (3'(bank - lane) == shift) begin
                    bank_data[bank] = lane_data[lane];
                end
            end
        end
    end

endmodule
