// Row delay: the shaded pixels of the previous row, one 256x128 macro a lane.
// A word holds two beats. The even beat of a pair reads the old row and the
// odd beat writes the new one, so a macro sees one access a beat at most. The
// lone last beat of an odd-length row lives in registers. The delayed beats
// feed a one-column shift, since the output runs one column behind.
module udc_row_delay (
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
    input  logic         shade_abort,
    input  logic [119:0] shade_pixels,

    // Centre beat of the output window, with the framing error flag it was stored with
    output logic [119:0] centre_pixels,
    output logic         centre_abort,

    output logic         busy
);

    // Macro access, stage 3 to 4
    logic         read_row;
    logic         write_row;
    logic         read_pending;
    logic [119:0] even_pixels;
    logic         even_abort;
    logic [127:0] write_word [2];
    logic [127:0] read_word [2];

    assign read_row = advance & shade_column & ~shade_beat[0] & ~shade_solo;
    assign write_row = advance & shade_column & shade_input & shade_beat[0];
    assign write_word[0] = {6'd0, shade_abort, even_abort, shade_pixels[59:0], even_pixels[59:0]};
    assign write_word[1] = {8'd0, shade_pixels[119:60], even_pixels[119:60]};

    udc_sram_256x128 u_delay_ram0 (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .ce        (read_row | write_row),
        .we        (write_row),
        .addr      (shade_beat[8:1]),
        .wdata     (write_word[0]),
        .rdata     (read_word[0])
    );

    udc_sram_256x128 u_delay_ram1 (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .ce        (read_row | write_row),
        .we        (write_row),
        .addr      (shade_beat[8:1]),
        .wdata     (write_word[1]),
        .rdata     (read_word[1])
    );

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            read_pending <= 1'b0;
        end else if (read_row || read_pending) begin
            read_pending <= read_row;
        end
    end

    // Read word, lane 0 then lane 1 for each beat of the pair
    logic [119:0] read_even;
    logic [119:0] read_odd;
    logic         read_even_abort;
    logic         read_odd_abort;

    always_ff @(posedge clk) begin
        if (read_pending) begin
            read_even <= {read_word[1][59:0], read_word[0][59:0]};
            read_odd <= {read_word[1][119:60], read_word[0][119:60]};
            read_even_abort <= read_word[0][120];
            read_odd_abort <= read_word[0][121];
        end
    end

    // Even beat held for the write with its odd partner
    always_ff @(posedge clk) begin
        if (advance && shade_column && shade_input && !shade_beat[0]) begin
            even_pixels <= shade_pixels;
            even_abort <= shade_abort;
        end
    end

    // Stage 4
    logic s4_column;
    logic s4_input;
    logic s4_output;
    logic s4_odd;
    logic s4_solo;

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
            s4_odd <= shade_beat[0];
            s4_solo <= shade_solo;
        end
    end

    // Stage 5
    // An odd beat takes its half of the read word here, before the next
    // even beat can replace it. The lone last beat swaps with its registers.
    logic         s5_column;
    logic         s5_output;
    logic         s5_from_read;
    logic [119:0] s5_pixels;
    logic         s5_abort;
    logic [119:0] last_pixels;
    logic         last_abort;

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
        if (advance && s4_column) begin
            s5_from_read <= ~s4_odd & ~s4_solo;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && s4_column && (s4_odd || s4_solo)) begin
            s5_pixels <= s4_solo ? last_pixels : read_odd;
            s5_abort <= s4_solo ? last_abort : read_odd_abort;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && s4_column && s4_solo && s4_input) begin
            last_pixels <= even_pixels;
            last_abort <= even_abort;
        end
    end

    // Stage 6: one column behind
    logic [119:0] column_pixels;
    logic         column_abort;
    logic [119:0] previous_pixels;
    logic         previous_abort;

    assign column_pixels = s5_from_read ? read_even : s5_pixels;
    assign column_abort = s5_from_read ? read_even_abort : s5_abort;

    always_ff @(posedge clk) begin
        if (advance && s5_output) begin
            centre_pixels <= previous_pixels;
            centre_abort <= previous_abort;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && s5_column) begin
            previous_pixels <= column_pixels;
            previous_abort <= column_abort;
        end
    end

    assign busy = s4_column | s4_output | s5_column | s5_output;

endmodule
