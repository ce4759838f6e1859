// Luma window: the luma of each shaded pixel, two line stores and the 3x3
// windows of the row above the incoming one. A line word holds a lane's two
// beats of both stored rows, so the even beat reads it and the odd beat
// writes it back with the new row. The write waits in a register for a cycle
// without a read. Each column pushes into a short shift, and the window of
// an output beat is cut from it with the frame's edges replicated.
module udc_luma_window (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic         advance,
    input  logic         core_init,

    // Shaded slot in
    input  logic         shade_column,
    input  logic         shade_input,
    input  logic         shade_output,
    input  logic [8:0]   shade_beat,
    input  logic         shade_solo,
    input  logic [119:0] shade_pixels,
    input  logic [11:0]  shade_out_row,
    input  logic [8:0]   shade_out_beat,
    input  logic         shade_first_row,
    input  logic         shade_last_row,
    input  logic         shade_first_beat,
    input  logic         shade_last_beat,

    // Window of the output beat: rows top to bottom, columns 2b-1 to 2b+2
    output logic         window_valid,
    output logic [191:0] window_luma,
    output logic [11:0]  window_row,
    output logic [8:0]   window_beat,
    output logic         window_first_row,
    output logic         window_last_row,
    output logic         window_first_beat,
    output logic         window_last_beat,

    output logic         busy
);

    localparam int TagWidth = 25;

    // Stage 4: luma
    logic                s4_column;
    logic                s4_input;
    logic                s4_output;
    logic [8:0]          s4_beat;
    logic                s4_solo;
    logic [TagWidth-1:0] s4_tag;
    logic [15:0]         s4_luma [2];

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            s4_column <= 1'b0;
            s4_input <= 1'b0;
            s4_output <= 1'b0;
        end else if (advance) begin
            s4_column <= shade_column;
            s4_input <= shade_input;
            s4_output <= shade_output;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && shade_column) begin
            s4_beat <= shade_beat;
            s4_solo <= shade_solo;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && shade_output) begin
            s4_tag <= {shade_out_row, shade_out_beat, shade_first_row, shade_last_row,
                       shade_first_beat, shade_last_beat};
        end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_luma
        logic [21:0] weighted;

        assign weighted = 22'(shade_pixels[60*lane +: 20])
                        + {1'b0, shade_pixels[60*lane+20 +: 20], 1'b0}
                        + 22'(shade_pixels[60*lane+40 +: 20]);

        always_ff @(posedge clk) begin
            if (advance && shade_input) begin
                s4_luma[lane] <= 16'(weighted >> 6);
            end
        end
    end

    // Line stores
    // Word layout: row y-1 even and odd beat in bits 31:0, row y-2 in 63:32
    // as read while row y arrives.
    logic        read_line;
    logic        read_pending;
    logic        queue_write;
    logic        write_pending;
    logic        write_line;
    logic [7:0]  write_address;
    logic [63:0] write_word [2];
    logic [63:0] read_word [2];
    logic [63:0] line_read [2];
    logic [15:0] even_luma [2];
    logic [7:0]  line_address;

    assign read_line = advance & shade_column & ~shade_beat[0] & ~shade_solo;
    assign queue_write = advance & s4_column & s4_input & s4_beat[0];
    assign write_line = write_pending & ~read_line;
    assign line_address = read_line ? shade_beat[8:1] : write_address;

    udc_sram_256x64 u_line_ram0 (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .ce        (read_line | write_pending),
        .we        (write_line),
        .addr      (line_address),
        .wdata     (write_word[0]),
        .rdata     (read_word[0])
    );

    udc_sram_256x64 u_line_ram1 (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .ce        (read_line | write_pending),
        .we        (write_line),
        .addr      (line_address),
        .wdata     (write_word[1]),
        .rdata     (read_word[1])
    );

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            read_pending <= 1'b0;
        end else if (read_line || read_pending) begin
            read_pending <= read_line;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            line_read[0] <= read_word[0];
            line_read[1] <= read_word[1];
        end
    end

    // Write-back queue
    // Odd beats queue a write at most every other advance, and a cycle
    // without a read always comes between, so one entry is enough.
    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            write_pending <= 1'b0;
        end else if (queue_write || write_line) begin
            write_pending <= queue_write;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && queue_write) begin
            assert (!write_pending || write_line) else $error("line write-back overwritten");
        end
    end

    always_ff @(posedge clk) begin
        if (queue_write) begin
            write_address <= s4_beat[8:1];
            write_word[0] <= {line_read[0][31:0], s4_luma[0], even_luma[0]};
            write_word[1] <= {line_read[1][31:0], s4_luma[1], even_luma[1]};
        end
    end

    always_ff @(posedge clk) begin
        if (advance && s4_column && s4_input && !s4_beat[0] && !s4_solo) begin
            even_luma <= s4_luma;
        end
    end

    // Stage 5
    // An odd beat takes its half of the read word here, before the next
    // even beat can replace it. The lone last beat swaps with its registers.
    logic                s5_column;
    logic                s5_output;
    logic                s5_from_read;
    logic [TagWidth-1:0] s5_tag;
    logic [15:0]         s5_luma [2];
    logic [31:0]         s5_upper [2];
    logic [31:0]         last_upper [2];

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            s5_column <= 1'b0;
            s5_output <= 1'b0;
        end else if (advance) begin
            s5_column <= s4_column;
            s5_output <= s4_output;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && s4_output) begin
            s5_tag <= s4_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && s4_column) begin
            s5_from_read <= ~s4_beat[0] & ~s4_solo;
            s5_luma <= s4_luma;
        end
    end

    // Upper rows of a column: row y-2 in bits 31:16, row y-1 in 15:0
    for (genvar lane = 0; lane < 2; lane++) begin : g_upper
        always_ff @(posedge clk) begin
            if (advance && s4_column && (s4_beat[0] || s4_solo)) begin
                if (s4_solo) begin
                    s5_upper[lane] <= last_upper[lane];
                end else begin
                    s5_upper[lane] <= {line_read[lane][63:48], line_read[lane][31:16]};
                end
            end
        end

        always_ff @(posedge clk) begin
            if (advance && s4_column && s4_solo && s4_input) begin
                last_upper[lane] <= {last_upper[lane][15:0], s4_luma[lane]};
            end
        end
    end

    // Stage 6: column shift and window
    // Column c holds rows y-2, y-1 and y of beat c. After the push of beat
    // b, the output beat b-1 sits in the previous column.
    logic [11:0] s5_out_row;
    logic [8:0]  s5_out_beat;
    logic        s5_first_row;
    logic        s5_last_row;
    logic        s5_first_beat;
    logic        s5_last_beat;
    logic [15:0] column_luma [3][2];
    logic [15:0] previous_luma [3][2];
    logic [15:0] left_luma [3];

    assign {s5_out_row, s5_out_beat, s5_first_row, s5_last_row, s5_first_beat, s5_last_beat} = s5_tag;

    for (genvar lane = 0; lane < 2; lane++) begin : g_column
        assign column_luma[0][lane] = s5_from_read ? line_read[lane][47:32] : s5_upper[lane][31:16];
        assign column_luma[1][lane] = s5_from_read ? line_read[lane][15:0] : s5_upper[lane][15:0];
        assign column_luma[2][lane] = s5_luma[lane];
    end

    always_ff @(posedge clk) begin
        if (advance && s5_column) begin
            for (int row = 0; row < 3; row++) begin
                previous_luma[row] <= column_luma[row];
                left_luma[row] <= previous_luma[row][1];
            end
        end
    end

    // Window cut
    // The first output beat of a row repeats pixel 0 on its left and the
    // last one repeats pixel W-1 on its right. The top and bottom rows of a
    // frame repeat the centre row.
    logic [15:0] cut [3][4];
    logic [15:0] edged [3][4];

    for (genvar row = 0; row < 3; row++) begin : g_cut
        assign cut[row][0] = s5_first_beat ? previous_luma[row][0] : left_luma[row];
        assign cut[row][1] = previous_luma[row][0];
        assign cut[row][2] = previous_luma[row][1];
        assign cut[row][3] = s5_last_beat ? previous_luma[row][1] : column_luma[row][0];
    end

    for (genvar column = 0; column < 4; column++) begin : g_edge
        assign edged[0][column] = s5_first_row ? cut[1][column] : cut[0][column];
        assign edged[1][column] = cut[1][column];
        assign edged[2][column] = s5_last_row ? cut[1][column] : cut[2][column];
    end

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            window_valid <= 1'b0;
        end else if (advance) begin
            window_valid <= s5_output;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && s5_output) begin
            for (int row = 0; row < 3; row++) begin
                for (int column = 0; column < 4; column++) begin
                    window_luma[64*row+16*column +: 16] <= edged[row][column];
                end
            end
            window_row <= s5_out_row;
            window_beat <= s5_out_beat;
            window_first_row <= s5_first_row;
            window_last_row <= s5_last_row;
            window_first_beat <= s5_first_beat;
            window_last_beat <= s5_last_beat;
        end
    end

    assign busy = s4_column | s4_output | s5_column | s5_output | write_pending;

endmodule
