// Unit bench for the pixel path with a behavioural model of its arithmetic and framing
`timescale 1ns / 1ps

module pixel_tb;

    // Run settings
    int width = 32;
    int height = 32;
    int frames = 3;
    int seed = 1;
    int valid_pct = 100;
    int ready_pct = 100;
    int corr_pct = 100;
    int errors = 0;
    int rewrite = 0;
    int check_rate = 0;
    int threshold = 4000;
    int weight = 77;
    int phase_x = 0;
    int phase_y = 0;
    int stop_test = 0;
    longint cycle_limit = 2000000;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    // DUT
    logic        rst_n = 1'b0;
    logic [95:0] s_axis_tdata = '0;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [95:0] m_axis_tdata;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b0;
    logic        core_init = 1'b0;
    logic        run = 1'b0;
    logic        stop_req = 1'b0;
    logic        pixel_idle;
    logic [10:0] cfg_width;
    logic [11:0] cfg_height;
    logic [15:0] cfg_threshold;
    logic [2:0]  cfg_phase_x;
    logic [4:0]  cfg_phase_y;
    logic [7:0]  cfg_blend_weight;
    logic        tile_wr_req = 1'b0;
    logic        tile_wr_lane = 1'b0;
    logic [7:0]  tile_wr_addr = '0;
    logic [59:0] tile_wr_data = '0;
    logic        tile_wr_ack;
    logic        in_frame_start;
    logic        in_frame_end;
    logic        in_frame_abort;
    logic        hl_wr_valid;
    logic [63:0] hl_record;
    logic        corr_valid = 1'b0;
    logic [59:0] corr_sample;
    logic        corr_take;
    logic        ev_frame_done;
    logic        ev_frame_error;

    udc_pixel_path u_dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tuser     (s_axis_tuser),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tuser     (m_axis_tuser),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tready    (m_axis_tready),
        .core_init        (core_init),
        // Stage clock held open: the top-level bench covers its gating
        .unit_wake        (1'b1),
        .stage_wake       (),
        .run              (run),
        .stop_req         (stop_req),
        .pixel_idle       (pixel_idle),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .cfg_threshold    (cfg_threshold),
        .cfg_phase_x      (cfg_phase_x),
        .cfg_phase_y      (cfg_phase_y),
        .cfg_blend_weight (cfg_blend_weight),
        .tile_wr_req      (tile_wr_req),
        .tile_wr_lane     (tile_wr_lane),
        .tile_wr_addr     (tile_wr_addr),
        .tile_wr_data     (tile_wr_data),
        .tile_wr_ack      (tile_wr_ack),
        .in_frame_start   (in_frame_start),
        .in_frame_end     (in_frame_end),
        .in_frame_abort   (in_frame_abort),
        .hl_wr_valid      (hl_wr_valid),
        .hl_record        (hl_record),
        .corr_valid       (corr_valid),
        .corr_sample      (corr_sample),
        .corr_take        (corr_take),
        .ev_frame_done    (ev_frame_done),
        .ev_frame_error   (ev_frame_error)
    );

    int failures = 0;
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(string message);
        failures++;
        if (failures <= 20) begin
            $display("FAIL at cycle %0d: %s", cycle, message);
        end
    endtask

    // Model
    typedef enum int {
        Normal,
        EarlyLast,
        MissingLast,
        EarlyUser
    } fault_t;

    typedef struct {
        logic [95:0] data;
        bit          user;
        bit          last;
        int          frame;
        int          row;
        int          beat;
        bit          pixel;
    } beat_t;

    typedef struct {
        logic [95:0] data;
        bit          user;
        bit          last;
        int          frame;
        int          row;
        int          beat;
    } expected_t;

    typedef struct {
        logic [63:0] record;
        int          frame;
    } record_t;

    int        gain_table [32][32][3];
    beat_t     drive_queue [$];
    expected_t expected_beats [$];
    record_t   expected_records [$];
    bit        expected_abort [int];
    int        expected_errors = 0;
    int        expected_frames = 0;
    longint    take_count = 0;
    longint    accepted_at [longint];

    function automatic longint beat_key(int frame, int row, int beat);
        return (longint'(frame) << 32) | (longint'(row) << 12) | longint'(beat);
    endfunction

    function automatic logic [59:0] sample_of(longint index);
        logic [59:0] sample;
        for (int color = 0; color < 3; color++) begin
            sample[20*color +: 20] = 20'((index * 37 + color * 11 + (index >> 3) * 5) % 6000);
        end
        return sample;
    endfunction

    function automatic int shade(int pixel, int gain);
        longint product;
        longint rounded;
        product = longint'(pixel) * longint'(gain);
        rounded = (product + 4) >>> 3;
        if (rounded > 1048575) begin
            rounded = 1048575;
        end
        return int'(rounded);
    endfunction

    function automatic int clamp_index(int value, int limit);
        if (value < 0) begin
            return 0;
        end
        if (value > limit - 1) begin
            return limit - 1;
        end
        return value;
    endfunction

    // Builds a frame, its stream and everything the DUT must produce for it
    task automatic add_frame(int frame, fault_t fault, int fault_row, int fault_beat, int strays, bit hunting,
                             ref bit hunting_after);
        int half;
        int pixels [];
        int shaded [];
        int luma [];
        int cut;
        half = width / 2;
        pixels = new[width * height * 3];
        shaded = new[width * height * 3];
        luma = new[width * height];

        // Image: a dim noisy field with bright spots, flat pairs and clipped pixels
        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < width; x++) begin
                int kind;
                kind = $urandom_range(0, 99);
                for (int color = 0; color < 3; color++) begin
                    int value;
                    value = $urandom_range(0, 3000);
                    if (kind < 4) begin
                        value = $urandom_range(6000, 65535);
                    end else if (kind < 5) begin
                        value = 65535;
                    end else if (kind < 8 && x > 0) begin
                        value = pixels[(y * width + x - 1) * 3 + color];
                    end
                    pixels[(y * width + x) * 3 + color] = value;
                end
            end
        end

        // Stream: strays, then the frame up to its fault
        for (int stray = 0; stray < strays; stray++) begin
            beat_t junk;
            junk.data = {$urandom, $urandom, $urandom};
            junk.user = 1'b0;
            junk.last = $urandom_range(0, 1);
            junk.frame = -1;
            junk.row = 0;
            junk.beat = 0;
            junk.pixel = 1'b0;
            drive_queue.push_back(junk);
            if (!hunting) begin
                expected_errors++;
            end
        end

        cut = height * half;
        if (fault == EarlyLast || fault == MissingLast) begin
            cut = fault_row * half + fault_beat + 1;
        end else if (fault == EarlyUser) begin
            cut = fault_row * half + fault_beat;
        end

        for (int index = 0; index < cut; index++) begin
            beat_t beat;
            int row;
            int column;
            row = index / half;
            column = index % half;
            for (int lane = 0; lane < 2; lane++) begin
                for (int color = 0; color < 3; color++) begin
                    beat.data[48*lane+16*color +: 16] = 16'(pixels[(row * width + 2 * column + lane) * 3 + color]);
                end
            end
            beat.user = index == 0;
            beat.last = column == half - 1;
            if (fault == EarlyLast && index == cut - 1) begin
                beat.last = 1'b1;
            end
            if (fault == MissingLast && index == cut - 1) begin
                beat.last = 1'b0;
            end
            beat.frame = frame;
            beat.row = row;
            beat.beat = column;
            beat.pixel = 1'b1;
            drive_queue.push_back(beat);
        end

        // Pixels the DUT never gets are zero pads
        for (int index = cut; index < height * half; index++) begin
            int row;
            int column;
            row = index / half;
            column = index % half;
            for (int lane = 0; lane < 2; lane++) begin
                for (int color = 0; color < 3; color++) begin
                    pixels[(row * width + 2 * column + lane) * 3 + color] = 0;
                end
            end
        end

        hunting_after = 1'b0;
        if (fault != Normal) begin
            expected_errors++;
            expected_abort[frame] = 1'b1;
            if (fault != EarlyUser) begin
                hunting_after = 1'b1;
                for (int junk_index = 0; junk_index < 1 + (frame % 3); junk_index++) begin
                    beat_t junk;
                    junk.data = {$urandom, $urandom, $urandom};
                    junk.user = 1'b0;
                    junk.last = junk_index == 0;
                    junk.frame = -1;
                    junk.row = 0;
                    junk.beat = 0;
                    junk.pixel = 1'b0;
                    drive_queue.push_back(junk);
                end
            end
        end

        // Shading and luma
        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < width; x++) begin
                int base;
                base = (y * width + x) * 3;
                for (int color = 0; color < 3; color++) begin
                    int gain;
                    gain = gain_table[(y + phase_y) % 32][(x + 4 * phase_x) % 32][color];
                    shaded[base + color] = shade(pixels[base + color], gain);
                end
                luma[y * width + x] = (shaded[base] + 2 * shaded[base + 1] + shaded[base + 2]) >> 6;
            end
        end

        // Highlights
        for (int y = 1; y < height - 1; y++) begin
            for (int x = 1; x < width - 1; x++) begin
                int centre;
                bit peak;
                centre = luma[y * width + x];
                peak = centre > threshold;
                peak &= centre >= luma[(y - 1) * width + x - 1];
                peak &= centre >= luma[(y - 1) * width + x];
                peak &= centre >= luma[(y - 1) * width + x + 1];
                peak &= centre >= luma[y * width + x - 1];
                peak &= centre > luma[y * width + x + 1];
                peak &= centre > luma[(y + 1) * width + x - 1];
                peak &= centre > luma[(y + 1) * width + x];
                peak &= centre > luma[(y + 1) * width + x + 1];
                if (peak) begin
                    record_t record;
                    int base;
                    base = (y * width + x) * 3;
                    record.record = {14'(shaded[base + 2] >> 6), 14'(shaded[base + 1] >> 6),
                                     14'(shaded[base] >> 6), 12'(y), 10'(x)};
                    record.frame = frame;
                    expected_records.push_back(record);
                end
            end
        end

        // Output beats
        for (int y = 0; y < height; y++) begin
            for (int column = 0; column < half; column++) begin
                expected_t expected;
                logic [59:0] sample;
                sample = sample_of(take_count);
                take_count++;
                for (int lane = 0; lane < 2; lane++) begin
                    int x;
                    longint detail;
                    x = 2 * column + lane;
                    detail = 16 * longint'(luma[y * width + x]);
                    for (int dy = -1; dy <= 1; dy++) begin
                        for (int dx = -1; dx <= 1; dx++) begin
                            int tap;
                            tap = (dx == 0 ? 2 : 1) * (dy == 0 ? 2 : 1);
                            detail -= tap * longint'(luma[clamp_index(y + dy, height) * width + clamp_index(x + dx, width)]);
                        end
                    end
                    for (int color = 0; color < 3; color++) begin
                        longint difference;
                        longint value;
                        longint result;
                        difference = longint'(shaded[(y * width + x) * 3 + color]) - longint'(sample[20*color +: 20]);
                        if (difference < 0) begin
                            difference = 0;
                        end
                        value = difference + ((longint'(weight) * detail + 128) >>> 8);
                        result = (value + 8) >>> 4;
                        if (result < 0) begin
                            result = 0;
                        end
                        if (result > 65535) begin
                            result = 65535;
                        end
                        expected.data[48*lane+16*color +: 16] = 16'(result);
                    end
                end
                expected.user = y == 0 && column == 0;
                expected.last = column == half - 1;
                expected.frame = frame;
                expected.row = y;
                expected.beat = column;
                expected_beats.push_back(expected);
            end
        end
        expected_frames++;
    endtask

    // Frame plans
    task automatic plan_frames();
        bit hunting;
        bit hunting_after;
        int half;
        half = width / 2;
        hunting = 1'b0;
        for (int frame = 0; frame < frames; frame++) begin
            fault_t fault;
            int fault_row;
            int fault_beat;
            int strays;
            fault = Normal;
            fault_row = 0;
            fault_beat = 0;
            strays = 0;
            if (errors == 1) begin
                case (frame % 6)
                    1: begin
                        fault = EarlyLast;
                        fault_row = $urandom_range(0, height - 1);
                        fault_beat = $urandom_range(0, half - 2);
                    end
                    2: strays = 2;
                    3: begin
                        fault = EarlyUser;
                        fault_row = $urandom_range(1, height - 1);
                        fault_beat = $urandom_range(0, half - 1);
                    end
                    4: begin
                        fault = MissingLast;
                        fault_row = $urandom_range(0, height - 2);
                        fault_beat = half - 1;
                    end
                    default: ;
                endcase
            end else if (errors == 2) begin
                case (frame % 6)
                    0: strays = 2;
                    1: begin
                        fault = MissingLast;
                        fault_row = height - 1;
                        fault_beat = half - 1;
                    end
                    2: begin
                        fault = EarlyLast;
                        fault_row = 0;
                        fault_beat = 0;
                    end
                    3: strays = 1;
                    4: begin
                        fault = EarlyUser;
                        fault_row = height - 1;
                        fault_beat = half - 1;
                    end
                    default: ;
                endcase
            end
            if (frame == frames - 1 && fault == EarlyUser) begin
                fault = Normal;
            end
            add_frame(frame, fault, fault_row, fault_beat, strays, hunting, hunting_after);
            hunting = hunting_after;
        end
    endtask

    // Tile table through the write port
    task automatic write_tile_word(bit lane, int address);
        int tile_row;
        int word;
        logic [59:0] data;
        tile_row = address / 8;
        word = address % 8;
        for (int half_word = 0; half_word < 2; half_word++) begin
            for (int color = 0; color < 3; color++) begin
                data[30*half_word+10*color +: 10] = 10'(gain_table[tile_row][4 * word + 2 * half_word + lane][color]);
            end
        end
        @(negedge clk);
        tile_wr_req = 1'b1;
        tile_wr_lane = lane;
        tile_wr_addr = 8'(address);
        tile_wr_data = data;
        for (int wait_cycles = 0; ; wait_cycles++) begin
            @(negedge clk);
            if (tile_wr_ack) begin
                break;
            end
            if (wait_cycles > 8) begin
                fail("tile write not answered within 8 cycles");
                break;
            end
        end
        @(negedge clk);
        tile_wr_req = 1'b0;
    endtask

    // Input stream
    longint first_accept = -1;
    longint last_accept = -1;
    longint ready_low_in_stream = 0;

    // Drives change on the falling edge. A beat transferred at the rising
    // edge before if it was valid and the ready seen at the last falling edge
    // was high, since the ready is a register.
    bit ready_seen = 1'b0;

    always @(negedge clk) begin
        if (rst_n) begin
            bit transferred;
            transferred = s_axis_tvalid && ready_seen;
            if (transferred) begin
                beat_t beat;
                beat = drive_queue.pop_front();
                if (beat.pixel) begin
                    accepted_at[beat_key(beat.frame, beat.row, beat.beat)] = cycle - 1;
                end
                if (first_accept < 0) begin
                    first_accept = cycle - 1;
                end
                last_accept = cycle - 1;
            end
            if (first_accept >= 0 && drive_queue.size() != 0 && !s_axis_tready) begin
                ready_low_in_stream++;
            end
            if (s_axis_tvalid && !transferred) begin
                // hold the beat
            end else if (drive_queue.size() != 0 && run && $urandom_range(1, 100) <= valid_pct) begin
                s_axis_tvalid = 1'b1;
                s_axis_tdata = drive_queue[0].data;
                s_axis_tuser = drive_queue[0].user;
                s_axis_tlast = drive_queue[0].last;
            end else begin
                s_axis_tvalid = 1'b0;
                s_axis_tdata = {$urandom, $urandom, $urandom};
                s_axis_tuser = 1'($urandom_range(0, 1));
                s_axis_tlast = 1'($urandom_range(0, 1));
            end
            ready_seen = s_axis_tready;
        end
    end

    // Correction samples
    longint taken = 0;

    assign corr_sample = sample_of(taken);

    bit sample_taken = 1'b0;

    always @(posedge clk) begin
        sample_taken = corr_take;
        if (corr_take) begin
            if (!corr_valid) begin
                fail("corr_take without corr_valid");
            end
            taken <= taken + 1;
        end
    end

    always @(negedge clk) begin
        if (!corr_valid || sample_taken) begin
            corr_valid = rst_n && $urandom_range(1, 100) <= corr_pct;
        end
    end

    // Output stream
    int     beats_out = 0;
    bit     offered = 1'b0;
    int     worst_latency = 0;
    int     latency_count = 0;

    always @(negedge clk) begin
        m_axis_tready = $urandom_range(1, 100) <= ready_pct;
    end

    always @(posedge clk) begin
        if (m_axis_tvalid && !offered) begin
            offered = 1'b1;
            if (expected_beats.size() != 0) begin
                longint key;
                key = beat_key(expected_beats[0].frame, expected_beats[0].row, expected_beats[0].beat);
                if (accepted_at.exists(key)) begin
                    int latency;
                    latency = int'(cycle - accepted_at[key]);
                    latency_count++;
                    if (latency > worst_latency) begin
                        worst_latency = latency;
                    end
                end
            end
        end
        if (m_axis_tvalid && m_axis_tready) begin
            offered = 1'b0;
            if (expected_beats.size() == 0) begin
                fail("output beat with none expected");
            end else begin
                expected_t expected;
                expected = expected_beats.pop_front();
                if (m_axis_tdata !== expected.data || m_axis_tuser !== expected.user || m_axis_tlast !== expected.last) begin
                    fail($sformatf("frame %0d row %0d beat %0d: got %h user %b last %b, expected %h user %b last %b",
                                   expected.frame, expected.row, expected.beat, m_axis_tdata, m_axis_tuser,
                                   m_axis_tlast, expected.data, expected.user, expected.last));
                end
            end
            beats_out++;
        end
    end

    // Control outputs are never unknown once the reset has been seen
    always @(posedge clk) begin
        if (rst_n && cycle > 12) begin
            if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, pixel_idle, tile_wr_ack,
                            in_frame_start, in_frame_end, in_frame_abort, hl_wr_valid, corr_take, ev_frame_done,
                            ev_frame_error})) begin
                fail("unknown control output");
            end
        end
    end

    // Records and frame events
    int  frame_open = -1;
    int  frames_started = 0;
    int  frames_ended = 0;
    int  frames_done = 0;
    int  errors_seen = 0;
    int  aborts_seen [int];
    int  records_seen = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (in_frame_start) begin
                if (frame_open >= 0) begin
                    fail("frame start inside an open frame");
                end
                frame_open = frames_started;
                frames_started++;
            end
            if (hl_wr_valid) begin
                records_seen++;
                if (frame_open < 0) begin
                    fail("record outside a frame");
                end
                if (expected_records.size() == 0) begin
                    fail($sformatf("unexpected record %h", hl_record));
                end else begin
                    record_t expected;
                    expected = expected_records.pop_front();
                    if (hl_record !== expected.record || frame_open != expected.frame) begin
                        fail($sformatf("record %h in frame %0d, expected %h in frame %0d", hl_record, frame_open,
                                       expected.record, expected.frame));
                    end
                end
            end
            if (in_frame_abort) begin
                if (frame_open < 0) begin
                    fail("abort outside a frame");
                end else if (aborts_seen.exists(frame_open)) begin
                    aborts_seen[frame_open]++;
                end else begin
                    aborts_seen[frame_open] = 1;
                end
            end
            if (in_frame_end) begin
                if (frame_open < 0) begin
                    fail("frame end outside a frame");
                end
                frame_open = -1;
                frames_ended++;
            end
            if (ev_frame_done) begin
                frames_done++;
            end
            if (ev_frame_error) begin
                errors_seen++;
            end
        end
    end

    // Table rewrites with the same contents while frames run
    bit streaming = 1'b0;
    int rewrites = 0;

    // Main sequence
    initial begin
        void'($value$plusargs("width=%d", width));
        void'($value$plusargs("height=%d", height));
        void'($value$plusargs("frames=%d", frames));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("valid_pct=%d", valid_pct));
        void'($value$plusargs("ready_pct=%d", ready_pct));
        void'($value$plusargs("corr_pct=%d", corr_pct));
        void'($value$plusargs("errors=%d", errors));
        void'($value$plusargs("rewrite=%d", rewrite));
        void'($value$plusargs("check_rate=%d", check_rate));
        void'($value$plusargs("threshold=%d", threshold));
        void'($value$plusargs("weight=%d", weight));
        void'($value$plusargs("phase_x=%d", phase_x));
        void'($value$plusargs("phase_y=%d", phase_y));
        void'($value$plusargs("stop=%d", stop_test));
        void'($urandom(seed));

        cfg_width = 11'(width);
        cfg_height = 12'(height);
        cfg_threshold = 16'(threshold);
        cfg_phase_x = 3'(phase_x);
        cfg_phase_y = 5'(phase_y);
        cfg_blend_weight = 8'(weight);

        for (int tile_row = 0; tile_row < 32; tile_row++) begin
            for (int tile_column = 0; tile_column < 32; tile_column++) begin
                for (int color = 0; color < 3; color++) begin
                    int draw;
                    draw = $urandom_range(0, 99);
                    gain_table[tile_row][tile_column][color] = draw < 3 ? 1023 : draw < 5 ? 0 : $urandom_range(64, 400);
                end
            end
        end
        plan_frames();
        $display("pixel_tb: %0dx%0d, %0d frames, %0d beats in, %0d beats and %0d records expected, seed %0d",
                 width, height, frames, drive_queue.size(), expected_beats.size(), expected_records.size(), seed);

        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        if (pixel_idle !== 1'b1 || s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
            fail("outputs not idle after reset");
        end
        @(negedge clk);
        core_init = 1'b1;
        @(negedge clk);
        core_init = 1'b0;
        for (int address = 0; address < 256; address++) begin
            write_tile_word(1'b0, address);
            write_tile_word(1'b1, address);
        end
        if (s_axis_tready !== 1'b0) begin
            fail("ready while not running");
        end
        @(negedge clk);
        run = 1'b1;
        streaming = 1'b1;

        while (expected_beats.size() != 0 || drive_queue.size() != 0) begin
            @(negedge clk);
            if (rewrite != 0 && !tile_wr_req && $urandom_range(0, 63) == 0) begin
                write_tile_word(1'($urandom_range(0, 1)), $urandom_range(0, 255));
                rewrites++;
            end
            if (stop_test != 0 && drive_queue.size() != 0 && drive_queue[0].frame == frames - 1 && drive_queue[0].row > 0) begin
                stop_req = 1'b1;
            end
            if (cycle > cycle_limit) begin
                fail($sformatf("time-out with %0d beats to send and %0d to receive", drive_queue.size(),
                               expected_beats.size()));
                break;
            end
        end
        streaming = 1'b0;
        repeat (40) @(posedge clk);

        // End checks
        if (pixel_idle !== 1'b1) begin
            fail("pixel_idle low after the last frame");
        end
        if (expected_records.size() != 0) begin
            fail($sformatf("%0d records missing", expected_records.size()));
        end
        if (frames_started != expected_frames || frames_ended != expected_frames || frames_done != expected_frames) begin
            fail($sformatf("frames: %0d started, %0d ended, %0d done, expected %0d", frames_started, frames_ended,
                           frames_done, expected_frames));
        end
        if (errors_seen != expected_errors) begin
            fail($sformatf("%0d framing errors, expected %0d", errors_seen, expected_errors));
        end
        for (int frame = 0; frame < expected_frames; frame++) begin
            int seen;
            seen = aborts_seen.exists(frame) ? aborts_seen[frame] : 0;
            if (seen != (expected_abort.exists(frame) ? 1 : 0)) begin
                fail($sformatf("frame %0d: %0d aborts", frame, seen));
            end
        end
        if (taken != take_count) begin
            fail($sformatf("%0d samples taken, expected %0d", taken, take_count));
        end
        if (stop_test != 0) begin
            // A stopped path takes no new frame
            beat_t extra;
            extra.data = '0;
            extra.user = 1'b1;
            extra.last = 1'b0;
            extra.frame = -1;
            extra.pixel = 1'b0;
            drive_queue.push_back(extra);
            repeat (40) @(posedge clk);
            if (s_axis_tready !== 1'b0 || pixel_idle !== 1'b1 || m_axis_tvalid !== 1'b0) begin
                fail("stopped path took a new frame");
            end
        end
        if (check_rate != 0) begin
            if (ready_low_in_stream != 0) begin
                fail($sformatf("input held for %0d cycles while the source had beats", ready_low_in_stream));
            end
            if (worst_latency > width / 2 + 24) begin
                fail($sformatf("latency %0d cycles, limit %0d", worst_latency, width / 2 + 24));
            end
        end
        $display("pixel_tb: %0d beats out, %0d records, %0d framing errors, %0d rewrites, worst latency %0d over %0d beats, input held %0d cycles, %0d cycles",
                 beats_out, records_seen, errors_seen, rewrites, worst_latency, latency_count, ready_low_in_stream,
                 cycle);
        if (failures == 0) begin
            $display("pixel_tb PASS");
        end else begin
            $display("pixel_tb FAIL (%0d failures)", failures);
        end
        $finish;
    end

endmodule
