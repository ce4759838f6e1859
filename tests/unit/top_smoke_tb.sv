// Smoke bench for the top level: registers, tables, 64 x 32 frames, start, stop and each reset
`timescale 1ns / 1ps

module top_smoke_tb;

    localparam int WIDTH = 64;
    localparam int HEIGHT = 32;
    localparam int BEATS = WIDTH / 2;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] ABORTED = 2'b11;

    // Gains (U3.7) differ by tile column bit 0 and bit 1 and by tile row parity,
    // so that lanes, word halves and addresses all show
    function automatic int gain(input int x, input int y, input int color);
        case (color)
            0: return (x % 4 < 2) ? 128 : 112;
            1: return (x % 2 == 0) ? 64 : 96;
            default: return (y % 2 == 0) ? 256 : 192;
        endcase
    endfunction

    localparam int KERNEL_TAP = 100;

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

    logic        rst_core_n = 1'b0;
    logic        rst_reg_n = 1'b0;
    logic [95:0] s_axis_tdata = '0;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [95:0] m_axis_tdata;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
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
    logic [15:0] scan_out;

    dibber_udc u_dut (
        .clk_core       (clk_core),
        .clk_reg        (clk_reg),
        .rst_core_n     (rst_core_n),
        .rst_reg_n      (rst_reg_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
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
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    int errors = 0;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    // AXI4-Lite master, judged on settled values before each clk_reg edge
    task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response);
        bit aw_done = 0;
        bit w_done = 0;
        bit aw_now;
        bit w_now;
        bit b_now;
        @(posedge clk_reg);
        #0.1;
        awaddr = address;
        awvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
        while (!(aw_done && w_done)) begin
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

    task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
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

    task automatic write_expect(input logic [13:0] address, input logic [31:0] data, input logic [1:0] expected,
                                input string what);
        logic [1:0] response;
        axi_write(address, data, 4'hF, response);
        check(response == expected, $sformatf("%s: write 0x%04h resp %0d", what, address, response));
    endtask

    task automatic read_expect(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input string what);
        logic [31:0] data;
        logic [1:0] response;
        axi_read(address, data, response);
        check(response == OKAY && (data & mask) == (expected & mask),
              $sformatf("%s: read 0x%04h gave 0x%08h resp %0d, expected 0x%08h", what, address, data, response,
                        expected));
    endtask

    // Test image: a textured background with two single-pixel highlights
    function automatic logic [15:0] pixel(input int frame, input int x, input int y, input int color);
        if ((x == 20 && y == 10) || (x == 45 && y == 21)) begin
            return 16'd60000;
        end
        return 16'(2000 + ((x * 37 + y * 101 + color * 211 + frame * 13) % 1500));
    endfunction

    // Expected output with no correction and a blend weight of 0
    function automatic logic [15:0] uncorrected(input logic [15:0] value, input int x, input int y, input int color);
        longint shaded;
        longint result;
        shaded = (longint'(value) * gain(x, y, color) + 4) >>> 3;
        if (shaded > 1048575) begin
            shaded = 1048575;
        end
        result = (shaded + 8) >>> 4;
        if (result > 65535) begin
            result = 65535;
        end
        return 16'(result);
    endfunction

    // Stream source
    bit source_abort = 0;

    task automatic send_frame(input int frame);
        @(posedge clk_core);
        #0.1;
        for (int y = 0; y < HEIGHT; y++) begin
            for (int b = 0; b < BEATS; b++) begin
                bit taken;
                for (int lane = 0; lane < 2; lane++) begin
                    for (int c = 0; c < 3; c++) begin
                        s_axis_tdata[48 * lane + 16 * c +: 16] = pixel(frame, 2 * b + lane, y, c);
                    end
                end
                s_axis_tuser = (y == 0 && b == 0);
                s_axis_tlast = (b == BEATS - 1);
                s_axis_tvalid = 1'b1;
                do begin
                    #0.1;
                    taken = s_axis_tready;
                    @(posedge clk_core);
                    #0.1;
                    if (source_abort) begin
                        s_axis_tvalid = 1'b0;
                        return;
                    end
                end while (!taken);
                s_axis_tvalid = 1'b0;
            end
        end
    endtask

    // Stream sink: collects whole frames and checks their framing
    logic [15:0] out_frame [8][HEIGHT][WIDTH][3];
    int          frames_out = 0;
    int          out_beat = 0;
    bit          random_stall = 0;

    always @(posedge clk_core) begin
        if (!u_dut.core_rst_n) begin
            out_beat <= 0;
        end else if (m_axis_tvalid && m_axis_tready) begin
            int y;
            int b;
            y = out_beat / BEATS;
            b = out_beat % BEATS;
            if (m_axis_tuser !== (out_beat == 0)) begin
                check(0, $sformatf("output frame %0d beat %0d: TUSER %0b", frames_out, out_beat, m_axis_tuser));
            end
            if (m_axis_tlast !== (b == BEATS - 1)) begin
                check(0, $sformatf("output frame %0d beat %0d: TLAST %0b", frames_out, out_beat, m_axis_tlast));
            end
            for (int lane = 0; lane < 2; lane++) begin
                for (int c = 0; c < 3; c++) begin
                    out_frame[frames_out % 8][y][2 * b + lane][c] = m_axis_tdata[48 * lane + 16 * c +: 16];
                end
            end
            if (out_beat == HEIGHT * BEATS - 1) begin
                out_beat <= 0;
                frames_out <= frames_out + 1;
            end else begin
                out_beat <= out_beat + 1;
            end
        end
    end

    always @(posedge clk_core) begin
        #0.1;
        m_axis_tready = random_stall ? ($urandom_range(0, 3) != 0) : 1'b1;
    end

    // Readies and valids are low from the first edge of a core reset
    logic reset_seen = 1'b0;

    always @(posedge clk_core) begin
        #0.2;
        if (reset_seen && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
            check(0, "stream handshakes active in core reset");
        end
        reset_seen = !u_dut.core_rst_n;
    end

    function automatic int compare_uncorrected(input int slot, input int frame);
        int mismatches = 0;
        for (int y = 0; y < HEIGHT; y++) begin
            for (int x = 0; x < WIDTH; x++) begin
                for (int c = 0; c < 3; c++) begin
                    if (out_frame[slot][y][x][c] != uncorrected(pixel(frame, x, y, c), x, y, c)) begin
                        if (mismatches < 4) begin
                            $display("  frame %0d (%0d,%0d) color %0d: %0d, expected %0d", frame, x, y, c,
                                     out_frame[slot][y][x][c], uncorrected(pixel(frame, x, y, c), x, y, c));
                        end
                        mismatches++;
                    end
                end
            end
        end
        return mismatches;
    endfunction

    // Counts pixels below the uncorrected value, and fails on any above it
    function automatic int count_corrected(input int slot, input int frame, output int above);
        int lowered = 0;
        above = 0;
        for (int y = 0; y < HEIGHT; y++) begin
            for (int x = 0; x < WIDTH; x++) begin
                for (int c = 0; c < 3; c++) begin
                    if (out_frame[slot][y][x][c] < uncorrected(pixel(frame, x, y, c), x, y, c)) begin
                        lowered++;
                    end else if (out_frame[slot][y][x][c] > uncorrected(pixel(frame, x, y, c), x, y, c)) begin
                        if (above < 4) begin
                            $display("  frame %0d (%0d,%0d) color %0d: %0d, above %0d", frame, x, y, c,
                                     out_frame[slot][y][x][c], uncorrected(pixel(frame, x, y, c), x, y, c));
                        end
                        above++;
                    end
                end
            end
        end
        return lowered;
    endfunction

    task automatic wait_frames(input int count);
        int deadline;
        deadline = 0;
        while (frames_out < count && deadline < 200000) begin
            @(posedge clk_core);
            deadline++;
        end
        check(frames_out >= count, $sformatf("waiting for output frame %0d", count));
    endtask

    task automatic write_tables(input bit kernels);
        for (int ty = 0; ty < 32; ty++) begin
            for (int tx = 0; tx < 32; tx++) begin
                write_expect(14'(16'h1000 + 4 * (ty * 32 + tx)),
                             32'(gain(tx, ty, 0) | (gain(tx, ty, 1) << 10) | (gain(tx, ty, 2) << 20)), OKAY, "tile");
            end
        end
        if (kernels) begin
            for (int entry = 0; entry < 1024; entry++) begin
                write_expect(14'(16'h2000 + 4 * entry), 32'(KERNEL_TAP | (KERNEL_TAP << 10) | (KERNEL_TAP << 20)),
                             OKAY, "kernel");
            end
        end
    endtask

    task automatic configure();
        write_expect(14'h010, 32'h0020_0040, OKAY, "FRAME_SIZE 64 x 32");
        write_expect(14'h014, 32'd10000, OKAY, "THRESHOLD");
        write_expect(14'h018, 32'h0010_0020, OKAY, "FIELD_CENTRE");
        write_expect(14'h01C, 32'h0000_0000, OKAY, "TILE_PHASE");
        write_expect(14'h020, 32'h0000_0000, OKAY, "BLEND");
        write_expect(14'h00C, 32'h0000_0007, OKAY, "IRQ_ENABLE");
    endtask

    initial begin
        int lowered;
        int above;
        int first;
        int mismatches;
        logic [31:0] data;
        logic [1:0] response;

        core_cycles(24);
        #0.1;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        core_cycles(10);

        // Registers and tables
        read_expect(14'h02C, 32'h5544_C008, 32'hFFFF_FFFF, "ID");
        read_expect(14'h004, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
        read_expect(14'h010, 32'h0300_0400, 32'hFFFF_FFFF, "FRAME_SIZE reset");
        configure();
        read_expect(14'h010, 32'h0020_0040, 32'hFFFF_FFFF, "FRAME_SIZE");
        write_tables(1'b1);
        $display("%0t: tables written", $time);

        // Start, then three frames: the first passes uncorrected, the next two
        // are corrected with the highlights of the frame before
        write_expect(14'h000, 32'h1, OKAY, "ENABLE");
        core_cycles(20);
        read_expect(14'h004, 32'h1, 32'h7, "STATUS.ACTIVE");
        check(s_axis_tready === 1'b0, "input held during the start-up clear");
        first = frames_out;
        for (int frame = 0; frame < 3; frame++) begin
            random_stall = (frame == 2);
            send_frame(frame);
        end
        wait_frames(first + 3);
        random_stall = 0;
        mismatches = compare_uncorrected(first % 8, 0);
        check(mismatches == 0, $sformatf("first frame after start: %0d pixels differ", mismatches));
        read_expect(14'h024, 32'd2, 32'hFFFF_FFFF, "HL_COUNT, two highlights a frame");
        for (int frame = 1; frame < 3; frame++) begin
            lowered = count_corrected((first + frame) % 8, frame, above);
            check(lowered > 100 && above == 0, $sformatf("frame %0d: %0d values corrected, %0d above", frame,
                                                          lowered, above));
        end
        read_expect(14'h028, 32'd3, 32'hFFFF_FFFF, "FRAME_COUNT");
        read_expect(14'h008, 32'h1, 32'h7, "IRQ_STATUS.FRAME_DONE");
        check(irq === 1'b1, "irq for frame done");
        write_expect(14'h008, 32'h7, OKAY, "IRQ_STATUS clear");
        check(irq === 1'b0, "irq cleared");
        $display("%0t: three frames through", $time);

        // Stop during a frame: it completes, then the core stops
        fork
            send_frame(3);
            begin
                core_cycles(300);
                write_expect(14'h000, 32'h0, OKAY, "ENABLE off in a frame");
            end
        join
        wait_frames(first + 4);
        core_cycles(100);
        read_expect(14'h004, 32'h0, 32'h7, "STATUS stopped");
        lowered = count_corrected((first + 3) % 8, 3, above);
        check(lowered > 100 && above == 0, "frame finished after the stop is corrected");
        check(s_axis_tready === 1'b0, "input held while stopped");

        // Core reset alone in mid-frame: both streams drop the frame
        write_expect(14'h000, 32'h1, OKAY, "ENABLE again");
        fork
            send_frame(4);
            begin
                core_cycles(900);
                #0.1;
                rst_core_n = 1'b0;
                source_abort = 1;
                core_cycles(4);
                source_abort = 0;
            end
        join
        read_expect(14'h004, 32'h2, 32'h7, "STATUS.CORE_RESET");
        write_expect(14'h1000, 32'h0, SLVERR, "tile write in core reset");
        write_expect(14'h2000, 32'h0, SLVERR, "kernel write in core reset");
        core_cycles(10);
        #0.1;
        rst_core_n = 1'b1;
        core_cycles(10);
        read_expect(14'h004, 32'h1, 32'h7, "restarted after core reset");
        first = frames_out;
        send_frame(5);
        wait_frames(first + 1);
        mismatches = compare_uncorrected(first % 8, 5);
        check(mismatches == 0, $sformatf("first frame after core reset: %0d pixels differ", mismatches));
        // The tables survived the core reset
        send_frame(6);
        wait_frames(first + 2);
        lowered = count_corrected((first + 1) % 8, 6, above);
        check(lowered > 100 && above == 0, "corrected after core reset");
        $display("%0t: core reset done", $time);

        // Register reset alone in mid-frame: the frame completes, the core stops
        fork
            send_frame(7);
            begin
                core_cycles(600);
                #0.1;
                rst_reg_n = 1'b0;
                core_cycles(20);
                #0.1;
                rst_reg_n = 1'b1;
            end
        join
        wait_frames(first + 3);
        lowered = count_corrected((first + 2) % 8, 7, above);
        check(lowered > 100 && above == 0, $sformatf("frame across a register reset: %0d corrected, %0d above",
                                                      lowered, above));
        core_cycles(100);
        read_expect(14'h004, 32'h0, 32'h7, "stopped after register reset");
        read_expect(14'h010, 32'h0300_0400, 32'hFFFF_FFFF, "FRAME_SIZE after register reset");
        // The count restarts with the register reset and then counts the finished frame
        axi_read(14'h028, data, response);
        check(data == 1, $sformatf("FRAME_COUNT after register reset: %0d", data));

        // Start again after the register reset, tables kept
        configure();
        write_expect(14'h000, 32'h1, OKAY, "ENABLE after register reset");
        first = frames_out;
        send_frame(8);
        send_frame(9);
        wait_frames(first + 2);
        mismatches = compare_uncorrected(first % 8, 8);
        check(mismatches == 0, $sformatf("first frame after register reset: %0d pixels differ", mismatches));
        lowered = count_corrected((first + 1) % 8, 9, above);
        check(lowered > 100 && above == 0, "corrected after register reset");
        read_expect(14'h028, 32'd3, 32'hFFFF_FFFF, "FRAME_COUNT after restart");

        if (errors == 0) begin
            $display("top_smoke_tb PASS");
        end else begin
            $display("top_smoke_tb FAIL: %0d errors", errors);
            $fatal(1, "top_smoke_tb failed");
        end
        $finish;
    end

    initial begin
        #3000000;
        $fatal(1, "top_smoke_tb timed out");
    end

endmodule
