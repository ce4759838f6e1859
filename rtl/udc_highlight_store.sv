// Highlight store. Two lists of up to 256 records, one macro each. The
// detector fills one list while the kernel engine reads either of them, and a
// frame start hands the detector the other list, emptied. A record is staged
// for one cycle so that every macro input comes from a register, and a staged
// write takes the macro ahead of an engine read in the same cycle.
module udc_highlight_store (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            scan_mode,
    input  logic            core_init,

    input  logic            in_frame_start,
    input  logic            in_frame_end,
    input  logic            in_frame_abort,
    input  logic            hl_wr_valid,
    input  logic [63:0]     hl_record,
    output logic            ev_hl_overflow,
    output logic [8:0]      hl_count,

    output logic            write_list,
    output logic [1:0][8:0] list_length,
    output logic            abort_event,
    output logic            abort_list,

    input  logic            read_request,
    input  logic            read_list,
    input  logic [7:0]      read_address,
    output logic            read_grant,
    output logic [63:0]     read_data
);

    logic            write_list_q;
    logic            open_q;
    logic [1:0][8:0] length_q;

    logic            write_list_next;
    logic            open_next;
    logic [1:0][8:0] length_next;
    logic [8:0]      fill;
    logic            record_accept;
    logic            record_drop;
    logic            state_enable;

    // Frame events and record admission
    // Order inside one cycle: a start switches and empties, the record joins
    // the new list, then an end closes or an abort empties it.
    always_comb begin
        write_list_next = write_list_q;
        open_next = open_q;
        length_next = length_q;
        record_accept = 1'b0;
        record_drop = 1'b0;

        if (in_frame_start) begin
            write_list_next = ~write_list_q;
            open_next = 1'b1;
            length_next[~write_list_q] = 9'd0;
        end

        fill = length_next[write_list_next];
        if (hl_wr_valid && open_next) begin
            if (fill[8]) begin
                record_drop = 1'b1;
            end else begin
                record_accept = 1'b1;
                length_next[write_list_next] = fill + 9'd1;
            end
        end

        if (in_frame_abort) begin
            open_next = 1'b0;
            length_next[write_list_next] = 9'd0;
        end else if (in_frame_end) begin
            open_next = 1'b0;
        end
    end

    assign state_enable = core_init | in_frame_start | in_frame_end | in_frame_abort | hl_wr_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_list_q <= 1'b0;
            open_q <= 1'b0;
            length_q <= '0;
        end else if (state_enable) begin
            if (core_init) begin
                write_list_q <= 1'b0;
                open_q <= 1'b0;
                length_q <= '0;
            end else begin
                write_list_q <= write_list_next;
                open_q <= open_next;
                length_q <= length_next;
            end
        end
    end

    // Closed length and events
    logic event_enable;
    assign event_enable = core_init | in_frame_end | in_frame_abort | hl_wr_valid | ev_hl_overflow | abort_event;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hl_count <= 9'd0;
            ev_hl_overflow <= 1'b0;
            abort_event <= 1'b0;
            abort_list <= 1'b0;
        end else if (event_enable) begin
            ev_hl_overflow <= record_drop & ~core_init;
            abort_event <= in_frame_abort & ~core_init;
            abort_list <= write_list_next;
            if (core_init) begin
                hl_count <= 9'd0;
            end else if (in_frame_end) begin
                hl_count <= length_next[write_list_next];
            end
        end
    end

    assign write_list = write_list_q;
    assign list_length = length_q;

    // Staged record write
    logic        stage_valid;
    logic        stage_list;
    logic [7:0]  stage_address;
    logic [63:0] stage_record;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else if (record_accept | stage_valid) begin
            stage_valid <= record_accept & ~core_init;
        end
    end

    always_ff @(posedge clk) begin
        if (record_accept) begin
            stage_list <= write_list_next;
            stage_address <= fill[7:0];
            stage_record <= hl_record;
        end
    end

    // Macro ports
    logic [1:0]       ram_ce;
    logic [1:0]       ram_we;
    logic [1:0][7:0]  ram_address;
    logic [1:0][63:0] ram_rdata;

    assign read_grant = read_request & ~(stage_valid & (stage_list == read_list));

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            ram_we[i] = stage_valid & (stage_list == i[0]);
            ram_ce[i] = ram_we[i] | (read_request & (read_list == i[0]));
            ram_address[i] = ram_we[i] ? stage_address : read_address;
        end
    end

    udc_sram_256x64 u_list_ram0 (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .ce        (ram_ce[0]),
        .we        (ram_we[0]),
        .addr      (ram_address[0]),
        .wdata     (stage_record),
        .rdata     (ram_rdata[0])
    );

    udc_sram_256x64 u_list_ram1 (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .ce        (ram_ce[1]),
        .we        (ram_we[1]),
        .addr      (ram_address[1]),
        .wdata     (stage_record),
        .rdata     (ram_rdata[1])
    );

    // Read data select
    logic read_list_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_list_q <= 1'b0;
        end else if (read_grant) begin
            read_list_q <= read_list;
        end
    end

    assign read_data = ram_rdata[read_list_q];

endmodule
