// Shading: per-color gain from the 32x32 tile, rounding and saturation.
// The gain words are fetched ahead into a three-word buffer, walking the
// raster that every frame follows, since frames are always completed to
// their configured size. A word serves two beats, so the tile macros are
// read at most every other cycle on average and table writes take the rest.
module udc_shading (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic         advance,
    input  logic         core_init,
    input  logic [10:0]  cfg_width,
    input  logic [11:0]  cfg_height,
    input  logic [2:0]   cfg_phase_x,
    input  logic [4:0]   cfg_phase_y,

    // Table writes
    input  logic         tile_wr_req,
    input  logic         tile_wr_lane,
    input  logic [7:0]   tile_wr_addr,
    input  logic [59:0]  tile_wr_data,
    output logic         tile_wr_ack,

    // Slot in
    input  logic         slot_column,
    input  logic         slot_input,
    input  logic         slot_output,
    input  logic [8:0]   slot_beat,
    input  logic         slot_solo,
    input  logic         slot_abort,
    input  logic [95:0]  slot_pixels,
    input  logic [11:0]  slot_out_row,
    input  logic [8:0]   slot_out_beat,
    input  logic         slot_first_row,
    input  logic         slot_last_row,
    input  logic         slot_first_beat,
    input  logic         slot_last_beat,

    // Shaded slot out
    output logic         shade_column,
    output logic         shade_input,
    output logic         shade_output,
    output logic [8:0]   shade_beat,
    output logic         shade_solo,
    output logic         shade_abort,
    output logic [119:0] shade_pixels,
    output logic [11:0]  shade_out_row,
    output logic [8:0]   shade_out_beat,
    output logic         shade_first_row,
    output logic         shade_last_row,
    output logic         shade_first_beat,
    output logic         shade_last_beat,

    output logic         busy
);

    localparam int TagWidth = 36;

    // Geometry of the gain walk
    logic [7:0]  last_word;
    logic [11:0] last_row;
    logic        unused_width_bit;

    assign unused_width_bit = cfg_width[0];

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            last_word <= 8'((cfg_width[10:1] + 10'd1) >> 1) - 8'd1;
            last_row <= cfg_height - 12'd1;
        end
    end

    // Gain walk
    logic [1:0]  gain_count;
    logic        read_pending;
    logic        read_gain;
    logic [7:0]  walk_word;
    logic [2:0]  walk_column;
    logic [11:0] walk_row;
    logic [4:0]  walk_tile_row;

    assign read_gain = ({1'b0, gain_count} + {2'b0, read_pending}) < 3'd3;

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            read_pending <= 1'b0;
        end else if (read_gain || read_pending) begin
            read_pending <= read_gain;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            walk_word <= 8'd0;
            walk_column <= cfg_phase_x;
            walk_row <= 12'd0;
            walk_tile_row <= cfg_phase_y;
        end else if (read_gain) begin
            if (walk_word == last_word) begin
                walk_word <= 8'd0;
                walk_column <= cfg_phase_x;
                if (walk_row == last_row) begin
                    walk_row <= 12'd0;
                    walk_tile_row <= cfg_phase_y;
                end else begin
                    walk_row <= walk_row + 12'd1;
                    walk_tile_row <= walk_tile_row + 5'd1;
                end
            end else begin
                walk_word <= walk_word + 8'd1;
                walk_column <= walk_column + 3'd1;
            end
        end
    end

    // Tile macros
    // Both lanes read the same word address. A table write goes to its own
    // lane's macro in a cycle without a read.
    logic        write_grant;
    logic [7:0]  tile_addr;
    logic [63:0] tile_read [2];

    assign write_grant = tile_wr_req & ~read_gain;
    assign tile_wr_ack = write_grant;
    assign tile_addr = read_gain ? {walk_tile_row, walk_column} : tile_wr_addr;

    udc_sram_256x64 u_tile_ram0 (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .ce        (read_gain | (write_grant & ~tile_wr_lane)),
        .we        (write_grant & ~tile_wr_lane),
        .addr      (tile_addr),
        .wdata     ({4'd0, tile_wr_data}),
        .rdata     (tile_read[0])
    );

    udc_sram_256x64 u_tile_ram1 (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .ce        (read_gain | (write_grant & tile_wr_lane)),
        .we        (write_grant & tile_wr_lane),
        .addr      (tile_addr),
        .wdata     ({4'd0, tile_wr_data}),
        .rdata     (tile_read[1])
    );

    // Gain buffer
    // A shift register with the head in entry 0. An even beat takes the low
    // triples of the head word, and the odd beat after it, or a lone last
    // beat, takes the high ones and frees the word. A table write also
    // patches any buffered or arriving copy of its word, so the buffer never
    // serves a value older than the last answered write.
    logic [119:0] gain_word [3];
    logic [7:0]   gain_address [3];
    logic [7:0]   read_address;
    logic         gain_pop;
    logic [1:0]   gain_after_pop;
    logic [119:0] arriving_word;
    logic [119:0] patched_word [3];
    logic         patch_arriving;
    logic [2:0]   patch_entry;

    assign gain_pop = advance & slot_input & (slot_beat[0] | slot_solo);
    assign gain_after_pop = gain_count - {1'b0, gain_pop};

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            gain_count <= 2'd0;
        end else if (read_pending || gain_pop) begin
            gain_count <= gain_after_pop + {1'b0, read_pending};
        end
    end

    always_ff @(posedge clk) begin
        if (read_gain) begin
            read_address <= tile_addr;
        end
    end

    assign patch_arriving = write_grant & (tile_wr_addr == read_address);
    assign arriving_word[59:0] = (patch_arriving & ~tile_wr_lane) ? tile_wr_data : tile_read[0][59:0];
    assign arriving_word[119:60] = (patch_arriving & tile_wr_lane) ? tile_wr_data : tile_read[1][59:0];

    for (genvar entry = 0; entry < 3; entry++) begin : g_patch
        assign patch_entry[entry] = write_grant & (tile_wr_addr == gain_address[entry]);
        assign patched_word[entry][59:0] = (patch_entry[entry] & ~tile_wr_lane) ? tile_wr_data
                                                                                : gain_word[entry][59:0];
        assign patched_word[entry][119:60] = (patch_entry[entry] & tile_wr_lane) ? tile_wr_data
                                                                                 : gain_word[entry][119:60];
    end

    for (genvar entry = 0; entry < 3; entry++) begin : g_gain
        logic take_read;
        logic shift;

        assign take_read = read_pending && (gain_after_pop == 2'(entry));
        if (entry < 2) begin : g_shift
            assign shift = gain_pop && (gain_count > 2'(entry + 1));
        end else begin : g_last
            assign shift = 1'b0;
        end

        always_ff @(posedge clk) begin
            if (take_read) begin
                gain_word[entry] <= arriving_word;
                gain_address[entry] <= read_address;
            end else if (shift) begin
                gain_word[entry] <= patched_word[(entry + 1) % 3];
                gain_address[entry] <= gain_address[(entry + 1) % 3];
            end else if (patch_entry[entry]) begin
                gain_word[entry] <= patched_word[entry];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && advance && slot_input) begin
            assert (gain_count != 2'd0) else $error("gain buffer empty at use");
        end
    end

    // Stage 1: pixels and their gains
    logic                s1_column;
    logic                s1_input;
    logic                s1_output;
    logic [TagWidth-1:0] s1_tag;
    logic [95:0]         s1_pixels;
    logic [29:0]         s1_gain [2];

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            s1_column <= 1'b0;
            s1_input <= 1'b0;
            s1_output <= 1'b0;
        end else if (advance) begin
            s1_column <= slot_column;
            s1_input <= slot_input;
            s1_output <= slot_output;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && (slot_column || slot_output)) begin
            s1_tag <= {slot_beat, slot_solo, slot_abort, slot_out_row, slot_out_beat,
                       slot_first_row, slot_last_row, slot_first_beat, slot_last_beat};
        end
    end

    always_ff @(posedge clk) begin
        if (advance && slot_input) begin
            s1_pixels <= slot_pixels;
            s1_gain[0] <= slot_beat[0] ? gain_word[0][59:30] : gain_word[0][29:0];
            s1_gain[1] <= slot_beat[0] ? gain_word[0][119:90] : gain_word[0][89:60];
        end
    end

    // Stage 2: partial products
    // The gain is split into its upper and lower five bits, and the round
    // stage adds the two products, to keep a 16x10 multiply out of one cycle.
    logic                s2_column;
    logic                s2_input;
    logic                s2_output;
    logic [TagWidth-1:0] s2_tag;
    logic [20:0]         s2_upper [6];
    logic [20:0]         s2_lower [6];

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            s2_column <= 1'b0;
            s2_input <= 1'b0;
            s2_output <= 1'b0;
        end else if (advance) begin
            s2_column <= s1_column;
            s2_input <= s1_input;
            s2_output <= s1_output;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && (s1_column || s1_output)) begin
            s2_tag <= s1_tag;
        end
    end

    for (genvar color = 0; color < 6; color++) begin : g_multiply
        logic [15:0] pixel;
        logic [9:0]  gain;

        assign pixel = s1_pixels[16*color +: 16];
        assign gain = s1_gain[color / 3][10*(color % 3) +: 10];

        always_ff @(posedge clk) begin
            if (advance && s1_input) begin
                s2_upper[color] <= pixel * gain[9:5];
                s2_lower[color] <= pixel * gain[4:0];
            end
        end
    end

    // Stage 3: product U19.7 rounded to U16.4 and saturated
    logic                s3_column;
    logic                s3_input;
    logic                s3_output;
    logic [TagWidth-1:0] s3_tag;

    always_ff @(posedge clk) begin
        if (!rst_n || core_init) begin
            s3_column <= 1'b0;
            s3_input <= 1'b0;
            s3_output <= 1'b0;
        end else if (advance) begin
            s3_column <= s2_column;
            s3_input <= s2_input;
            s3_output <= s2_output;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && (s2_column || s2_output)) begin
            s3_tag <= s2_tag;
        end
    end

    for (genvar color = 0; color < 6; color++) begin : g_round
        logic [26:0] product;
        logic [23:0] rounded;

        assign product = {1'b0, s2_upper[color], 5'd0} + 27'(s2_lower[color]) + 27'd4;
        assign rounded = 24'(product >> 3);

        always_ff @(posedge clk) begin
            if (advance && s2_input) begin
                shade_pixels[20*color +: 20] <= (rounded[23:20] != 4'd0) ? 20'hfffff : rounded[19:0];
            end
        end
    end

    assign shade_column = s3_column;
    assign shade_input = s3_input;
    assign shade_output = s3_output;
    assign {shade_beat, shade_solo, shade_abort, shade_out_row, shade_out_beat,
            shade_first_row, shade_last_row, shade_first_beat, shade_last_beat} = s3_tag;

    assign busy = s1_column | s1_output | s2_column | s2_output | s3_column | s3_output;

endmodule
