// Register slave on clk_reg. It serves one AXI4-Lite write and one read at a
// time from registered channels, keeps the control, status and interrupt
// registers and the table staging registers, and holds the register side of
// every crossing into the core domain. A committing table write flips the
// request toggle and answers once the core returns it on the done toggle.
module udc_regs #(
    parameter int KERNEL_LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    // Register port, address bits 1:0 ignored
    // verilator lint_off UNUSEDSIGNAL
    input  logic [13:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [13:0]  s_axil_araddr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic         irq,

    // Configuration to the core
    output logic         enable,
    output logic         geometry_ok,
    output logic [10:0]  width,
    output logic [11:0]  height,
    output logic [15:0]  threshold,
    output logic [9:0]   centre_x,
    output logic [11:0]  centre_y,
    output logic [2:0]   phase_x,
    output logic [4:0]   phase_y,
    output logic [7:0]   blend_weight,

    // Table write request to the core
    output logic         table_req,
    output logic         table_kernel,
    output logic         table_select,
    output logic [7:0]   table_addr,
    output logic [239:0] table_word,
    input  logic         table_done,

    // Core status and events
    input  logic         core_ready,
    input  logic         core_active,
    input  logic [8:0]   core_hl_count,
    input  logic [2:0]   event_toggle
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    localparam logic [3:0] INDEX_CTRL = 4'd0;
    localparam logic [3:0] INDEX_STATUS = 4'd1;
    localparam logic [3:0] INDEX_IRQ_STATUS = 4'd2;
    localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd3;
    localparam logic [3:0] INDEX_FRAME_SIZE = 4'd4;
    localparam logic [3:0] INDEX_THRESHOLD = 4'd5;
    localparam logic [3:0] INDEX_FIELD_CENTRE = 4'd6;
    localparam logic [3:0] INDEX_TILE_PHASE = 4'd7;
    localparam logic [3:0] INDEX_BLEND = 4'd8;
    localparam logic [3:0] INDEX_HL_COUNT = 4'd9;
    localparam logic [3:0] INDEX_FRAME_COUNT = 4'd10;
    localparam logic [3:0] INDEX_ID = 4'd11;

    localparam logic [31:0] ID_VALUE = {28'h5544_C00, 4'(KERNEL_LANES)};

    function automatic logic [31:0] merge_bytes(
        input logic [31:0] old_value,
        input logic [31:0] data,
        input logic [3:0]  strobe
    );
        logic [31:0] merged;
        for (int b = 0; b < 4; b++) begin
            merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
        end
        return merged;
    endfunction

    function automatic logic in_range(input logic [10:0] new_width, input logic [11:0] new_height);
        return (new_width >= 11'd32) && (new_width <= 11'd1024) && (new_height >= 12'd32);
    endfunction

    // Register side of the core crossings
    // These follow the core flops on every edge, also in reset, so that they
    // are valid by the time the domain leaves reset.
    logic       core_ready_q;
    logic       core_active_q;
    logic [8:0] hl_count_q;
    logic       table_done_q;
    logic [2:0] event_q;
    logic [2:0] event_last;

    always_ff @(posedge clk) begin
        core_ready_q <= core_ready;
        core_active_q <= core_active;
        hl_count_q <= core_hl_count;
        table_done_q <= table_done;
        event_q <= event_toggle;
        event_last <= event_q;
    end

    // A core reset returns the event toggles to 0 together with core_ready, so
    // the change it makes is masked.
    logic [2:0] event_seen;
    assign event_seen = (event_q ^ event_last) & {3{core_ready_q}};

    // Write address and data channels
    logic        aw_full;
    logic        w_full;
    logic [13:2] aw_addr;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    logic        awready_q;
    logic        wready_q;
    logic        bvalid_q;
    logic [1:0]  bresp_q;
    logic        commit_pending;

    logic aw_take;
    logic w_take;
    logic b_take;
    assign aw_take = s_axil_awvalid & awready_q;
    assign w_take = s_axil_wvalid & wready_q;
    assign b_take = bvalid_q & s_axil_bready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_full <= 1'b0;
            awready_q <= 1'b0;
        end else if (aw_take | b_take | !awready_q) begin
            aw_full <= (aw_full | aw_take) & !b_take;
            awready_q <= !((aw_full | aw_take) & !b_take);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_full <= 1'b0;
            wready_q <= 1'b0;
        end else if (w_take | b_take | !wready_q) begin
            w_full <= (w_full | w_take) & !b_take;
            wready_q <= !((w_full | w_take) & !b_take);
        end
    end

    always_ff @(posedge clk) begin
        if (aw_take) begin
            aw_addr <= s_axil_awaddr[13:2];
        end
    end

    always_ff @(posedge clk) begin
        if (w_take) begin
            w_data <= s_axil_wdata;
            w_strb <= s_axil_wstrb;
        end
    end

    // Write decode
    logic write_valid;
    logic write_register;
    logic write_tile;
    logic write_kernel;
    logic table_refused;
    logic table_commit;
    logic table_stage;
    logic table_issue;
    logic [3:0] write_index;

    assign write_valid = aw_full & w_full & !bvalid_q & !commit_pending;
    assign write_index = aw_addr[5:2];
    assign write_register = (aw_addr[13:6] == 8'd0) && (write_index <= INDEX_ID);
    assign write_tile = aw_addr[13:12] == 2'b01;
    assign write_kernel = aw_addr[13:12] == 2'b10;
    assign table_refused = (w_strb != 4'hF) | !core_ready_q;
    assign table_commit = write_tile ? aw_addr[3] : (aw_addr[4:2] == 3'd7);
    assign table_stage = (write_tile | write_kernel) & !table_refused & !table_commit;

    // A commit waits while an earlier request, abandoned by a register reset,
    // is still in the core
    assign table_issue = write_valid & (write_tile | write_kernel) & !table_refused & table_commit &
                         (table_req == table_done_q);

    logic write_now;
    logic [1:0] write_resp;
    assign write_now = write_valid & !((write_tile | write_kernel) & !table_refused & table_commit);
    assign write_resp = (write_register | table_stage) ? RESP_OKAY : RESP_SLVERR;

    logic commit_end;
    logic [1:0] commit_resp;
    assign commit_end = commit_pending & (!core_ready_q | (table_done_q == table_req));
    assign commit_resp = core_ready_q ? RESP_OKAY : RESP_SLVERR;

    // Write response
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bvalid_q <= 1'b0;
            bresp_q <= RESP_OKAY;
            commit_pending <= 1'b0;
        end else if (write_now | commit_end | table_issue | b_take) begin
            bvalid_q <= write_now | commit_end;
            bresp_q <= commit_end ? commit_resp : write_resp;
            commit_pending <= table_issue;
        end
    end

    // Table request toggle
    // It takes no reset. While the core domain is in reset it follows the done
    // toggle, which the core resets to 0, and so starts equal to it. A reset of
    // the register domain alone leaves it untouched, so the core never sees a
    // request that was not made, and an abandoned request completes in the core.
    always_ff @(posedge clk) begin
        if (!core_ready_q) begin
            table_req <= table_done_q;
        end else if (table_issue) begin
            table_req <= !table_req;
        end
    end

    // Table staging and commit registers
    // The low two entries of the word are chosen here at the commit, so that
    // the whole word crosses from flops with no select on the way.
    logic [29:0] tile_stage [2];
    logic [29:0] kernel_stage [7];
    logic [29:0] commit_entry;
    logic [59:0] commit_low;

    always_ff @(posedge clk) begin
        if (write_valid & table_stage & write_tile) begin
            tile_stage[aw_addr[2]] <= w_data[29:0];
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid & table_stage & write_kernel) begin
            kernel_stage[aw_addr[4:2]] <= w_data[29:0];
        end
    end

    always_ff @(posedge clk) begin
        if (table_issue) begin
            commit_entry <= w_data[29:0];
            commit_low <= write_kernel ? {kernel_stage[1], kernel_stage[0]} : {w_data[29:0], tile_stage[aw_addr[2]]};
            table_kernel <= write_kernel;
            table_select <= write_kernel ? aw_addr[5] : aw_addr[2];
            table_addr <= write_kernel ? {2'b00, aw_addr[11:6]} : aw_addr[11:4];
        end
    end

    // Tile words use the low 60 bits; kernel words take taps 2 to 6 from
    // staging and the committing tap as tap 7.
    always_comb begin
        table_word[59:0] = commit_low;
        for (int tap = 2; tap < 7; tap++) begin
            table_word[30*tap +: 30] = kernel_stage[tap];
        end
        table_word[239:210] = commit_entry;
    end

    // Register writes
    logic register_write;
    assign register_write = write_valid & write_register;

    logic [31:0] ctrl_value;
    logic [31:0] status_value;
    logic [31:0] irq_status_value;
    logic [31:0] irq_enable_value;
    logic [31:0] frame_size_value;
    logic [31:0] threshold_value;
    logic [31:0] field_centre_value;
    logic [31:0] tile_phase_value;
    logic [31:0] blend_value;
    logic [31:0] hl_count_value;
    logic [31:0] frame_count_value;

    logic [2:0]  irq_status;
    logic [2:0]  irq_enable;
    logic [15:0] frame_count;

    assign ctrl_value = {31'd0, enable};
    assign status_value = {29'd0, enable & !geometry_ok, !core_ready_q, core_active_q};
    assign irq_status_value = {29'd0, irq_status};
    assign irq_enable_value = {29'd0, irq_enable};
    assign frame_size_value = {4'd0, height, 5'd0, width};
    assign threshold_value = {16'd0, threshold};
    assign field_centre_value = {4'd0, centre_y, 6'd0, centre_x};
    assign tile_phase_value = {11'd0, phase_y, 13'd0, phase_x};
    assign blend_value = {24'd0, blend_weight};
    assign hl_count_value = {23'd0, hl_count_q};
    assign frame_count_value = {16'd0, frame_count};

    // The write merges its strobed bytes into the addressed register's value
    logic [31:0] write_old;
    // verilator lint_off UNUSEDSIGNAL
    // No register field lies above bit 27
    logic [31:0] write_merged;
    // verilator lint_on UNUSEDSIGNAL

    always_comb begin
        case (write_index)
            INDEX_CTRL:         write_old = ctrl_value;
            INDEX_IRQ_ENABLE:   write_old = irq_enable_value;
            INDEX_FRAME_SIZE:   write_old = frame_size_value;
            INDEX_THRESHOLD:    write_old = threshold_value;
            INDEX_FIELD_CENTRE: write_old = field_centre_value;
            INDEX_TILE_PHASE:   write_old = tile_phase_value;
            INDEX_BLEND:        write_old = blend_value;
            default:            write_old = 32'd0;
        endcase
    end

    assign write_merged = merge_bytes(write_old, w_data, w_strb);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
        end else if (register_write && write_index == INDEX_CTRL) begin
            enable <= write_merged[0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            width <= 11'd1024;
            height <= 12'd768;
            geometry_ok <= 1'b1;
        end else if (register_write && write_index == INDEX_FRAME_SIZE) begin
            width <= {write_merged[10:1], 1'b0};
            height <= {write_merged[27:17], 1'b0};
            geometry_ok <= in_range({write_merged[10:1], 1'b0}, {write_merged[27:17], 1'b0});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            threshold <= 16'd0;
        end else if (register_write && write_index == INDEX_THRESHOLD) begin
            threshold <= write_merged[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            centre_x <= 10'd0;
            centre_y <= 12'd0;
        end else if (register_write && write_index == INDEX_FIELD_CENTRE) begin
            centre_x <= write_merged[9:0];
            centre_y <= write_merged[27:16];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_x <= 3'd0;
            phase_y <= 5'd0;
        end else if (register_write && write_index == INDEX_TILE_PHASE) begin
            phase_x <= write_merged[2:0];
            phase_y <= write_merged[20:16];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            blend_weight <= 8'd0;
        end else if (register_write && write_index == INDEX_BLEND) begin
            blend_weight <= write_merged[7:0];
        end
    end

    // Interrupt status and enable
    logic [2:0] irq_clear;
    logic [2:0] irq_status_next;
    logic [2:0] irq_enable_write;
    logic [2:0] irq_enable_d;

    assign irq_clear = (register_write && write_index == INDEX_IRQ_STATUS && w_strb[0]) ? w_data[2:0] : 3'd0;
    assign irq_status_next = (irq_status & ~irq_clear) | event_seen;
    assign irq_enable_write = write_merged[2:0];
    assign irq_enable_d = (register_write && write_index == INDEX_IRQ_ENABLE) ? irq_enable_write : irq_enable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_status <= 3'd0;
        end else if ((|irq_clear) | (|event_seen)) begin
            irq_status <= irq_status_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_enable <= 3'd0;
        end else if (register_write && write_index == INDEX_IRQ_ENABLE) begin
            irq_enable <= irq_enable_write;
        end
    end

    logic irq_q;
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_q <= 1'b0;
        end else if ((|irq_clear) | (|event_seen) | (register_write && write_index == INDEX_IRQ_ENABLE)) begin
            irq_q <= |(irq_status_next & irq_enable_d);
        end
    end

    // Output frame count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_count <= 16'd0;
        end else if (event_seen[0]) begin
            frame_count <= frame_count + 16'd1;
        end
    end

    // Read channel
    logic        ar_full;
    logic        arready_q;
    logic [13:2] ar_addr;
    logic        rvalid_q;
    logic [1:0]  rresp_q;
    logic [31:0] rdata_q;

    logic ar_take;
    logic r_take;
    logic read_now;
    assign ar_take = s_axil_arvalid & arready_q;
    assign r_take = rvalid_q & s_axil_rready;
    assign read_now = ar_full & !rvalid_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ar_full <= 1'b0;
            arready_q <= 1'b0;
        end else if (ar_take | r_take | !arready_q) begin
            ar_full <= (ar_full | ar_take) & !r_take;
            arready_q <= !((ar_full | ar_take) & !r_take);
        end
    end

    always_ff @(posedge clk) begin
        if (ar_take) begin
            ar_addr <= s_axil_araddr[13:2];
        end
    end

    logic        read_register;
    logic [31:0] read_value;
    assign read_register = (ar_addr[13:6] == 8'd0) && (ar_addr[5:2] <= INDEX_ID);

    always_comb begin
        case (ar_addr[5:2])
            INDEX_CTRL:         read_value = ctrl_value;
            INDEX_STATUS:       read_value = status_value;
            INDEX_IRQ_STATUS:   read_value = irq_status_value;
            INDEX_IRQ_ENABLE:   read_value = irq_enable_value;
            INDEX_FRAME_SIZE:   read_value = frame_size_value;
            INDEX_THRESHOLD:    read_value = threshold_value;
            INDEX_FIELD_CENTRE: read_value = field_centre_value;
            INDEX_TILE_PHASE:   read_value = tile_phase_value;
            INDEX_BLEND:        read_value = blend_value;
            INDEX_HL_COUNT:     read_value = hl_count_value;
            INDEX_FRAME_COUNT:  read_value = frame_count_value;
            INDEX_ID:           read_value = ID_VALUE;
            default:            read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rvalid_q <= 1'b0;
            rresp_q <= RESP_OKAY;
            rdata_q <= 32'd0;
        end else if (read_now | r_take) begin
            rvalid_q <= read_now;
            rresp_q <= read_register ? RESP_OKAY : RESP_SLVERR;
            rdata_q <= read_register ? read_value : 32'd0;
        end
    end

    // Port outputs
    assign s_axil_awready = awready_q;
    assign s_axil_wready = wready_q;
    assign s_axil_bvalid = bvalid_q;
    assign s_axil_bresp = bresp_q;
    assign s_axil_arready = arready_q;
    assign s_axil_rvalid = rvalid_q;
    assign s_axil_rresp = rresp_q;
    assign s_axil_rdata = rdata_q;
    assign irq = irq_q;

endmodule
