// Correction banks, subtractor fetch and row schedule. Eight two-port macros
// hold two correction rows, sample s of a row in bank s mod 8. The engine's
// read-add-write requests run through one pipeline a bank. Once every eight
// samples taken, a fetch takes all eight read ports for a group of eight
// samples, and on the second image row of a pair the group is cleared three
// cycles later. The samples taken are counted to find the output row, which
// starts the build of each correction row and of row 0 of the next frame.
module udc_corr_banks (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 scan_mode,
    input  logic                 core_init,
    output logic                 init_done,
    output logic                 active,

    input  logic [9:0]           half_width,
    input  logic [11:0]          cfg_height,

    output logic                 corr_valid,
    output logic [59:0]          corr_sample,
    input  logic                 corr_take,

    output logic                 job_start,
    output logic                 job_sweep,
    output logic                 job_both,
    output logic                 job_parity,
    output logic [10:0]          job_row,
    output logic                 job_list,
    output logic                 job_abort,
    input  logic                 job_done,

    input  logic                 kernel_written,
    input  logic                 abort_event,
    input  logic                 abort_list,
    input  logic                 write_list,

    input  logic                 kernel_read_next,
    input  logic                 fetch_free,
    output logic                 fetch_pending,
    output logic                 fetch_now,

    input  logic [7:0]           bank_valid,
    input  logic                 bank_sweep,
    input  logic [7:0][6:0]      bank_address,
    input  logic [7:0][56:0]     bank_product
);

    // Geometry
    // The configuration is held from before the start-up clear, so the
    // derived limits are taken once, at core_init.
    logic [9:0]  width_minus1;
    logic [5:0]  last_group;
    logic [2:0]  last_index;
    logic [11:0] height_minus1;
    logic [11:0] height_minus3;
    logic [11:0] height_minus4;

    always_ff @(posedge clk) begin
        if (core_init) begin
            width_minus1 <= half_width - 10'd1;
            height_minus1 <= cfg_height - 12'd1;
            height_minus3 <= cfg_height - 12'd3;
            height_minus4 <= cfg_height - 12'd4;
        end
    end

    assign last_group = width_minus1[8:3];
    assign last_index = width_minus1[2:0];

    // Output position
    logic        take;
    logic [9:0]  take_sample_q;
    logic [11:0] take_row_q;
    logic        sample_last;
    logic        first_beat;
    logic        row_request;
    logic        window_end;
    logic        row_h3_used;

    assign take = corr_take & corr_valid;
    assign sample_last = take_sample_q == width_minus1;
    assign first_beat = take & (take_sample_q == 10'd0);
    assign row_request = first_beat & ~take_row_q[0] & (take_row_q <= height_minus4);
    assign window_end = first_beat & (take_row_q == 12'd0);
    assign row_h3_used = take & sample_last & (take_row_q == height_minus3);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            take_sample_q <= 10'd0;
            take_row_q <= 12'd0;
        end else if (core_init | take) begin
            if (core_init) begin
                take_sample_q <= 10'd0;
                take_row_q <= 12'd0;
            end else if (sample_last) begin
                take_sample_q <= 10'd0;
                take_row_q <= (take_row_q == height_minus1) ? 12'd0 : take_row_q + 12'd1;
            end else begin
                take_sample_q <= take_sample_q + 10'd1;
            end
        end
    end

    // Fetch stages: announced, bank read, data landing, then the clear's way
    // to its write three cycles after the read. Each stage keeps its group's
    // address, clear flag, row 0 tag, last sample index and drop flag.
    logic       pend_q;
    logic       now_q;
    logic       land_q;
    logic       clear2_q;
    logic       clear3_q;
    logic [6:0] pend_address_q;
    logic [6:0] now_address_q;
    logic [2:0] stage_clear_q;
    logic [2:0] stage_row0_q;
    logic [2:0] stage_drop_q;
    logic [2:0] stage_last_q [3];
    logic       clear_busy;
    logic       fetch_want;
    logic       fetch_direct;
    logic       fetch_announce;
    logic       fetch_decide;
    logic       rebuild;

    assign clear_busy = (pend_q & stage_clear_q[0]) | (now_q & stage_clear_q[1]) | (land_q & stage_clear_q[2])
                      | clear2_q | clear3_q;

    // Schedule
    logic        build_pending_q;
    logic [10:0] build_row_q;
    logic        build_parity_q;
    logic        build_list_q;
    logic        sweep_pending_q;
    logic        sweep_both_q;
    logic        sweep_parity_q;
    logic        next_parity_q;
    logic        frame_list_q;
    logic        row0_wait_q;
    logic        row0_armed_q;
    logic        row0_started_q;
    logic        row0_parity_q;
    logic        row0_list_q;
    logic        engine_busy_q;
    logic        engine_build_q;
    logic        engine_parity_q;
    logic        ready_delay_q;
    logic        ready_delay_parity_q;
    logic [1:0]  ready_q;
    logic        init_busy_q;

    logic        row0_request;
    logic        dispatch;
    logic        done_accept;
    logic        row_consumed;
    logic        fetch_parity_q;

    assign row0_request = row0_wait_q & ~clear_busy;
    assign rebuild = row0_armed_q & row0_started_q & ~window_end & ~core_init
                   & (kernel_written | (abort_event & (abort_list == row0_list_q)));
    assign dispatch = ~engine_busy_q & (sweep_pending_q | build_pending_q) & ~rebuild & ~core_init & ~job_abort;
    assign done_accept = job_done & engine_busy_q & ~job_abort;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            build_pending_q <= 1'b0;
            sweep_pending_q <= 1'b0;
            next_parity_q <= 1'b0;
            frame_list_q <= 1'b0;
            row0_wait_q <= 1'b0;
            row0_armed_q <= 1'b0;
            row0_started_q <= 1'b0;
            row0_parity_q <= 1'b0;
            row0_list_q <= 1'b0;
            engine_busy_q <= 1'b0;
            engine_build_q <= 1'b0;
            engine_parity_q <= 1'b0;
            build_row_q <= 11'd0;
            build_parity_q <= 1'b0;
            build_list_q <= 1'b0;
            sweep_both_q <= 1'b0;
            sweep_parity_q <= 1'b0;
        end else if (core_init | rebuild | dispatch | done_accept | row_request | row0_request
                     | row_h3_used | window_end) begin
            if (core_init) begin
                sweep_pending_q <= 1'b1;
                sweep_both_q <= 1'b1;
                build_pending_q <= 1'b1;
                build_row_q <= 11'd0;
                build_parity_q <= 1'b0;
                build_list_q <= 1'b0;
                next_parity_q <= 1'b1;
                frame_list_q <= 1'b0;
                row0_wait_q <= 1'b0;
                row0_armed_q <= 1'b1;
                row0_started_q <= 1'b0;
                row0_parity_q <= 1'b0;
                row0_list_q <= 1'b0;
                engine_busy_q <= 1'b0;
            end else if (rebuild) begin
                sweep_pending_q <= 1'b1;
                sweep_both_q <= 1'b0;
                sweep_parity_q <= row0_parity_q;
                build_pending_q <= 1'b1;
                build_row_q <= 11'd0;
                build_parity_q <= row0_parity_q;
                build_list_q <= row0_list_q;
                row0_started_q <= 1'b0;
                engine_busy_q <= 1'b0;
            end else begin
                if (dispatch) begin
                    engine_busy_q <= 1'b1;
                    engine_build_q <= ~sweep_pending_q;
                    engine_parity_q <= build_parity_q;
                    if (sweep_pending_q) begin
                        sweep_pending_q <= 1'b0;
                    end else begin
                        build_pending_q <= 1'b0;
                        if (build_row_q == 11'd0) begin
                            row0_started_q <= 1'b1;
                        end
                    end
                end else if (done_accept) begin
                    engine_busy_q <= 1'b0;
                end

                if (row_request) begin
                    build_pending_q <= 1'b1;
                    build_row_q <= take_row_q[11:1] + 11'd1;
                    build_parity_q <= next_parity_q;
                    build_list_q <= frame_list_q;
                    next_parity_q <= ~next_parity_q;
                end

                if (row_h3_used) begin
                    row0_wait_q <= 1'b1;
                end else if (row0_request) begin
                    row0_wait_q <= 1'b0;
                    build_pending_q <= 1'b1;
                    build_row_q <= 11'd0;
                    build_parity_q <= next_parity_q;
                    build_list_q <= write_list;
                    frame_list_q <= write_list;
                    next_parity_q <= ~next_parity_q;
                    row0_armed_q <= 1'b1;
                    row0_started_q <= 1'b0;
                    row0_parity_q <= next_parity_q;
                    row0_list_q <= write_list;
                end

                if (window_end) begin
                    row0_armed_q <= 1'b0;
                end
            end
        end
    end

    // Engine jobs
    logic job_enable;
    assign job_enable = dispatch | job_start | core_init | rebuild | job_abort;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            job_start <= 1'b0;
            job_abort <= 1'b0;
        end else if (job_enable) begin
            job_start <= dispatch;
            job_abort <= core_init | rebuild;
        end
    end

    always_ff @(posedge clk) begin
        if (dispatch) begin
            job_sweep <= sweep_pending_q;
            job_both <= sweep_both_q;
            job_parity <= sweep_pending_q ? sweep_parity_q : build_parity_q;
            job_row <= build_row_q;
            job_list <= build_list_q;
        end
    end

    // Row readiness
    // A built row is ready two cycles after the engine's done, which is
    // after its last write has landed.
    logic ready_set;

    assign ready_set = ready_delay_q & ~rebuild;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 2'b00;
            ready_delay_q <= 1'b0;
            ready_delay_parity_q <= 1'b0;
            init_busy_q <= 1'b0;
            init_done <= 1'b0;
        end else if (core_init | rebuild | done_accept | ready_delay_q | row_consumed | init_done) begin
            init_done <= ready_set & init_busy_q & ~core_init;
            if (core_init) begin
                ready_q <= 2'b00;
                ready_delay_q <= 1'b0;
                init_busy_q <= 1'b1;
            end else begin
                ready_delay_q <= done_accept & engine_build_q & ~rebuild;
                ready_delay_parity_q <= engine_parity_q;
                if (ready_set) begin
                    ready_q[ready_delay_parity_q] <= 1'b1;
                    init_busy_q <= 1'b0;
                end
                if (row_consumed) begin
                    ready_q[fetch_parity_q] <= 1'b0;
                end
                if (rebuild) begin
                    ready_q[row0_parity_q] <= 1'b0;
                end
            end
        end
    end

    // Sample queue: the presented sample, the current group (A), a one-sample
    // group (T) and the fetched group ahead of them (B). The last group of a
    // row holds one sample when W/2 mod 8 is 1. It lands in T rather than
    // taking all of B, so the next group can be fetched at once and the
    // samples still follow one a cycle.
    logic             sample_valid_q;
    logic             sample_row0_q;
    logic [59:0]      sample_q;
    logic             a_valid_q;
    logic             a_row0_q;
    logic [2:0]       a_next_q;
    logic [2:0]       a_last_q;
    logic             a_on_last_q;
    logic [7:0][59:0] a_data_q;
    logic             t_valid_q;
    logic             t_row0_q;
    logic [59:0]      t_data_q;
    logic             b_valid_q;
    logic             b_row0_q;
    logic [2:0]       b_last_q;
    logic [7:0][59:0] b_data_q;
    logic [7:0][63:0] bank_read_data;

    logic consume;
    logic load_from_a;
    logic load_from_t;
    logic load_from_b;
    logic a_drained;
    logic move_b;
    logic land_load;
    logic land_tail;
    logic land_group;
    logic t_valid_next;
    logic t_row0_next;
    logic sample_valid_next;
    logic sample_row0_next;
    logic a_valid_next;
    logic a_row0_next;
    logic b_valid_next;
    logic b_row0_next;

    assign consume = take | ~sample_valid_q;
    assign load_from_a = consume & a_valid_q;
    assign load_from_t = consume & ~a_valid_q & t_valid_q;
    assign load_from_b = consume & ~a_valid_q & ~t_valid_q & b_valid_q;
    assign a_drained = load_from_a & a_on_last_q;
    assign move_b = b_valid_q & ~load_from_b & (~a_valid_q | a_drained) & (~t_valid_q | load_from_t);
    assign land_load = land_q & ~stage_drop_q[2] & ~(rebuild & stage_row0_q[2]);
    assign land_tail = land_load & (stage_last_q[2] == 3'd0);
    assign land_group = land_load & (stage_last_q[2] != 3'd0);

    always_comb begin
        sample_valid_next = consume ? (a_valid_q | t_valid_q | b_valid_q) : sample_valid_q;
        sample_row0_next = load_from_a ? a_row0_q : load_from_t ? t_row0_q : load_from_b ? b_row0_q
                         : sample_row0_q;

        if (load_from_b) begin
            a_valid_next = b_last_q != 3'd0;
        end else if (move_b) begin
            a_valid_next = 1'b1;
        end else begin
            a_valid_next = a_valid_q & ~a_drained;
        end
        a_row0_next = (move_b | load_from_b) ? b_row0_q : a_row0_q;

        t_valid_next = land_tail | (t_valid_q & ~load_from_t);
        t_row0_next = land_tail ? stage_row0_q[2] : t_row0_q;

        b_valid_next = land_group | (b_valid_q & ~move_b & ~load_from_b);
        b_row0_next = land_group ? stage_row0_q[2] : b_row0_q;

        // Drop the next frame's row 0 when it is rebuilt
        if (rebuild) begin
            sample_valid_next = sample_valid_next & ~sample_row0_next;
            a_valid_next = a_valid_next & ~a_row0_next;
            t_valid_next = t_valid_next & ~t_row0_next;
            b_valid_next = b_valid_next & ~b_row0_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sample_valid_q <= 1'b0;
            a_valid_q <= 1'b0;
            t_valid_q <= 1'b0;
            b_valid_q <= 1'b0;
        end else if (core_init | consume | move_b | land_load | rebuild) begin
            if (core_init) begin
                sample_valid_q <= 1'b0;
                a_valid_q <= 1'b0;
                t_valid_q <= 1'b0;
                b_valid_q <= 1'b0;
            end else begin
                sample_valid_q <= sample_valid_next;
                a_valid_q <= a_valid_next;
                t_valid_q <= t_valid_next;
                b_valid_q <= b_valid_next;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_from_a | load_from_t | load_from_b) begin
            sample_q <= load_from_a ? a_data_q[a_next_q] : load_from_t ? t_data_q : b_data_q[0];
            sample_row0_q <= sample_row0_next;
        end
    end

    always_ff @(posedge clk) begin
        if (load_from_b | move_b) begin
            a_data_q <= b_data_q;
            a_row0_q <= b_row0_q;
            a_last_q <= b_last_q;
            a_next_q <= load_from_b ? 3'd1 : 3'd0;
            a_on_last_q <= load_from_b ? (b_last_q == 3'd1) : (b_last_q == 3'd0);
        end else if (load_from_a) begin
            a_next_q <= a_next_q + 3'd1;
            a_on_last_q <= (a_next_q + 3'd1) == a_last_q;
        end
    end

    always_ff @(posedge clk) begin
        if (land_tail) begin
            t_data_q <= bank_read_data[0][59:0];
            t_row0_q <= stage_row0_q[2];
        end
    end

    always_ff @(posedge clk) begin
        if (land_group) begin
            for (int b = 0; b < 8; b++) begin
                b_data_q[b] <= bank_read_data[b][59:0];
            end
            b_row0_q <= stage_row0_q[2];
            b_last_q <= stage_last_q[2];
        end
    end

    assign corr_valid = sample_valid_q;
    assign corr_sample = sample_q;

    // Fetch pointer and decision
    // A fetch goes out next cycle where the engine can take the hold
    // unannounced. Otherwise it is announced a cycle ahead and never follows
    // a kernel read directly, so the engine's kernel register is never
    // reloaded in a cycle that holds its lanes.
    logic [11:0] fetch_row_q;
    logic [5:0]  fetch_group_q;
    logic        group_last;

    assign group_last = fetch_group_q == last_group;

    logic [6:0] decide_address;
    logic [2:0] decide_last;

    assign decide_address = {fetch_parity_q, fetch_group_q};
    assign decide_last = group_last ? last_index : 3'd7;
    assign fetch_want = ~pend_q & ~now_q & ~land_q & ~b_valid_next & ~(t_valid_next & (decide_last == 3'd0))
                      & ready_q[fetch_parity_q] & ~rebuild & ~core_init;
    assign fetch_direct = fetch_want & fetch_free;
    assign fetch_announce = fetch_want & ~fetch_free & ~kernel_read_next;
    assign fetch_decide = fetch_direct | fetch_announce;
    assign row_consumed = fetch_decide & group_last & fetch_row_q[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_row_q <= 12'd0;
            fetch_group_q <= 6'd0;
            fetch_parity_q <= 1'b0;
        end else if (core_init | fetch_decide | rebuild) begin
            if (core_init) begin
                fetch_row_q <= 12'd0;
                fetch_group_q <= 6'd0;
                fetch_parity_q <= 1'b0;
            end else if (rebuild) begin
                if (fetch_row_q <= 12'd1) begin
                    fetch_row_q <= 12'd0;
                    fetch_group_q <= 6'd0;
                end
            end else if (group_last) begin
                fetch_group_q <= 6'd0;
                fetch_row_q <= (fetch_row_q == height_minus1) ? 12'd0 : fetch_row_q + 12'd1;
                fetch_parity_q <= fetch_parity_q ^ fetch_row_q[0];
            end else begin
                fetch_group_q <= fetch_group_q + 6'd1;
            end
        end
    end

    // A restart or a rebuild of row 0 drops the data of a fetch in flight
    // (the landing stage is dropped in land_load, and a restart empties the queue)
    logic [1:0] drop_now;
    assign drop_now = {2{core_init}} | ({2{rebuild}} & stage_row0_q[1:0]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pend_q <= 1'b0;
            now_q <= 1'b0;
            land_q <= 1'b0;
            clear2_q <= 1'b0;
            clear3_q <= 1'b0;
            stage_drop_q <= 3'd0;
        end else if (fetch_decide | pend_q | now_q | land_q | clear2_q | clear3_q) begin
            pend_q <= fetch_announce;
            now_q <= pend_q | fetch_direct;
            land_q <= now_q;
            clear2_q <= land_q & stage_clear_q[2];
            clear3_q <= clear2_q;
            stage_drop_q[0] <= 1'b0;
            stage_drop_q[1] <= pend_q ? (stage_drop_q[0] | drop_now[0]) : 1'b0;
            stage_drop_q[2] <= stage_drop_q[1] | drop_now[1];
        end
    end

    // Group tags
    always_ff @(posedge clk) begin
        if (fetch_announce) begin
            pend_address_q <= decide_address;
            stage_clear_q[0] <= fetch_row_q[0];
            stage_row0_q[0] <= fetch_row_q == 12'd0;
            stage_last_q[0] <= decide_last;
        end
    end

    always_ff @(posedge clk) begin
        if (pend_q | fetch_direct) begin
            now_address_q <= pend_q ? pend_address_q : decide_address;
            stage_clear_q[1] <= pend_q ? stage_clear_q[0] : fetch_row_q[0];
            stage_row0_q[1] <= pend_q ? stage_row0_q[0] : fetch_row_q == 12'd0;
            stage_last_q[1] <= pend_q ? stage_last_q[0] : decide_last;
        end
    end

    always_ff @(posedge clk) begin
        if (now_q) begin
            stage_clear_q[2] <= stage_clear_q[1];
            stage_row0_q[2] <= stage_row0_q[1];
            stage_last_q[2] <= stage_last_q[1];
        end
    end

    // Work in hand, for the unit clock: a job or clear on its way, a fetch in
    // any stage, or a sample queue that would still move
    assign active = engine_busy_q | build_pending_q | sweep_pending_q | row0_wait_q | job_start | job_abort
                  | ready_delay_q | init_busy_q | init_done | fetch_want | pend_q | now_q | land_q
                  | clear2_q | clear3_q | (consume & (a_valid_q | t_valid_q | b_valid_q)) | move_b;

    assign fetch_pending = pend_q;
    assign fetch_now = now_q;

    // Banks
    for (genvar i = 0; i < 8; i++) begin : gen_bank
        logic        read_en;
        logic [6:0]  read_address;
        logic        add_op;
        logic        zero_op;
        logic        write_en;
        logic [6:0]  write_address;
        logic [63:0] write_data;

        assign add_op = bank_valid[i] & ~bank_sweep & ~now_q;
        assign zero_op = now_q ? stage_clear_q[1] : (bank_valid[i] & bank_sweep);
        assign read_en = now_q | add_op;
        assign read_address = now_q ? now_address_q : bank_address[i];

        udc_sram_128x64_2p u_bank_ram (
            .clk        (clk),
            .scan_en    (scan_en),
            .scan_mode  (scan_mode),
            .read_en    (read_en),
            .read_addr  (read_address),
            .read_data  (bank_read_data[i]),
            .write_en   (write_en),
            .write_addr (write_address),
            .write_data (write_data)
        );

        udc_bank_pipe u_pipe (
            .clk           (clk),
            .rst_n         (rst_n),
            .add_op        (add_op),
            .zero_op       (zero_op),
            .op_address    (read_address),
            .read_data     (bank_read_data[i][59:0]),
            .product       (bank_product[i]),
            .write_en      (write_en),
            .write_address (write_address),
            .write_data    (write_data)
        );
    end

endmodule
