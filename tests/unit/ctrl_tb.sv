// Unit bench for the register slave and core control, with models of the units
`timescale 1ns / 1ps

module ctrl_tb;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] ABORTED = 2'b11;

    // Clocks from one source, clk_reg rising with every other clk_core edge
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;

    initial begin
        forever begin
            clk_core = 1'b1;
            clk_reg = 1'b1;
            #0.5;
            clk_core = 1'b0;
            #0.5;
            clk_core = 1'b1;
            #0.5;
            clk_core = 1'b0;
            clk_reg = 1'b0;
            #0.5;
        end
    end

    logic rst_core_n = 1'b0;
    logic rst_reg_n = 1'b0;

    // AXI4-Lite master side
    logic [13:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic        awready;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready = 1'b0;
    logic [13:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready = 1'b0;
    logic        irq;

    // Device under test, wired as in the top level
    logic core_rst_n;
    logic reg_rst_n;

    udc_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    udc_reset_sync u_reg_reset_sync (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .scan_mode (1'b0),
        .rst_out_n (reg_rst_n)
    );

    logic         reg_enable;
    logic         reg_geometry_ok;
    logic [10:0]  reg_width;
    logic [11:0]  reg_height;
    logic [15:0]  reg_threshold;
    logic [9:0]   reg_centre_x;
    logic [11:0]  reg_centre_y;
    logic [2:0]   reg_phase_x;
    logic [4:0]   reg_phase_y;
    logic [7:0]   reg_blend_weight;
    logic         reg_table_req;
    logic         reg_table_kernel;
    logic         reg_table_select;
    logic [7:0]   reg_table_addr;
    logic [239:0] reg_table_word;
    logic         table_done;
    logic         core_ready;
    logic         core_active;
    logic [8:0]   status_hl_count;
    logic [2:0]   event_toggle;

    udc_regs #(
        .KERNEL_LANES (8)
    ) u_regs (
        .clk            (clk_reg),
        .rst_n          (reg_rst_n),
        .s_axil_awaddr  (awaddr),
        .s_axil_awvalid (awvalid),
        .s_axil_awready (awready),
        .s_axil_wdata   (wdata),
        .s_axil_wstrb   (wstrb),
        .s_axil_wvalid  (wvalid),
        .s_axil_wready  (wready),
        .s_axil_bresp   (bresp),
        .s_axil_bvalid  (bvalid),
        .s_axil_bready  (bready),
        .s_axil_araddr  (araddr),
        .s_axil_arvalid (arvalid),
        .s_axil_arready (arready),
        .s_axil_rdata   (rdata),
        .s_axil_rresp   (rresp),
        .s_axil_rvalid  (rvalid),
        .s_axil_rready  (rready),
        .irq            (irq),
        .enable         (reg_enable),
        .geometry_ok    (reg_geometry_ok),
        .width          (reg_width),
        .height         (reg_height),
        .threshold      (reg_threshold),
        .centre_x       (reg_centre_x),
        .centre_y       (reg_centre_y),
        .phase_x        (reg_phase_x),
        .phase_y        (reg_phase_y),
        .blend_weight   (reg_blend_weight),
        .table_req      (reg_table_req),
        .table_kernel   (reg_table_kernel),
        .table_select   (reg_table_select),
        .table_addr     (reg_table_addr),
        .table_word     (reg_table_word),
        .table_done     (table_done),
        .core_ready     (core_ready),
        .core_active    (core_active),
        .core_hl_count  (status_hl_count),
        .event_toggle   (event_toggle)
    );

    logic [10:0]  cfg_width;
    logic [11:0]  cfg_height;
    logic [15:0]  cfg_threshold;
    logic [9:0]   cfg_centre_x;
    logic [11:0]  cfg_centre_y;
    logic [2:0]   cfg_phase_x;
    logic [4:0]   cfg_phase_y;
    logic [7:0]   cfg_blend_weight;
    logic         core_init;
    logic         init_done;
    logic         run;
    logic         stop_req;
    logic         pixel_idle = 1'b1;
    logic         tile_wr_req;
    logic         tile_wr_lane;
    logic [7:0]   tile_wr_addr;
    logic [59:0]  tile_wr_data;
    logic         tile_wr_ack;
    logic         kernel_wr_req;
    logic         kernel_wr_half;
    logic [5:0]   kernel_wr_addr;
    logic [239:0] kernel_wr_data;
    logic         kernel_wr_ack;
    logic         ev_frame_done = 1'b0;
    logic         ev_frame_error = 1'b0;
    logic         ev_hl_overflow = 1'b0;
    logic [8:0]   hl_count = 9'd0;

    udc_core_ctrl u_core_ctrl (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .reg_enable       (reg_enable),
        .reg_geometry_ok  (reg_geometry_ok),
        .reg_width        (reg_width),
        .reg_height       (reg_height),
        .reg_threshold    (reg_threshold),
        .reg_centre_x     (reg_centre_x),
        .reg_centre_y     (reg_centre_y),
        .reg_phase_x      (reg_phase_x),
        .reg_phase_y      (reg_phase_y),
        .reg_blend_weight (reg_blend_weight),
        .reg_table_req    (reg_table_req),
        .reg_table_kernel (reg_table_kernel),
        .reg_table_select (reg_table_select),
        .reg_table_addr   (reg_table_addr),
        .reg_table_word   (reg_table_word),
        .table_done       (table_done),
        .core_ready       (core_ready),
        .core_active      (core_active),
        .status_hl_count  (status_hl_count),
        .event_toggle     (event_toggle),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .cfg_threshold    (cfg_threshold),
        .cfg_centre_x     (cfg_centre_x),
        .cfg_centre_y     (cfg_centre_y),
        .cfg_phase_x      (cfg_phase_x),
        .cfg_phase_y      (cfg_phase_y),
        .cfg_blend_weight (cfg_blend_weight),
        .core_init        (core_init),
        .unit_wake        (),
        .init_done        (init_done),
        .run              (run),
        .stop_req         (stop_req),
        .pixel_idle       (pixel_idle),
        .tile_wr_req      (tile_wr_req),
        .tile_wr_lane     (tile_wr_lane),
        .tile_wr_addr     (tile_wr_addr),
        .tile_wr_data     (tile_wr_data),
        .tile_wr_ack      (tile_wr_ack),
        .kernel_wr_req    (kernel_wr_req),
        .kernel_wr_half   (kernel_wr_half),
        .kernel_wr_addr   (kernel_wr_addr),
        .kernel_wr_data   (kernel_wr_data),
        .kernel_wr_ack    (kernel_wr_ack),
        .ev_frame_done    (ev_frame_done),
        .ev_frame_error   (ev_frame_error),
        .ev_hl_overflow   (ev_hl_overflow),
        .hl_count         (hl_count)
    );

    int errors = 0;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // Table unit models: ack after a programmable wait, record every word
    int          ack_wait = 2;
    int          tile_count = 0;
    int          kernel_count = 0;
    logic [59:0] tile_last_data;
    logic [7:0]  tile_last_addr;
    logic        tile_last_lane;
    logic [239:0] kernel_last_data;
    logic [5:0]  kernel_last_addr;
    logic        kernel_last_half;
    int          tile_timer = 0;
    int          kernel_timer = 0;

    always_ff @(posedge clk_core) begin
        tile_wr_ack <= 1'b0;
        if (!core_rst_n) begin
            tile_timer <= 0;
        end else if (tile_wr_req && !tile_wr_ack) begin
            if (tile_timer >= ack_wait) begin
                tile_wr_ack <= 1'b1;
                tile_timer <= 0;
                tile_count <= tile_count + 1;
                tile_last_data <= tile_wr_data;
                tile_last_addr <= tile_wr_addr;
                tile_last_lane <= tile_wr_lane;
            end else begin
                tile_timer <= tile_timer + 1;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        kernel_wr_ack <= 1'b0;
        if (!core_rst_n) begin
            kernel_timer <= 0;
        end else if (kernel_wr_req && !kernel_wr_ack) begin
            if (kernel_timer >= ack_wait) begin
                kernel_wr_ack <= 1'b1;
                kernel_timer <= 0;
                kernel_count <= kernel_count + 1;
                kernel_last_data <= kernel_wr_data;
                kernel_last_addr <= kernel_wr_addr;
                kernel_last_half <= kernel_wr_half;
            end else begin
                kernel_timer <= kernel_timer + 1;
            end
        end
    end

    // Clear model: init_done a fixed time after core_init
    int init_timer = -1;
    int init_count = 0;

    always_ff @(posedge clk_core) begin
        init_done <= 1'b0;
        if (!core_rst_n) begin
            init_timer <= -1;
        end else if (core_init) begin
            init_timer <= 128;
            init_count <= init_count + 1;
        end else if (init_timer == 0) begin
            init_done <= 1'b1;
            init_timer <= -1;
        end else if (init_timer > 0) begin
            init_timer <= init_timer - 1;
        end
    end

    // Protocol checks
    always @(posedge clk_core) begin
        if (core_rst_n && tile_wr_req && kernel_wr_req) begin
            check(0, "tile and kernel requests at once");
        end
        if (core_rst_n && run === 1'b0 && stop_req === 1'b1) begin
            check(0, "stop_req without run");
        end
    end

    // AXI4-Lite transfers
    // Inputs change just after a clk_reg edge, and a handshake is judged on the
    // settled values just before the next one.
    task automatic axi_write(
        input  logic [13:0] address,
        input  logic [31:0] data,
        input  logic [3:0]  strobe,
        output logic [1:0]  response,
        input  int          w_delay = 0,
        input  int          aw_delay = 0
    );
        bit aw_done = 0;
        bit w_done = 0;
        bit aw_now;
        bit w_now;
        bit b_now;
        int cycle = 0;
        @(posedge clk_reg);
        #0.1;
        while (!(aw_done && w_done)) begin
            if (!aw_done && !awvalid && cycle >= aw_delay) begin
                awaddr = address;
                awvalid = 1'b1;
            end
            if (!w_done && !wvalid && cycle >= w_delay) begin
                wdata = data;
                wstrb = strobe;
                wvalid = 1'b1;
            end
            #0.1;
            aw_now = awvalid && awready;
            w_now = wvalid && wready;
            @(posedge clk_reg);
            #0.1;
            if (!rst_reg_n) begin
                awvalid = 1'b0;
                wvalid = 1'b0;
                response = ABORTED;
                return;
            end
            if (aw_now) begin
                aw_done = 1;
                awvalid = 1'b0;
            end
            if (w_now) begin
                w_done = 1;
                wvalid = 1'b0;
            end
            cycle++;
        end
        bready = 1'b1;
        do begin
            #0.1;
            b_now = bvalid;
            response = bresp;
            @(posedge clk_reg);
            #0.1;
            if (!rst_reg_n) begin
                bready = 1'b0;
                response = ABORTED;
                return;
            end
        end while (!b_now);
        bready = 1'b0;
    endtask

    task automatic axi_read(
        input  logic [13:0] address,
        output logic [31:0] data,
        output logic [1:0]  response
    );
        bit ar_now;
        bit r_now;
        @(posedge clk_reg);
        #0.1;
        araddr = address;
        arvalid = 1'b1;
        do begin
            #0.1;
            ar_now = arready;
            @(posedge clk_reg);
            #0.1;
        end while (!ar_now);
        arvalid = 1'b0;
        rready = 1'b1;
        do begin
            #0.1;
            r_now = rvalid;
            data = rdata;
            response = rresp;
            @(posedge clk_reg);
            #0.1;
        end while (!r_now);
        rready = 1'b0;
    endtask

    task automatic write_expect(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected, input string what);
        logic [1:0] response;
        axi_write(address, data, strobe, response);
        check(response == expected, $sformatf("%s: write 0x%04h resp %0d, expected %0d", what, address, response,
                                              expected));
    endtask

    task automatic read_expect(input logic [13:0] address, input logic [31:0] expected,
                               input logic [1:0] expected_response, input string what);
        logic [31:0] data;
        logic [1:0] response;
        axi_read(address, data, response);
        check(data == expected && response == expected_response,
              $sformatf("%s: read 0x%04h gave 0x%08h resp %0d, expected 0x%08h resp %0d", what, address, data,
                        response, expected, expected_response));
    endtask

    function automatic logic [13:0] tile_address(input int tx, input int ty);
        return 14'(16'h1000 + 4 * (ty * 32 + tx));
    endfunction

    function automatic logic [13:0] kernel_address(input int q, input int u, input int t);
        return 14'(16'h2000 + 4 * (q * 256 + u * 16 + t));
    endfunction

    function automatic logic [29:0] entry_value(input int seed);
        return 30'(seed * 32'h0135_79BD + 32'h0024_6801);
    endfunction

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic reset_core(input int length);
        @(posedge clk_core);
        #0.1;
        rst_core_n = 1'b0;
        core_cycles(length);
        #0.1;
        rst_core_n = 1'b1;
    endtask

    task automatic pulse_event(input int which);
        @(posedge clk_core);
        #0.1;
        case (which)
            0: ev_frame_done = 1'b1;
            1: ev_frame_error = 1'b1;
            default: ev_hl_overflow = 1'b1;
        endcase
        @(posedge clk_core);
        #0.1;
        ev_frame_done = 1'b0;
        ev_frame_error = 1'b0;
        ev_hl_overflow = 1'b0;
    endtask

    // Tests
    task automatic test_reset_values();
        read_expect(14'h000, 32'h0000_0000, OKAY, "CTRL reset");
        read_expect(14'h004, 32'h0000_0000, OKAY, "STATUS reset");
        read_expect(14'h008, 32'h0000_0000, OKAY, "IRQ_STATUS reset");
        read_expect(14'h00C, 32'h0000_0000, OKAY, "IRQ_ENABLE reset");
        read_expect(14'h010, 32'h0300_0400, OKAY, "FRAME_SIZE reset");
        read_expect(14'h014, 32'h0000_0000, OKAY, "THRESHOLD reset");
        read_expect(14'h018, 32'h0000_0000, OKAY, "FIELD_CENTRE reset");
        read_expect(14'h01C, 32'h0000_0000, OKAY, "TILE_PHASE reset");
        read_expect(14'h020, 32'h0000_0000, OKAY, "BLEND reset");
        read_expect(14'h024, 32'h0000_0000, OKAY, "HL_COUNT reset");
        read_expect(14'h028, 32'h0000_0000, OKAY, "FRAME_COUNT reset");
        read_expect(14'h02C, 32'h5544_C008, OKAY, "ID");
        read_expect(14'h02E, 32'h5544_C008, OKAY, "ID, low address bits ignored");
    endtask

    task automatic test_register_access();
        write_expect(14'h014, 32'hFFFF_FFFF, 4'h1, OKAY, "THRESHOLD byte 0");
        read_expect(14'h014, 32'h0000_00FF, OKAY, "THRESHOLD byte 0");
        write_expect(14'h014, 32'h1234_5678, 4'h2, OKAY, "THRESHOLD byte 1");
        read_expect(14'h014, 32'h0000_56FF, OKAY, "THRESHOLD byte 1");
        write_expect(14'h010, 32'hFFFF_FFFF, 4'hF, OKAY, "FRAME_SIZE all ones");
        read_expect(14'h010, 32'h0FFE_07FE, OKAY, "FRAME_SIZE all ones");
        write_expect(14'h010, 32'h0020_0041, 4'hC, OKAY, "FRAME_SIZE height");
        read_expect(14'h010, 32'h0020_07FE, OKAY, "FRAME_SIZE height");
        write_expect(14'h010, 32'h0000_0041, 4'h3, OKAY, "FRAME_SIZE width");
        read_expect(14'h010, 32'h0020_0040, OKAY, "FRAME_SIZE width");
        write_expect(14'h018, 32'hFFFF_FFFF, 4'hF, OKAY, "FIELD_CENTRE");
        read_expect(14'h018, 32'h0FFF_03FF, OKAY, "FIELD_CENTRE");
        write_expect(14'h01C, 32'hFFFF_FFFF, 4'hF, OKAY, "TILE_PHASE");
        read_expect(14'h01C, 32'h001F_0007, OKAY, "TILE_PHASE");
        write_expect(14'h020, 32'hFFFF_FFFF, 4'hE, OKAY, "BLEND other bytes");
        read_expect(14'h020, 32'h0000_0000, OKAY, "BLEND other bytes");
        write_expect(14'h020, 32'hFFFF_FF9A, 4'hF, OKAY, "BLEND");
        read_expect(14'h020, 32'h0000_009A, OKAY, "BLEND");
        write_expect(14'h00C, 32'hFFFF_FFFF, 4'hF, OKAY, "IRQ_ENABLE");
        read_expect(14'h00C, 32'h0000_0007, OKAY, "IRQ_ENABLE");
        write_expect(14'h00C, 32'h0000_0000, 4'hF, OKAY, "IRQ_ENABLE clear");
        write_expect(14'h004, 32'hFFFF_FFFF, 4'hF, OKAY, "STATUS is read-only");
        write_expect(14'h02C, 32'hFFFF_FFFF, 4'hF, OKAY, "ID is read-only");
        read_expect(14'h02C, 32'h5544_C008, OKAY, "ID after write");
        write_expect(14'h030, 32'hFFFF_FFFF, 4'hF, SLVERR, "past the registers");
        write_expect(14'h0FC, 32'hFFFF_FFFF, 4'hF, SLVERR, "register gap");
        write_expect(14'h3000, 32'hFFFF_FFFF, 4'hF, SLVERR, "above the tables");
        read_expect(14'h030, 32'h0, SLVERR, "past the registers");
        read_expect(14'h0800, 32'h0, SLVERR, "register gap");
        read_expect(14'h1000, 32'h0, SLVERR, "tile window");
        read_expect(14'h2FFC, 32'h0, SLVERR, "kernel window");
        read_expect(14'h3FFC, 32'h0, SLVERR, "above the tables");
        // W after AW
        begin
            logic [1:0] response;
            axi_write(14'h014, 32'h0000_4321, 4'hF, response, 3);
            check(response == OKAY, "late W");
            read_expect(14'h014, 32'h0000_4321, OKAY, "late W");
        end
        begin
            logic [1:0] response;
            axi_write(14'h014, 32'h0000_1111, 4'hF, response, 0, 4);
            check(response == OKAY, "W ahead of AW");
        end
        read_expect(14'h014, 32'h0000_1111, OKAY, "W ahead of AW");
    endtask

    task automatic test_tables();
        int previous;
        // Tile: entries 0 and 1 stage, 2 and 3 commit lanes 0 and 1
        for (int ty = 0; ty < 32; ty += 13) begin
            for (int tx = 0; tx < 32; tx++) begin
                logic [1:0] response;
                previous = tile_count;
                axi_write(tile_address(tx, ty), {2'b11, entry_value(ty * 32 + tx)}, 4'hF, response);
                check(response == OKAY, $sformatf("tile (%0d,%0d) response", tx, ty));
                if (tx[1]) begin
                    check(tile_count == previous + 1, $sformatf("tile (%0d,%0d) commits once", tx, ty));
                    check(tile_last_lane == tx[0], "tile lane");
                    check(tile_last_addr == 8'(ty * 8 + (tx >> 2)), "tile address");
                    check(tile_last_data == {entry_value(ty * 32 + tx), entry_value(ty * 32 + tx - 2)},
                          $sformatf("tile (%0d,%0d) word", tx, ty));
                end else begin
                    check(tile_count == previous, $sformatf("tile (%0d,%0d) only stages", tx, ty));
                end
            end
        end

        // Kernel: taps below 7 stage, 7 and 15 commit a half row
        for (int q = 0; q < 4; q += 3) begin
            for (int u = 0; u < 16; u += 5) begin
                for (int t = 0; t < 16; t++) begin
                    logic [1:0] response;
                    previous = kernel_count;
                    axi_write(kernel_address(q, u, t), entry_value(1000 + q * 256 + u * 16 + t), 4'hF, response);
                    check(response == OKAY, "kernel response");
                    if (t % 8 == 7) begin
                        logic [239:0] expected;
                        for (int j = 0; j < 8; j++) begin
                            expected[30*j +: 30] = entry_value(1000 + q * 256 + u * 16 + (t - 7) + j);
                        end
                        check(kernel_count == previous + 1, "kernel commits once");
                        check(kernel_last_half == t[3], "kernel half");
                        check(kernel_last_addr == 6'(q * 16 + u), "kernel address");
                        check(kernel_last_data == expected, $sformatf("kernel (%0d,%0d,%0d) word", q, u, t));
                    end else begin
                        check(kernel_count == previous, "kernel only stages");
                    end
                end
            end
        end

        // A partial strobe neither stages nor commits
        write_expect(tile_address(4, 1), 32'h0000_0AAA, 4'hF, OKAY, "tile stage");
        write_expect(tile_address(4, 1), 32'h0000_0BBB, 4'h7, SLVERR, "tile stage with partial strobe");
        previous = tile_count;
        write_expect(tile_address(6, 1), 32'h0000_0CCC, 4'hE, SLVERR, "tile commit with partial strobe");
        check(tile_count == previous, "partial strobe commits nothing");
        write_expect(tile_address(6, 1), 32'h0000_0DDD, 4'hF, OKAY, "tile commit");
        check(tile_last_data == {30'h0DDD, 30'h0AAA}, "staging kept over a refused write");
        check(tile_last_addr == 8'd9 && tile_last_lane == 1'b0, "tile (6,1) address");

        // The response of a commit waits for the unit
        ack_wait = 40;
        fork
            begin
                write_expect(kernel_address(2, 3, 15), 32'h1, 4'hF, OKAY, "slow kernel commit");
            end
            begin
                wait (kernel_wr_req);
                while (!kernel_wr_ack) begin
                    @(posedge clk_reg);
                    check(!bvalid, "response before the unit's ack");
                end
            end
        join
        ack_wait = 2;
    endtask

    task automatic test_core_reset_tables();
        int tiles;
        int kernels;
        write_expect(kernel_address(1, 1, 0), 32'h0000_0123, 4'hF, OKAY, "kernel stage before reset");
        @(posedge clk_core);
        #0.1;
        rst_core_n = 1'b0;
        core_cycles(4);
        read_expect(14'h004, 32'h0000_0002, OKAY, "STATUS.CORE_RESET");
        tiles = tile_count;
        kernels = kernel_count;
        write_expect(kernel_address(1, 1, 0), 32'h0000_0456, 4'hF, SLVERR, "kernel stage in core reset");
        write_expect(kernel_address(1, 1, 7), 32'h0000_0456, 4'hF, SLVERR, "kernel commit in core reset");
        write_expect(tile_address(0, 0), 32'h0000_0456, 4'hF, SLVERR, "tile stage in core reset");
        write_expect(tile_address(2, 0), 32'h0000_0456, 4'hF, SLVERR, "tile commit in core reset");
        write_expect(14'h014, 32'h0000_0077, 4'hF, OKAY, "register write in core reset");
        read_expect(14'h014, 32'h0000_0077, OKAY, "register write in core reset");
        #0.1;
        rst_core_n = 1'b1;
        core_cycles(40);
        check(tile_count == tiles && kernel_count == kernels, "no request from a core reset");
        read_expect(14'h004, 32'h0000_0000, OKAY, "STATUS after core reset");
        write_expect(kernel_address(1, 1, 7), 32'h0000_0789, 4'hF, OKAY, "kernel commit after core reset");
        check(kernel_last_data[29:0] == 30'h123 && kernel_last_data[239:210] == 30'h789,
              "staging unchanged by a refused write");
        check(kernel_count == kernels + 1, "one commit after core reset");
    endtask

    // A reset of either domain at every offset into a committing write
    task automatic test_reset_sweep(input bit core_side);
        for (int offset = 0; offset < 24; offset++) begin
            int tiles;
            logic [1:0] response;
            // Odd offsets add a commit, so the reset meets both toggle values
            if (offset % 2 == 1) begin
                write_expect(tile_address(2, 5), 32'h0000_0555, 4'hF, OKAY, "sweep parity commit");
            end
            write_expect(tile_address(0, 5), 32'h0000_0111, 4'hF, OKAY, "sweep stage");
            tiles = tile_count;
            ack_wait = offset % 5;
            fork
                begin
                    axi_write(tile_address(2, 5), 32'h0000_0222, 4'hF, response);
                end
                begin
                    core_cycles(offset);
                    #0.1;
                    if (core_side) begin
                        rst_core_n = 1'b0;
                        core_cycles(10);
                        #0.1;
                        rst_core_n = 1'b1;
                    end else begin
                        // The master is reset with the port and drops the transfer
                        rst_reg_n = 1'b0;
                        core_cycles(20);
                        #0.1;
                        rst_reg_n = 1'b1;
                    end
                end
            join
            core_cycles(60);
            check(tile_count - tiles <= 1, $sformatf("reset %0s at %0d: %0d requests", core_side ? "core" : "reg",
                                                   offset, tile_count - tiles));
            if (core_side && response == OKAY) begin
                check(tile_count == tiles + 1, $sformatf("core reset at %0d: OKAY without a write", offset));
            end
            tiles = tile_count;
            core_cycles(40);
            check(tile_count == tiles, $sformatf("reset at %0d: late request", offset));
            write_expect(tile_address(0, 5), 32'h0000_0333, 4'hF, OKAY, "sweep stage after reset");
            write_expect(tile_address(2, 5), 32'h0000_0444, 4'hF, OKAY, "sweep commit after reset");
            check(tile_count == tiles + 1, $sformatf("reset at %0d: commit after reset", offset));
            check(tile_last_data == {30'h444, 30'h333}, $sformatf("reset at %0d: word after reset", offset));
        end
        ack_wait = 2;
    endtask

    // The master is reset with the port while a slow commit is still in the core
    task automatic test_reg_reset_abandon();
        int tiles;
        logic [1:0] response;
        ack_wait = 60;
        write_expect(tile_address(1, 7), 32'h0000_0555, 4'hF, OKAY, "abandon stage");
        tiles = tile_count;
        fork
            axi_write(tile_address(3, 7), 32'h0000_0666, 4'hF, response);
            begin
                wait (tile_wr_req);
                core_cycles(4);
                #0.1;
                rst_reg_n = 1'b0;
                core_cycles(20);
                #0.1;
                rst_reg_n = 1'b1;
            end
        join
        check(response == ABORTED, "transfer cut off by the register reset");
        // The next commit waits for the abandoned one, and its response for its own word
        write_expect(tile_address(1, 7), 32'h0000_0777, 4'hF, OKAY, "stage after abandon");
        write_expect(tile_address(3, 7), 32'h0000_0888, 4'hF, OKAY, "commit after abandon");
        check(tile_count == tiles + 2, $sformatf("abandoned commit: %0d requests at the response",
                                               tile_count - tiles));
        ack_wait = 2;
        core_cycles(100);
        check(tile_count == tiles + 2, $sformatf("abandoned commit: %0d requests", tile_count - tiles));
        check(tile_last_data == {30'h888, 30'h777}, "word after abandon");
        read_expect(14'h000, 32'h0, OKAY, "CTRL after register reset");
    endtask

    task automatic test_start_stop();
        int inits;
        // Geometry out of range
        write_expect(14'h010, 32'h0020_0802, 4'hF, OKAY, "width 2050");
        write_expect(14'h000, 32'h1, 4'hF, OKAY, "ENABLE");
        core_cycles(20);
        read_expect(14'h004, 32'h0000_0004, OKAY, "CONFIG_ERROR for width");
        check(!core_active && !core_init, "no start with a bad width");
        write_expect(14'h010, 32'h001E_0400, 4'hF, OKAY, "height 30");
        core_cycles(20);
        read_expect(14'h004, 32'h0000_0004, OKAY, "CONFIG_ERROR for height");
        write_expect(14'h010, 32'h0020_001E, 4'hF, OKAY, "width 30");
        core_cycles(20);
        read_expect(14'h004, 32'h0000_0004, OKAY, "CONFIG_ERROR for narrow width");
        inits = init_count;
        // In range: the core starts, clears and runs
        write_expect(14'h014, 32'h0000_0ABC, 4'hF, OKAY, "THRESHOLD");
        write_expect(14'h018, 32'h0123_0234, 4'hF, OKAY, "FIELD_CENTRE");
        write_expect(14'h01C, 32'h0015_0005, 4'hF, OKAY, "TILE_PHASE");
        write_expect(14'h020, 32'h0000_0040, 4'hF, OKAY, "BLEND");
        write_expect(14'h010, 32'h0021_0041, 4'hF, OKAY, "64 x 32");
        wait (core_init);
        @(posedge clk_core);
        check(cfg_width == 11'd64 && cfg_height == 12'd32, "cfg geometry");
        check(cfg_threshold == 16'h0ABC && cfg_centre_x == 10'h234 && cfg_centre_y == 12'h123, "cfg threshold, centre");
        check(cfg_phase_x == 3'd5 && cfg_phase_y == 5'h15 && cfg_blend_weight == 8'h40, "cfg phase, weight");
        check(!run, "run low while clearing");
        read_expect(14'h004, 32'h0000_0001, OKAY, "ACTIVE while clearing");
        wait (run);
        check(init_count == inits + 1, "one core_init");
        // Register changes while running are not taken
        write_expect(14'h010, 32'h0040_0080, 4'hF, OKAY, "128 x 64 while running");
        core_cycles(10);
        check(cfg_width == 11'd64, "cfg held while running");
        // ENABLE falls during a frame: stop at its end
        pixel_idle = 1'b0;
        write_expect(14'h000, 32'h0, 4'hF, OKAY, "ENABLE off");
        wait (stop_req);
        check(run, "run kept while stopping");
        core_cycles(50);
        check(core_active && stop_req, "waits for the frame");
        write_expect(14'h000, 32'h1, 4'hF, OKAY, "ENABLE back on");
        #0.1;
        pixel_idle = 1'b1;
        wait (core_init);
        @(posedge clk_core);
        #0.1;
        check(cfg_width == 11'd128 && cfg_height == 12'd64, "restart with new geometry");
        check(init_count == inits + 2, "second core_init");
        wait (run);
        // A frame whose first beat is taken just as stop_req rises is finished
        fork
            write_expect(14'h000, 32'h0, 4'hF, OKAY, "ENABLE off at a frame start");
            begin
                wait (stop_req);
                @(posedge clk_core);
                #0.1;
                pixel_idle = 1'b0;
                core_cycles(30);
                check(run && stop_req, "frame taken at stop_req finished");
                #0.1;
                pixel_idle = 1'b1;
            end
        join
        core_cycles(20);
        check(!run && !stop_req && !core_active, "stopped after the late frame");
        write_expect(14'h000, 32'h1, 4'hF, OKAY, "ENABLE again");
        wait (run);
        // ENABLE off while idle: stop
        write_expect(14'h000, 32'h0, 4'hF, OKAY, "ENABLE off idle");
        core_cycles(20);
        check(!run && !stop_req && !core_active, "stopped when idle");
        read_expect(14'h004, 32'h0000_0000, OKAY, "STATUS stopped");
        // Core reset while running: restart once it ends
        write_expect(14'h000, 32'h1, 4'hF, OKAY, "ENABLE for core reset");
        wait (run);
        reset_core(10);
        check(!run, "run low after core reset");
        wait (core_init);
        wait (run);
        // Register reset while running: the core stops at the frame end
        pixel_idle = 1'b0;
        @(posedge clk_reg);
        #0.1;
        rst_reg_n = 1'b0;
        core_cycles(20);
        #0.1;
        rst_reg_n = 1'b1;
        core_cycles(20);
        check(run && stop_req, "register reset stops at the frame end");
        #0.1;
        pixel_idle = 1'b1;
        core_cycles(20);
        check(!run && !core_active, "stopped after register reset");
    endtask

    // A register write that meets a restart must not split the configuration
    // from its range check
    task automatic test_start_race();
        write_expect(14'h010, 32'h0020_0040, 4'hF, OKAY, "race 64 x 32");
        write_expect(14'h000, 32'h1, 4'hF, OKAY, "race ENABLE");
        wait (run);
        for (int offset = 0; offset < 16; offset++) begin
            #0.1;
            pixel_idle = 1'b0;
            write_expect(14'h010, 32'h0020_0040, 4'hF, OKAY, "race 64 x 32");
            write_expect(14'h000, 32'h0, 4'hF, OKAY, "race ENABLE off");
            write_expect(14'h000, 32'h1, 4'hF, OKAY, "race ENABLE on");
            wait (stop_req);
            fork
                write_expect(14'h010, 32'h0020_0802, 4'hF, OKAY, "race width 2050");
                begin
                    core_cycles(offset);
                    #0.1;
                    pixel_idle = 1'b1;
                end
            join
            core_cycles(10);
            if (core_active) begin
                check(cfg_width == 11'd64, $sformatf("race at %0d: started with width %0d", offset, cfg_width));
            end else begin
                read_expect(14'h004, 32'h0000_0004, OKAY, $sformatf("race at %0d: CONFIG_ERROR", offset));
                write_expect(14'h010, 32'h0020_0040, 4'hF, OKAY, "race restore");
            end
            wait (run);
        end
        write_expect(14'h000, 32'h0, 4'hF, OKAY, "race ENABLE off");
        core_cycles(20);
        check(!core_active, "race stopped");
    endtask

    task automatic test_interrupts();
        logic [31:0] count;
        logic [1:0] response;
        read_expect(14'h008, 32'h0, OKAY, "IRQ_STATUS clear");
        pulse_event(0);
        core_cycles(6);
        read_expect(14'h008, 32'h1, OKAY, "FRAME_DONE");
        read_expect(14'h028, 32'h1, OKAY, "FRAME_COUNT");
        check(!irq, "irq masked");
        write_expect(14'h00C, 32'h1, 4'hF, OKAY, "IRQ_ENABLE frame done");
        core_cycles(4);
        check(irq, "irq enabled");
        write_expect(14'h008, 32'h1, 4'h0, OKAY, "W1C without strobe");
        check(irq, "irq kept without strobe");
        write_expect(14'h008, 32'h1, 4'h1, OKAY, "W1C");
        check(!irq, "irq cleared");
        read_expect(14'h008, 32'h0, OKAY, "FRAME_DONE cleared");
        // Back-to-back overflows and an error
        @(posedge clk_core);
        #0.1;
        ev_hl_overflow = 1'b1;
        core_cycles(5);
        #0.1;
        ev_hl_overflow = 1'b0;
        pulse_event(1);
        core_cycles(6);
        read_expect(14'h008, 32'h6, OKAY, "FRAME_ERROR and HL_OVERFLOW");
        check(!irq, "irq masked for error and overflow");
        write_expect(14'h00C, 32'h4, 4'hF, OKAY, "IRQ_ENABLE overflow");
        core_cycles(2);
        check(irq, "irq for overflow");
        write_expect(14'h008, 32'h6, 4'h1, OKAY, "W1C both");
        check(!irq, "irq cleared for overflow");
        // Frame count across consecutive events, one every other cycle
        for (int i = 0; i < 5; i++) begin
            pulse_event(0);
        end
        core_cycles(8);
        read_expect(14'h028, 32'h6, OKAY, "FRAME_COUNT after six");
        // Events in consecutive cycles, at both phases of clk_reg
        for (int phase = 0; phase < 2; phase++) begin
            @(posedge clk_reg);
            core_cycles(phase);
            #0.1;
            ev_frame_done = 1'b1;
            core_cycles(2);
            #0.1;
            ev_frame_done = 1'b0;
            core_cycles(8);
            read_expect(14'h028, 32'(8 + 2 * phase), OKAY, $sformatf("FRAME_COUNT, back-to-back at phase %0d",
                                                                    phase));
        end
        // Event toggles reset by a core reset raise nothing
        write_expect(14'h008, 32'h7, 4'h1, OKAY, "W1C all");
        reset_core(12);
        core_cycles(10);
        read_expect(14'h008, 32'h0, OKAY, "no event from a core reset");
        axi_read(14'h028, count, response);
        check(count == 10, "FRAME_COUNT kept over a core reset");
        // HL_COUNT follows the unit
        hl_count = 9'd256;
        core_cycles(6);
        read_expect(14'h024, 32'd256, OKAY, "HL_COUNT");
        hl_count = 9'd3;
        core_cycles(6);
        read_expect(14'h024, 32'd3, OKAY, "HL_COUNT update");
        write_expect(14'h00C, 32'h0, 4'hF, OKAY, "IRQ_ENABLE off");
    endtask

    initial begin
        // The synchronized reset reaches the flops after two clk_reg edges
        core_cycles(12);
        check(awready === 1'b0 && wready === 1'b0 && arready === 1'b0, "readies low in reset");
        check(bvalid === 1'b0 && rvalid === 1'b0 && irq === 1'b0, "valids and irq low in reset");
        check(run === 1'b0 && stop_req === 1'b0 && core_init === 1'b0, "core control outputs low in reset");
        check(tile_wr_req === 1'b0 && kernel_wr_req === 1'b0, "table requests low in reset");
        core_cycles(11);
        #0.1;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        core_cycles(10);
        $display("%0t: test_reset_values", $time);
        test_reset_values();
        $display("%0t: test_register_access", $time);
        test_register_access();
        $display("%0t: test_tables", $time);
        test_tables();
        $display("%0t: test_core_reset_tables", $time);
        test_core_reset_tables();
        $display("%0t: test_reset_sweep", $time);
        test_reset_sweep(1'b1);
        $display("%0t: test_reset_sweep", $time);
        test_reset_sweep(1'b0);
        $display("%0t: test_reg_reset_abandon", $time);
        test_reg_reset_abandon();
        $display("%0t: test_start_stop", $time);
        test_start_stop();
        $display("%0t: test_start_race", $time);
        test_start_race();
        $display("%0t: test_interrupts", $time);
        test_interrupts();
        if (errors == 0) begin
            $display("ctrl_tb PASS");
        end else begin
            $display("ctrl_tb FAIL: %0d errors", errors);
            $fatal(1, "ctrl_tb failed");
        end
        $finish;
    end

    initial begin
        #2000000;
        $fatal(1, "ctrl_tb timed out");
    end

endmodule
