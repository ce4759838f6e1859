// Unit bench for the correction side, against a behavioural accumulation model
`timescale 1ns / 1ps

module correction_tb #(
    parameter int LANES = 8
);

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    // Run settings
    int    width;
    int    height;
    int    frames;
    int    records;
    int    seed;
    int    take_percent;
    int    emit_percent;
    int    kernel_max;
    int    intensity_max;
    int    expect_no_stall;
    int    keep_going;
    string test;

    // Device under test
    logic         rst_n = 1'b0;
    logic         core_init = 1'b0;
    logic         init_done;
    logic [10:0]  cfg_width;
    logic [11:0]  cfg_height;
    logic [9:0]   cfg_centre_x;
    logic [11:0]  cfg_centre_y;
    logic         in_frame_start = 1'b0;
    logic         in_frame_end = 1'b0;
    logic         in_frame_abort = 1'b0;
    logic         hl_wr_valid = 1'b0;
    logic [63:0]  hl_record = '0;
    logic         ev_hl_overflow;
    logic [8:0]   hl_count;
    logic         corr_valid;
    logic [59:0]  corr_sample;
    logic         corr_take = 1'b0;
    logic         kernel_wr_req = 1'b0;
    logic         kernel_wr_half = 1'b0;
    logic [5:0]   kernel_wr_addr = '0;
    logic [239:0] kernel_wr_data = '0;
    logic         kernel_wr_ack;

    udc_correction #(
        .KERNEL_LANES (LANES)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .core_init      (core_init),
        // Unit clocks held open: the top-level bench covers their gating
        .unit_wake      (1'b1),
        .pixel_wake     (1'b1),
        .init_done      (init_done),
        .cfg_width      (cfg_width),
        .cfg_height     (cfg_height),
        .cfg_centre_x   (cfg_centre_x),
        .cfg_centre_y   (cfg_centre_y),
        .in_frame_start (in_frame_start),
        .in_frame_end   (in_frame_end),
        .in_frame_abort (in_frame_abort),
        .hl_wr_valid    (hl_wr_valid),
        .hl_record      (hl_record),
        .ev_hl_overflow (ev_hl_overflow),
        .hl_count       (hl_count),
        .corr_valid     (corr_valid),
        .corr_sample    (corr_sample),
        .corr_take      (corr_take),
        .kernel_wr_req  (kernel_wr_req),
        .kernel_wr_half (kernel_wr_half),
        .kernel_wr_addr (kernel_wr_addr),
        .kernel_wr_data (kernel_wr_data),
        .kernel_wr_ack  (kernel_wr_ack)
    );

    // Reporting
    int errors = 0;
    longint cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    function automatic void fail(string message);
        if (errors < 200) $display("ERROR at cycle %0d: %s", cycle, message);
        errors++;
    endfunction

    function automatic int urand(int low, int high);
        return low + int'($urandom % (high - low + 1));
    endfunction

    // Output position
    int  out_frame = 0;
    int  out_row = 0;
    int  out_sample = 0;

    // Kernel table model
    int kernel_table [4][16][16][3];

    // Input frames: the records offered, and the list the model keeps
    logic [63:0] frame_records [$];
    logic [63:0] frame_lists [int][$];
    bit          frame_aborted [int];
    int          frame_dropped [int];

    // Behavioural model of one frame's correction rows
    int unsigned expected [];

    function automatic int index_of(int row, int sample, int color);
        return (row * (width / 2) + sample) * 3 + color;
    endfunction

    function automatic void build_expected(int frame);
        logic [63:0] list [$];
        list = frame_lists[frame];
        expected = new[(height / 2) * (width / 2) * 3];
        foreach (expected[i]) expected[i] = 0;
        foreach (list[n]) begin
            int x = int'(list[n][9:0]);
            int y = int'(list[n][21:10]);
            int q = (x >= int'(cfg_centre_x) ? 1 : 0) + (y >= int'(cfg_centre_y) ? 2 : 0);
            for (int u = 0; u < 16; u++) begin
                int row = (y >> 1) - 8 + u;
                if (row < 0 || row >= height / 2) continue;
                for (int t = 0; t < 16; t++) begin
                    int sample = (x >> 1) - 8 + t;
                    if (sample < 0 || sample >= width / 2) continue;
                    for (int c = 0; c < 3; c++) begin
                        longint intensity = longint'(list[n][22 + 14 * c +: 14]);
                        longint product = (intensity * kernel_table[q][u][t][c] + 32) >> 6;
                        longint sum = expected[index_of(row, sample, c)] + product;
                        if (sum > 1048575) sum = 1048575;
                        expected[index_of(row, sample, c)] = 32'(sum);
                    end
                end
            end
        end
        begin
            longint total = 0;
            foreach (expected[i]) total += expected[i];
            $display("model frame %0d: %0d records, total %0d", frame, list.size(), total);
        end
    endfunction

    function automatic logic [63:0] make_record(int x, int y);
        logic [63:0] record;
        record[9:0] = 10'(x);
        record[21:10] = 12'(y);
        for (int c = 0; c < 3; c++) begin
            int level = ($urandom % 8 == 0) ? 16383 : urand(0, intensity_max);
            record[22 + 14 * c +: 14] = 14'(level);
        end
        return record;
    endfunction

    int hazard_spots [6] = '{0, 16, 2, 18, 1, 32};

    // Raster-ordered records for one input frame. Positions cluster in the
    // hazard test so that neighbouring highlights hit the same samples.
    function automatic void plan_frame(int count);
        int positions [$];
        int base_x = urand(1, (width > 48) ? width - 40 : 8);
        frame_records.delete();
        if (test == "edges" || test == "kernel") begin
            positions.push_back(1 * 4096 + 1);
            positions.push_back(2 * 4096 + 2);
            positions.push_back(3 * 4096 + (width - 3));
            positions.push_back(4 * 4096 + (width - 2));
            positions.push_back((height - 2) * 4096 + 1);
            positions.push_back((height - 2) * 4096 + (width - 2));
        end
        if (test == "single") begin
            int hx;
            int hy;
            if (!$value$plusargs("hx=%d", hx)) hx = 20;
            if (!$value$plusargs("hy=%d", hy)) hy = 4;
            positions.push_back(hy * 4096 + hx);
            count = 1;
        end
        while (positions.size() < count) begin
            int x;
            int y = urand(1, height - 2);
            // Half the records at the top, which row 0 of the next frame
            // reads, and half in the last row, written during that walk
            if (test == "collide") y = (urand(0, 1) == 0) ? urand(1, 17) : height - 2;
            if (test == "hazard" || test == "clustered") begin
                x = base_x + hazard_spots[urand(0, 5)];
            end else begin
                x = urand(1, width - 2);
            end
            if (x > width - 2) x = urand(1, width - 2);
            positions.push_back(y * 4096 + x);
        end
        positions.sort();
        foreach (positions[i]) begin
            if (i > 0 && positions[i] == positions[i - 1]) continue;
            frame_records.push_back(make_record(positions[i] % 4096, positions[i] / 4096));
        end
    endfunction

    // Kernel writes through the request and acknowledge handshake
    task automatic write_kernel_word(int half, int address);
        logic [239:0] word;
        for (int j = 0; j < 8; j++) begin
            for (int c = 0; c < 3; c++) begin
                int tap = ($urandom % 6 == 0) ? kernel_max : urand(0, kernel_max);
                word[30 * j + 10 * c +: 10] = 10'(tap);
                kernel_table[address / 16][address % 16][8 * half + j][c] = tap;
            end
        end
        kernel_wr_req = 1'b1;
        kernel_wr_half = 1'(half);
        kernel_wr_addr = 6'(address);
        kernel_wr_data = word;
        // The request and its data are held through the acknowledge cycle
        do @(negedge clk); while (!kernel_wr_ack);
        @(posedge clk);
        #0.1;
        kernel_wr_req = 1'b0;
        kernel_wr_data = '0;
        @(negedge clk);
        repeat (urand(0, 2)) @(negedge clk);
    endtask

    // Engine overhead: cycles from a build's dispatch to its row being
    // ready, less the highlight steps and the fetch cycles in between
    localparam int STEPS = (16 + LANES - 1) / LANES;
    longint job_begin = -1;
    int     job_pushes = 0;
    int     job_holds = 0;
    int     overhead_max = 0;
    int     overhead_rows = 0;

    always @(posedge clk) begin
        if (dut.u_corr_banks.job_start && !dut.u_corr_banks.job_sweep) begin
            job_begin <= cycle;
            job_pushes <= 0;
            job_holds <= 0;
        end else if (job_begin >= 0) begin
            if (dut.u_corr_banks.job_abort) begin
                job_begin <= -1;
            end else if (dut.u_corr_banks.ready_set) begin
                int overhead;
                overhead = int'(cycle - job_begin) - job_pushes * STEPS - job_holds;
                if (overhead > overhead_max) overhead_max = overhead;
                overhead_rows++;
                job_begin <= -1;
            end else begin
                job_pushes <= job_pushes + int'(dut.u_kernel_engine.push);
                job_holds <= job_holds + int'(dut.u_corr_banks.fetch_now);
            end
        end
    end

    // Forwarding coverage: reads that took the sum of the write one, two or
    // three cycles ahead instead of the macro's word
    int forwarded [3] = '{0, 0, 0};

    for (genvar b = 0; b < 8; b++) begin : gen_cover
        always @(posedge clk) begin
            if (dut.u_corr_banks.gen_bank[b].u_pipe.add1_q) begin
                for (int k = 0; k < 3; k++) begin
                    if (dut.u_corr_banks.gen_bank[b].u_pipe.forward[k]) forwarded[k]++;
                end
            end
        end
    end

    // List reads held back by a record write in the same cycle
    int list_conflicts = 0;

    always @(posedge clk) begin
        if (dut.u_highlight_store.read_request && !dut.u_highlight_store.read_grant) list_conflicts++;
    end

    // Job trace, with +trace=1
    int trace;

    always @(posedge clk) begin
        if (trace != 0) begin
            if (dut.u_corr_banks.job_start)
                $display("%0d job sweep=%0d row=%0d list=%0d parity=%0d", cycle, dut.u_corr_banks.job_sweep,
                         dut.u_corr_banks.job_row, dut.u_corr_banks.job_list, dut.u_corr_banks.job_parity);
            if (dut.u_kernel_engine.push)
                $display("%0d push index=%0d distance=%0d", cycle, dut.u_kernel_engine.record_index_q,
                         dut.u_kernel_engine.distance);
            if (dut.u_kernel_engine.record_valid_q)
                $display("%0d record %h walk=%0d length=%0d", cycle, dut.u_kernel_engine.record_q,
                         dut.u_kernel_engine.walk_q, dut.u_kernel_engine.length);
            if (trace > 1 && dut.u_kernel_engine.bank_valid != 0)
                $display("%0d bank request %b sweep=%0d address2=%0d hold=%0d", cycle, dut.u_kernel_engine.bank_valid,
                         dut.u_kernel_engine.bank_sweep, dut.u_kernel_engine.bank_address[2], dut.u_corr_banks.fetch_now);
            if (trace > 1 && dut.u_corr_banks.gen_bank[2].write_en)
                $display("%0d bank 2 write %0d %h", cycle, dut.u_corr_banks.gen_bank[2].write_address,
                         dut.u_corr_banks.gen_bank[2].write_data);
            if (trace > 1 && dut.u_corr_banks.fetch_now)
                $display("%0d fetch %0d clear=%0d", cycle, dut.u_corr_banks.now_address_q, dut.u_corr_banks.stage_clear_q[1]);
            if (trace > 2 && (dut.u_kernel_engine.read_q || dut.u_kernel_engine.capture_q || dut.u_kernel_engine.active_q))
                $display("%0d engine read=%0d address=%0d capture=%0d active=%0d step=%0d base=%0d mask=%b tap0=%h intensity=%h product0=%h shift=%0d bank2=%h",
                         cycle, dut.u_kernel_engine.read_q, dut.u_kernel_engine.read_address_q, dut.u_kernel_engine.capture_q,
                         dut.u_kernel_engine.active_q, dut.u_kernel_engine.step_q, dut.u_kernel_engine.base_q,
                         dut.u_kernel_engine.mask_q, dut.u_kernel_engine.taps_q[0], dut.u_kernel_engine.intensity_q,
                         dut.u_kernel_engine.lane_product[0], dut.u_kernel_engine.product_shift_q,
                         dut.u_kernel_engine.bank_product[2]);
            if (dut.u_corr_banks.job_done) $display("%0d done", cycle);
            if (dut.u_corr_banks.ready_set) $display("%0d ready parity=%0d", cycle, dut.u_corr_banks.ready_delay_parity_q);
            if (dut.u_corr_banks.job_abort) $display("%0d abort", cycle);
            if (in_frame_start) $display("%0d frame start", cycle);
            if (hl_wr_valid) $display("%0d list write %h", cycle, hl_record);
            if (corr_take && out_sample == 0) $display("%0d output frame %0d row %0d", cycle, out_frame, out_row);
        end
    end

    // Main sequence
    int  in_frame = 0;
    int  emitted = 0;
    int  released_row = -1;
    bit  in_open = 0;
    bit  in_ended = 0;
    bit  paused = 0;
    int  stall_cycles = 0;
    int  waiting = 0;
    int  stall_cycles_late = 0;
    int  samples_checked = 0;
    int  nonzero_samples = 0;
    int  overflow_events = 0;
    int  abort_row = -1;
    int  kernel_frames [$];
    int  restarts = 0;
    int  hl_count_check = -1;
    int  hl_count_expect = 0;
    longint init_cycles = 0;

    // Records are emitted one a cycle at most, once their row is released
    always @(negedge clk) begin
        hl_wr_valid = 1'b0;
        if (in_open && emitted < frame_records.size() && int'(frame_records[emitted][21:10]) <= released_row
            && urand(1, 100) <= emit_percent) begin
            hl_wr_valid = 1'b1;
            hl_record = frame_records[emitted];
            if (!frame_aborted[in_frame]) begin
                if (frame_lists[in_frame].size() < 256) frame_lists[in_frame].push_back(frame_records[emitted]);
                else frame_dropped[in_frame]++;
            end
            emitted++;
        end
        if (ev_hl_overflow) overflow_events++;
    end

    task automatic start_input_frame();
        in_frame_start = 1'b1;
        @(negedge clk);
        in_frame_start = 1'b0;
        in_frame++;
        frame_lists[in_frame] = {};
        frame_aborted[in_frame] = 0;
        frame_dropped[in_frame] = 0;
        plan_frame(records + (test == "workload" ? 20 : 0));
        emitted = 0;
        released_row = -1;
        in_open = 1;
        in_ended = 0;
        abort_row = (test == "kernel" && in_frame % 3 == 1) ? urand(2, height - 4)
                  : (test == "kernel" && in_frame % 3 == 2) ? height - 2 : -1;
    endtask

    task automatic end_input_frame();
        in_frame_end = 1'b1;
        @(negedge clk);
        in_frame_end = 1'b0;
        in_open = 0;
        in_ended = 1;
        hl_count_expect = frame_aborted[in_frame] ? 0 : frame_lists[in_frame].size();
        hl_count_check = 3;
        if (overflow_events != frame_dropped[in_frame])
            fail($sformatf("frame %0d: %0d overflow events, expected %0d", in_frame, overflow_events,
                           frame_dropped[in_frame]));
        overflow_events = 0;
        $display("correction_tb: input frame %0d ended with %0d of %0d records emitted, %0d listed",
                 in_frame, emitted, frame_records.size(), frame_lists[in_frame].size());
    endtask

    task automatic abort_input_frame();
        in_frame_abort = 1'b1;
        @(negedge clk);
        in_frame_abort = 1'b0;
        frame_aborted[in_frame] = 1;
        frame_lists[in_frame] = {};
        overflow_events = 0;
        frame_dropped[in_frame] = 0;
    endtask

    // Core restart between output frames, as after ENABLE falls and rises
    task automatic restart_core();
        longint begin_cycle;
        repeat (urand(0, 3)) @(negedge clk);
        core_init = 1'b1;
        @(negedge clk);
        core_init = 1'b0;
        begin_cycle = cycle;
        while (!init_done) begin
            @(negedge clk);
            if (cycle - begin_cycle > 2000) begin
                fail("no init_done after a restart");
                break;
            end
        end
        if (hl_count != 9'd0) fail("HL_COUNT not cleared by the restart");
        // The first frame after a start gets no correction, and the input
        // frame begun before the restart starts again
        frame_lists[out_frame - 1] = {};
        in_frame = out_frame - 1;
        start_input_frame();
        overflow_events = 0;
        restarts++;
    endtask

    // Core restart in mid-frame, timed so that a fetch is in flight: at its
    // bank read on even restarts, announced on odd ones where that happens
    // before the frame's last rows. The fetched group must not land.
    int  partial_samples = 0;
    int  restart_frame = -1;
    int  restarts_reading = 0;
    int  restarts_announced = 0;

    task automatic restart_mid_frame();
        longint begin_cycle;
        if (dut.u_corr_banks.now_q) restarts_reading++;
        else restarts_announced++;
        corr_take = 1'b0;
        core_init = 1'b1;
        @(negedge clk);
        core_init = 1'b0;
        begin_cycle = cycle;
        while (!init_done) begin
            @(negedge clk);
            if (cycle - begin_cycle > 2000) begin
                fail("no init_done after a restart");
                break;
            end
        end
        if (hl_count != 9'd0) fail("HL_COUNT not cleared by the restart");
        partial_samples += out_row * (width / 2) + out_sample;
        restart_frame = out_frame;
        out_frame++;
        out_row = 0;
        out_sample = 0;
        in_open = 0;
        in_ended = 1;
        hl_count_check = 0;
        frame_lists[out_frame - 1] = {};
        in_frame = out_frame - 1;
        start_input_frame();
        overflow_events = 0;
        build_expected(out_frame - 1);
        restarts++;
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "basic";
        if (!$value$plusargs("width=%d", width)) width = 128;
        if (!$value$plusargs("height=%d", height)) height = 32;
        if (!$value$plusargs("frames=%d", frames)) frames = 4;
        if (!$value$plusargs("records=%d", records)) records = 100;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("take=%d", take_percent)) take_percent = 70;
        if (!$value$plusargs("emit=%d", emit_percent)) emit_percent = 60;
        if (!$value$plusargs("kernel_max=%d", kernel_max)) kernel_max = 1023;
        if (!$value$plusargs("intensity_max=%d", intensity_max)) intensity_max = 3000;
        if (!$value$plusargs("no_stall=%d", expect_no_stall)) expect_no_stall = 0;
        if (!$value$plusargs("keep_going=%d", keep_going)) keep_going = 0;
        if (!$value$plusargs("trace=%d", trace)) trace = 0;
        void'($urandom(seed));

        cfg_width = 11'(width);
        cfg_height = 12'(height);
        cfg_centre_x = 10'(urand(width / 4, 3 * width / 4));
        cfg_centre_y = 12'(urand(height / 4, 3 * height / 4));
        $display("correction_tb: test %s, %0d lanes, %0d x %0d, %0d frames, %0d records, seed %0d",
                 test, LANES, width, height, frames, records, seed);

        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // Control outputs are known from reset on (a four-state simulator sees X)
        if ($isunknown({init_done, ev_hl_overflow, hl_count, corr_valid, kernel_wr_ack}))
            fail("a control output is unknown after reset");

        // Start-up clear and the first row 0
        core_init = 1'b1;
        @(negedge clk);
        core_init = 1'b0;
        init_cycles = cycle;
        while (!init_done) begin
            @(negedge clk);
            if (cycle - init_cycles > 2000) begin
                fail("no init_done");
                break;
            end
        end
        init_cycles = cycle - init_cycles;

        // Whole kernel table, which also rebuilds the first row 0 many times
        for (int address = 0; address < 64; address++) begin
            write_kernel_word(0, address);
            write_kernel_word(1, address);
        end

        frame_lists[0] = {};
        frame_aborted[0] = 0;
        frame_dropped[0] = 0;
        in_frame = -1;
        start_input_frame();
        frame_lists[-1] = {};

        build_expected(-1);

        // Output frames, taken sample by sample
        while (out_frame < frames && (errors == 0 || keep_going != 0)) begin
            bit want;
            bit row_gate;

            // Input side events follow the output rows
            if (hl_count_check > 0) begin
                hl_count_check--;
                if (hl_count_check == 0 && hl_count != 9'(hl_count_expect))
                    fail($sformatf("HL_COUNT %0d, expected %0d", hl_count, hl_count_expect));
            end

            // A row may start only once the records released so far are in,
            // and the last row only once the input frame has ended
            row_gate = 1;
            if (out_sample == 0) begin
                if (in_open && emitted < frame_records.size()
                    && int'(frame_records[emitted][21:10]) <= released_row) row_gate = 0;
                if (out_row == height - 1 && !in_ended) row_gate = 0;
            end

            if (in_open && !in_ended && in_frame == out_frame
                && (out_row == height - 1 || (out_row == height - 2 && out_sample > 0))
                && (emitted == frame_records.size() || int'(frame_records[emitted][21:10]) > released_row)) begin
                end_input_frame();
                continue;
            end

            if (test == "restart" && out_frame % 2 == 1 && restart_frame < out_frame && out_row >= 4
                && out_frame < frames - 1
                && ((restarts % 2 == 0 || out_row >= height - 8) ? dut.u_corr_banks.now_q : dut.u_corr_banks.pend_q)) begin
                restart_mid_frame();
                continue;
            end

            want = !paused && row_gate && (urand(1, 100) <= take_percent);
            corr_take = want && corr_valid;
            if (want && !corr_valid) begin
                stall_cycles++;
                if (out_frame >= 1) stall_cycles_late++;
            end

            if (corr_take) begin
                for (int c = 0; c < 3; c++) begin
                    int unsigned got;
                    int unsigned want_value;
                    got = 32'(corr_sample[20 * c +: 20]);
                    want_value = expected[index_of(out_row / 2, out_sample, c)];
                    if (got != want_value)
                        fail($sformatf("frame %0d row %0d sample %0d color %0d: got %0d, expected %0d",
                                       out_frame, out_row, out_sample, c, got, want_value));
                    if (got != 0) nonzero_samples++;
                end
                samples_checked++;

                if (out_sample == 0) begin
                    // First beat of a row
                    if (out_row == height - 1) begin
                        @(negedge clk);
                        corr_take = 1'b0;
                        start_input_frame();
                        out_sample++;
                        continue;
                    end
                    // The detector finds row y's highlights while output row y is formed
                    released_row = out_row;
                    if (out_row == abort_row && in_open) begin
                        @(negedge clk);
                        corr_take = 1'b0;
                        abort_input_frame();
                        out_sample++;
                        continue;
                    end
                end

                out_sample++;
                if (out_sample == width / 2) begin
                    out_sample = 0;
                    out_row++;
                    if (out_row == height) begin
                        out_row = 0;
                        out_frame++;
                        // Kernel rewrite between frames, after row 0 of the
                        // next frame was started
                        if (test == "kernel" && out_frame % 2 == 1) begin
                            @(negedge clk);
                            corr_take = 1'b0;
                            repeat (urand(0, 400)) @(negedge clk);
                            for (int n = urand(1, 6); n > 0; n--) write_kernel_word(urand(0, 1), urand(0, 63));
                            kernel_frames.push_back(out_frame);
                            build_expected(out_frame - 1);
                            continue;
                        end
                        if (test == "restart" && out_frame % 2 == 0) begin
                            @(negedge clk);
                            corr_take = 1'b0;
                            restart_core();
                            build_expected(out_frame - 1);
                            continue;
                        end
                        build_expected(out_frame - 1);
                    end
                end
            end

            @(negedge clk);
            corr_take = 1'b0;

            if (want && !corr_valid) waiting++;
            else if (corr_take) waiting = 0;
            if (waiting > 100000) begin
                fail("no correction sample for 100,000 cycles");
                break;
            end
        end

        $display("correction_tb: %0d samples checked, %0d non-zero colors, %0d rows timed",
                 samples_checked, nonzero_samples, overhead_rows);
        $display("correction_tb: init %0d cycles, stall %0d cycles (%0d after frame 0), engine overhead at most %0d cycles",
                 init_cycles, stall_cycles, stall_cycles_late, overhead_max);
        $display("correction_tb: forwarded from the write 1, 2 and 3 cycles ahead: %0d, %0d, %0d",
                 forwarded[0], forwarded[1], forwarded[2]);
        $display("correction_tb: %0d list reads held back by a record write", list_conflicts);
        if (test == "restart") begin
            $display("correction_tb: %0d restarts, %0d in mid-frame with a fetch at its bank read and %0d with one announced",
                     restarts, restarts_reading, restarts_announced);
            if (restarts_reading == 0) fail("no restart met a fetch in flight");
        end
        if (test == "collide" && list_conflicts == 0) fail("no list read met a record write");
        if (test == "hazard" && (forwarded[0] == 0 || forwarded[1] == 0 || forwarded[2] == 0))
            fail("a forwarding distance was never used");
        if (expect_no_stall != 0 && stall_cycles_late != 0) fail("the sample stream stalled");
        if (samples_checked != (frames - restarts_reading - restarts_announced) * height * width / 2 + partial_samples)
            fail("not every sample was checked");
        if (errors == 0) $display("correction_tb PASS");
        else $display("correction_tb FAIL: %0d errors", errors);
        $finish;
    end

    // Time-out
    initial begin
        #5000000;
        $display("correction_tb FAIL: time-out at output frame %0d row %0d sample %0d, %0d of %0d records emitted",
                 out_frame, out_row, out_sample, emitted, frame_records.size());
        $finish;
    end

endmodule
