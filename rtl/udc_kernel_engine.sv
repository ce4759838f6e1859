// Kernel engine. A build job walks the highlights that cover one correction
// row, reads kernel row u of each from the two kernel macros and scatters the
// sixteen taps over KERNEL_LANES lanes, ceil(16/L) cycles a highlight, into
// per-bank read-add-write requests. A sweep job writes zeros to whole rows.
// The record walker runs ahead into a small queue. Everything from the lanes
// to the bank requests holds in a fetch cycle, when the subtractor owns the
// bank read ports, and kernel reads are timed around the fetches so that the
// kernel register is never reloaded under a held lane.
module udc_kernel_engine #(
    parameter int KERNEL_LANES = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 scan_mode,

    input  logic [9:0]           half_width,
    input  logic [9:0]           cfg_centre_x,
    input  logic [11:0]          cfg_centre_y,

    input  logic                 job_start,
    input  logic                 job_sweep,
    input  logic                 job_both,
    input  logic                 job_parity,
    input  logic [10:0]          job_row,
    input  logic                 job_list,
    input  logic                 job_abort,
    output logic                 job_done,

    input  logic [1:0][8:0]      list_length,
    output logic                 list_read_request,
    output logic                 list_read_list,
    output logic [7:0]           list_read_address,
    input  logic                 list_read_grant,
    input  logic [63:0]          list_read_data,

    input  logic                 kernel_wr_req,
    input  logic                 kernel_wr_half,
    input  logic [5:0]           kernel_wr_addr,
    input  logic [239:0]         kernel_wr_data,
    output logic                 kernel_wr_ack,
    output logic                 active,

    input  logic                 fetch_pending,
    input  logic                 fetch_now,
    output logic                 kernel_read_next,
    output logic                 fetch_free,

    output logic [7:0]           bank_valid,
    output logic                 bank_sweep,
    output logic [7:0][6:0]      bank_address,
    output logic [7:0][56:0]     bank_product
);

    localparam int LANES = KERNEL_LANES;
    localparam int STEPS = (16 + LANES - 1) / LANES;
    localparam int DEPTH = 4;

    logic flush;
    logic advance;

    assign flush = job_abort;
    assign advance = ~fetch_now;

    // Job state
    logic        job_q;
    logic        build_q;
    logic        sweep_q;
    logic        sweep_both_q;
    logic        parity_q;
    logic [10:0] row_q;
    logic        list_q;
    logic [6:0]  sweep_word_q;
    logic [8:0]  first_record_q;
    logic [8:0]  next_first_q;
    logic        engine_empty;
    logic        finish;
    logic        sweep_step;
    logic        sweep_last;

    assign finish = job_q & engine_empty & ~job_start;
    assign sweep_step = sweep_q & advance;
    assign sweep_last = sweep_both_q ? (&sweep_word_q) : (&sweep_word_q[5:0]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            job_q <= 1'b0;
            build_q <= 1'b0;
            sweep_q <= 1'b0;
            job_done <= 1'b0;
        end else if (flush | job_start | finish | sweep_step | job_done) begin
            job_done <= finish & ~flush;
            if (flush) begin
                job_q <= 1'b0;
                build_q <= 1'b0;
                sweep_q <= 1'b0;
            end else if (job_start) begin
                job_q <= 1'b1;
                build_q <= ~job_sweep;
                sweep_q <= job_sweep;
            end else begin
                if (finish) begin
                    job_q <= 1'b0;
                    build_q <= 1'b0;
                end
                if (sweep_step & sweep_last) begin
                    sweep_q <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (job_start) begin
            sweep_both_q <= job_both;
            parity_q <= job_parity;
            row_q <= job_row;
            list_q <= job_list;
        end
    end

    always_ff @(posedge clk) begin
        if (job_start | sweep_step) begin
            sweep_word_q <= job_start ? 7'd0 : sweep_word_q + 7'd1;
        end
    end

    // Record walker
    // The walk starts where the last row's walk left the highlights that
    // ended above it, and stops at the first record below the row.
    logic        walk_q;
    logic        request_q;
    logic [8:0]  pointer_q;
    logic        got_q;
    logic [8:0]  got_index_q;
    logic        record_valid_q;
    logic [8:0]  record_index_q;
    logic [63:0] record_q;
    logic [8:0]  length;
    logic        grant;

    logic [12:0] distance;
    logic        beyond;
    logic        covered;
    logic        passing;
    logic        stop;
    logic        push;
    logic        pop;
    logic [2:0]  queue_count_q;
    logic [2:0]  queue_count_next;
    logic        got_next;
    logic        record_valid_next;
    logic [8:0]  pointer_after;
    logic        request_next;
    logic        walk_drained;

    assign length = list_length[list_q];
    assign grant = request_q & list_read_grant;

    assign distance = {2'b00, row_q} + 13'd8 - {2'b00, record_q[21:11]};
    assign beyond = distance[12];
    assign covered = ~beyond & (distance[11:4] == 8'd0);
    assign passing = ~beyond & (distance[11:0] >= 12'd15);
    assign stop = walk_q & record_valid_q & beyond;
    assign push = walk_q & record_valid_q & covered;

    assign got_next = grant & ~stop & ~flush;
    assign record_valid_next = got_q & ~stop & ~flush;
    assign queue_count_next = queue_count_q + {2'b00, push} - {2'b00, pop};
    assign pointer_after = pointer_q + {8'd0, grant};
    assign walk_drained = ~request_q & ~got_q & ~record_valid_q & (pointer_q >= length);

    always_comb begin
        if (~walk_q | stop | flush) begin
            request_next = 1'b0;
        end else if (request_q & ~grant) begin
            request_next = 1'b1;
        end else begin
            request_next = (pointer_after < length)
                         & ({2'b00, got_next} + {2'b00, record_valid_next} + queue_count_next < 3'(DEPTH));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_q <= 1'b0;
            request_q <= 1'b0;
            got_q <= 1'b0;
            record_valid_q <= 1'b0;
        end else if (flush | job_start | walk_q) begin
            if (flush) begin
                walk_q <= 1'b0;
            end else if (job_start) begin
                walk_q <= ~job_sweep;
            end else if (stop | walk_drained) begin
                walk_q <= 1'b0;
            end
            request_q <= request_next;
            got_q <= got_next;
            record_valid_q <= record_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (job_start | grant) begin
            pointer_q <= job_start ? ((job_row == 11'd0) ? 9'd0 : first_record_q) : pointer_after;
        end
    end

    always_ff @(posedge clk) begin
        if (grant) begin
            got_index_q <= pointer_q;
        end
    end

    always_ff @(posedge clk) begin
        if (got_q) begin
            record_q <= list_read_data;
            record_index_q <= got_index_q;
        end
    end

    // First record of the next row: past every record whose footprint ends here
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_record_q <= 9'd0;
            next_first_q <= 9'd0;
        end else if (job_start | (walk_q & record_valid_q & passing) | (finish & build_q)) begin
            if (job_start) begin
                next_first_q <= (job_row == 11'd0) ? 9'd0 : first_record_q;
            end else if (walk_q & record_valid_q & passing) begin
                next_first_q <= record_index_q + 9'd1;
            end
            if (finish & build_q) begin
                first_record_q <= next_first_q;
            end
        end
    end

    assign list_read_request = request_q;
    assign list_read_list = list_q;
    assign list_read_address = pointer_q[7:0];

    // Highlight queue
    localparam int ENTRY = 6 + 11 + 42;

    logic [DEPTH-1:0][ENTRY-1:0] queue_q;
    logic [1:0]                  queue_write_q;
    logic [1:0]                  queue_read_q;
    logic [ENTRY-1:0]            push_entry;
    logic [ENTRY-1:0]            head;
    logic [1:0]                  quadrant;
    logic [10:0]                 first_sample;

    assign quadrant = {record_q[21:10] >= cfg_centre_y, record_q[9:0] >= cfg_centre_x};
    assign first_sample = {2'b00, record_q[9:1]} - 11'd8;
    assign push_entry = {quadrant, distance[3:0], first_sample, record_q[63:22]};
    assign head = queue_q[queue_read_q];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_count_q <= 3'd0;
            queue_write_q <= 2'd0;
            queue_read_q <= 2'd0;
        end else if (flush | push | pop) begin
            if (flush) begin
                queue_count_q <= 3'd0;
                queue_write_q <= 2'd0;
                queue_read_q <= 2'd0;
            end else begin
                queue_count_q <= queue_count_next;
                queue_write_q <= queue_write_q + {1'b0, push};
                queue_read_q <= queue_read_q + {1'b0, pop};
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (push && queue_write_q == 2'(i)) begin
                queue_q[i] <= push_entry;
            end
        end
    end

    // Kernel read issue
    // A read may go out when the lanes are done with the kernel register by
    // the end of the cycle after it, counting a fetch that holds them this
    // cycle or the next. The fetch in turn never follows a read directly.
    logic        active_q;
    logic [3:0]  step_q;
    logic        read_q;
    logic        capture_q;
    logic [5:0]  read_address_q;
    logic [10:0] hold_first_q;
    logic [41:0] hold_intensity_q;
    logic [4:0]  busy;

    // A highlight whose kernel row loads this cycle starts its lanes next
    // cycle, after the last step of the one before it or after a gap.
    assign busy = (capture_q ? 5'(STEPS + 1) : active_q ? 5'(STEPS) - {1'b0, step_q} : 5'd0)
                + {4'd0, fetch_now} + {4'd0, fetch_pending};
    assign pop = build_q & ~flush & (queue_count_q != 3'd0) & ~read_q & (busy <= 5'd3);
    assign kernel_read_next = pop;

    // A fetch next cycle that was not announced is harmless when no kernel
    // row loads in it and a read issued now has a cycle to spare.
    assign fetch_free = ~read_q & (~pop | (busy <= 5'd2));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            capture_q <= 1'b0;
        end else if (flush | pop | read_q | capture_q) begin
            read_q <= pop;
            capture_q <= read_q & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            read_address_q <= head[ENTRY-1 -: 6];
            hold_first_q <= head[52:42];
            hold_intensity_q <= head[41:0];
        end
    end

    // Kernel table writes, in cycles with no read
    logic       write_q;
    logic       write_half_q;
    logic [5:0] write_address_q;
    logic       write_next;

    assign write_next = kernel_wr_req & ~write_q & ~pop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_q <= 1'b0;
        end else if (write_next | write_q) begin
            write_q <= write_next;
        end
    end

    always_ff @(posedge clk) begin
        if (write_next) begin
            write_half_q <= kernel_wr_half;
            write_address_q <= kernel_wr_addr;
        end
    end

    assign kernel_wr_ack = write_q;

    // Work in hand, for the unit clock
    assign active = job_q | sweep_q | job_done | ~engine_empty | write_q | kernel_wr_req | (|bank_valid);

    // Kernel macros
    logic [1:0]        kernel_ce;
    logic [1:0]        kernel_we;
    logic [5:0]        kernel_address;
    logic [1:0][255:0] kernel_rdata;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            kernel_we[h] = write_q & (write_half_q == h[0]);
            kernel_ce[h] = read_q | kernel_we[h];
        end
    end

    assign kernel_address = write_q ? write_address_q : read_address_q;

    udc_sram_64x256 u_kernel_ram0 (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .ce        (kernel_ce[0]),
        .we        (kernel_we[0]),
        .addr      (kernel_address),
        .wdata     ({16'd0, kernel_wr_data}),
        .rdata     (kernel_rdata[0])
    );

    udc_sram_64x256 u_kernel_ram1 (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .ce        (kernel_ce[1]),
        .we        (kernel_we[1]),
        .addr      (kernel_address),
        .wdata     ({16'd0, kernel_wr_data}),
        .rdata     (kernel_rdata[1])
    );

    // Kernel row register
    logic [15:0][29:0] taps_q;

    always_ff @(posedge clk) begin
        if (capture_q) begin
            taps_q <= {kernel_rdata[1][239:0], kernel_rdata[0][239:0]};
        end
    end

    // Lane schedule
    // Step c of a highlight hands tap L*c + j to lane j, for sample
    // base + j with base = first sample + L*c.
    logic                    execute;
    logic [10:0]             base_q;
    logic [LANES-1:0]        mask_q;
    logic [41:0]             intensity_q;
    logic [10:0]             base_next;
    logic [3:0]              step_next;
    logic [LANES-1:0]        mask_next;
    logic [LANES-1:0]        mask_first;
    logic [LANES-1:0]        mask_later;

    function automatic logic [LANES-1:0] lane_mask(input logic [3:0] step, input logic [10:0] base,
                                                   input logic [9:0] limit);
        logic [LANES-1:0] mask;
        for (int j = 0; j < LANES; j++) begin
            logic [11:0] sample;
            sample = {base[10], base} + 12'(j);
            mask[j] = (8'(step) * 8'(LANES) + 8'(j) < 8'd16) & ~sample[11] & (sample[10:0] < {1'b0, limit});
        end
        return mask;
    endfunction

    assign execute = active_q & advance;
    // Both masks are formed in parallel, so the late capture only selects
    assign step_next = capture_q ? 4'd0 : step_q + 4'd1;
    assign base_next = capture_q ? hold_first_q : base_q + 11'(LANES);
    assign mask_first = lane_mask(4'd0, hold_first_q, half_width);
    assign mask_later = lane_mask(step_q + 4'd1, base_q + 11'(LANES), half_width);
    assign mask_next = capture_q ? mask_first : mask_later;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            step_q <= 4'd0;
        end else if (flush | capture_q | execute) begin
            if (flush) begin
                active_q <= 1'b0;
            end else if (capture_q) begin
                active_q <= 1'b1;
                step_q <= 4'd0;
            end else if (step_q == 4'(STEPS - 1)) begin
                active_q <= 1'b0;
            end else begin
                step_q <= step_next;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (capture_q | execute) begin
            base_q <= base_next;
            mask_q <= mask_next;
        end
    end

    always_ff @(posedge clk) begin
        if (capture_q) begin
            intensity_q <= hold_intensity_q;
        end
    end

    // Lanes
    logic [LANES-1:0][56:0] lane_product;

    for (genvar j = 0; j < LANES; j++) begin : gen_lane
        logic [29:0] tap;

        always_comb begin
            tap = '0;
            for (int c = 0; c < STEPS; c++) begin
                if (step_q == 4'(c) && LANES * c + j < 16) begin
                    tap = taps_q[LANES * c + j];
                end
            end
        end

        udc_kernel_lane u_lane (
            .clk       (clk),
            .rst_n     (rst_n),
            .flush     (flush),
            .advance   (advance),
            .load      (execute & mask_q[j]),
            .tap       (tap),
            .intensity (intensity_q),
            .product   (lane_product[j])
        );
    end

    // Bank requests
    // Bank b takes sample base + ((b - base) mod 8), whose word is
    // (base >> 3) + 1 where b lies below base mod 8.
    logic [7:0]      request_mask;
    logic [7:0][6:0] request_address;
    logic [2:0]      operand_shift_q;
    logic [2:0]      product_shift_q;

    udc_lane_rotator #(
        .LANES (LANES),
        .WIDTH (1)
    ) u_mask_rotator (
        .lane_data (mask_q),
        .shift     (base_q[2:0]),
        .bank_data (request_mask)
    );

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            logic [5:0] word;
            word = base_q[8:3] + {5'd0, 3'(b) < base_q[2:0]};
            request_address[b] = execute ? {parity_q, word}
                               : sweep_both_q ? sweep_word_q : {parity_q, sweep_word_q[5:0]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_valid <= 8'd0;
            bank_sweep <= 1'b0;
        end else if (flush | advance) begin
            if (flush) begin
                bank_valid <= 8'd0;
            end else if (execute) begin
                bank_valid <= request_mask;
                bank_sweep <= 1'b0;
            end else if (sweep_step) begin
                bank_valid <= 8'hff;
                bank_sweep <= 1'b1;
            end else begin
                bank_valid <= 8'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (execute | sweep_step) begin
            bank_address <= request_address;
        end
    end

    always_ff @(posedge clk) begin
        if (execute) begin
            operand_shift_q <= base_q[2:0];
        end
    end

    always_ff @(posedge clk) begin
        if (advance & ~bank_sweep & (|bank_valid)) begin
            product_shift_q <= operand_shift_q;
        end
    end

    // Products to the banks, summed and rotated in the cycle after the bank read
    udc_lane_rotator #(
        .LANES (LANES),
        .WIDTH (57)
    ) u_product_rotator (
        .lane_data (lane_product),
        .shift     (product_shift_q),
        .bank_data (bank_product)
    );

    assign engine_empty = ~walk_q & (queue_count_q == 3'd0) & ~read_q & ~capture_q & ~active_q
                        & ~sweep_q & (bank_valid == 8'd0);

endmodule
