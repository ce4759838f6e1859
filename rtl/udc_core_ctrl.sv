// Core control on clk_core. A start takes the configuration from the register
// side, pulses core_init and lets frames in once the correction side reports
// the clear done. A fall of ENABLE holds off new frames, and the core stops
// when the pixel path is idle, to start again at once if ENABLE is back.
// The module also holds the core-side flops of every crossing with the
// register slave and passes committed table words to the units.
module udc_core_ctrl (
    input  logic         clk,
    input  logic         rst_n,

    // Register side
    input  logic         reg_enable,
    input  logic         reg_geometry_ok,
    input  logic [10:0]  reg_width,
    input  logic [11:0]  reg_height,
    input  logic [15:0]  reg_threshold,
    input  logic [9:0]   reg_centre_x,
    input  logic [11:0]  reg_centre_y,
    input  logic [2:0]   reg_phase_x,
    input  logic [4:0]   reg_phase_y,
    input  logic [7:0]   reg_blend_weight,
    input  logic         reg_table_req,
    input  logic         reg_table_kernel,
    input  logic         reg_table_select,
    input  logic [7:0]   reg_table_addr,
    input  logic [239:0] reg_table_word,
    output logic         table_done,
    output logic         core_ready,
    output logic         core_active,
    output logic [8:0]   status_hl_count,
    output logic [2:0]   event_toggle,

    // Configuration taken at start
    output logic [10:0]  cfg_width,
    output logic [11:0]  cfg_height,
    output logic [15:0]  cfg_threshold,
    output logic [9:0]   cfg_centre_x,
    output logic [11:0]  cfg_centre_y,
    output logic [2:0]   cfg_phase_x,
    output logic [4:0]   cfg_phase_y,
    output logic [7:0]   cfg_blend_weight,

    // Start and stop
    output logic         core_init,
    output logic         unit_wake,
    input  logic         init_done,
    output logic         run,
    output logic         stop_req,
    input  logic         pixel_idle,

    // Table writes
    output logic         tile_wr_req,
    output logic         tile_wr_lane,
    output logic [7:0]   tile_wr_addr,
    output logic [59:0]  tile_wr_data,
    input  logic         tile_wr_ack,
    output logic         kernel_wr_req,
    output logic         kernel_wr_half,
    output logic [5:0]   kernel_wr_addr,
    output logic [239:0] kernel_wr_data,
    input  logic         kernel_wr_ack,

    // Events and status from the units
    input  logic         ev_frame_done,
    input  logic         ev_frame_error,
    input  logic         ev_hl_overflow,
    input  logic [8:0]   hl_count
);

    typedef enum logic [1:0] {
        STOPPED,
        CLEARING,
        RUNNING,
        DRAINING
    } state_t;

    // Domain ready, one cycle after the reset ends
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else if (!core_ready) begin
            core_ready <= 1'b1;
        end
    end

    // Enable level from the register side
    logic enable_q;
    always_ff @(posedge clk) begin
        enable_q <= reg_enable;
    end

    // Configuration
    // While stopped, the configuration and the start condition are taken at
    // the same edge, so a register write between them cannot split the set.
    state_t state;
    logic   start_ok;
    logic   start;
    logic   stopped;

    assign stopped = state == STOPPED;
    assign start = stopped & start_ok;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_ok <= 1'b0;
        end else if (stopped) begin
            start_ok <= !start_ok & reg_enable & reg_geometry_ok;
        end
    end

    always_ff @(posedge clk) begin
        if (stopped & !start_ok) begin
            cfg_width <= reg_width;
            cfg_height <= reg_height;
            cfg_threshold <= reg_threshold;
            cfg_centre_x <= reg_centre_x;
            cfg_centre_y <= reg_centre_y;
            cfg_phase_x <= reg_phase_x;
            cfg_phase_y <= reg_phase_y;
            cfg_blend_weight <= reg_blend_weight;
        end
    end

    // Start, clear, run and stop
    // The pixel path may take a frame's first beat in the cycles just after
    // stop_req rises, so pixel_idle is trusted only after a short wait.
    logic [1:0] drain_wait;
    logic       drain_done;
    assign drain_done = &drain_wait;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= STOPPED;
            core_init <= 1'b0;
            run <= 1'b0;
            stop_req <= 1'b0;
            core_active <= 1'b0;
            drain_wait <= 2'd0;
        end else begin
            core_init <= 1'b0;
            case (state)
                STOPPED: begin
                    if (start) begin
                        state <= CLEARING;
                        core_init <= 1'b1;
                        core_active <= 1'b1;
                    end
                end
                CLEARING: begin
                    if (init_done) begin
                        state <= RUNNING;
                        run <= 1'b1;
                    end
                end
                RUNNING: begin
                    if (!enable_q) begin
                        state <= DRAINING;
                        stop_req <= 1'b1;
                        drain_wait <= 2'd0;
                    end
                end
                DRAINING: begin
                    if (!drain_done) begin
                        drain_wait <= drain_wait + 2'd1;
                    end else if (pixel_idle) begin
                        state <= STOPPED;
                        run <= 1'b0;
                        stop_req <= 1'b0;
                        core_active <= 1'b0;
                    end
                end
                default: begin
                    state <= STOPPED;
                end
            endcase
        end
    end

    // Table write requests
    // The register side flips reg_table_req for each committed word and holds
    // the word until table_done follows. A core reset returns table_done to 0
    // and drops core_ready, the register side answers a waiting write with
    // SLVERR and copies table_done into its own toggle, which takes no reset.
    // The copy settles within five core cycles, well inside the eight-cycle
    // minimum reset, so the core never wakes up to a stale request. A register
    // reset alone leaves the toggle as it was, the core finishes the abandoned
    // word, and the next commit waits until table_done has caught up.
    logic table_req_q;
    logic table_taken;
    logic table_take;
    logic table_ack;

    always_ff @(posedge clk) begin
        table_req_q <= reg_table_req;
    end

    assign table_take = core_ready & (table_taken == table_done) & (table_req_q != table_taken);
    assign table_ack = (tile_wr_req & tile_wr_ack) | (kernel_wr_req & kernel_wr_ack);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_taken <= 1'b0;
            table_done <= 1'b0;
            tile_wr_req <= 1'b0;
            kernel_wr_req <= 1'b0;
        end else if (table_take | table_ack) begin
            table_taken <= table_take ? table_req_q : table_taken;
            table_done <= table_ack ? table_taken : table_done;
            tile_wr_req <= table_take & !reg_table_kernel;
            kernel_wr_req <= table_take & reg_table_kernel;
        end
    end

    logic         table_select;
    logic [7:0]   table_addr;
    logic [239:0] table_word;

    // Unit clocks open a cycle ahead of a start-up clear or a table write
    assign unit_wake = start | table_take;

    always_ff @(posedge clk) begin
        if (table_take) begin
            table_select <= reg_table_select;
            table_addr <= reg_table_addr;
            table_word <= reg_table_word;
        end
    end

    assign tile_wr_lane = table_select;
    assign tile_wr_addr = table_addr;
    assign tile_wr_data = table_word[59:0];
    assign kernel_wr_half = table_select;
    assign kernel_wr_addr = table_addr[5:0];
    assign kernel_wr_data = table_word;

    // Event toggles
    // Each toggle flips at most every other cycle, so every flip is held for
    // a whole clk_reg cycle. Events that meet a held toggle wait one cycle.
    logic [2:0] event_in;
    logic [2:0] event_hold;
    logic [2:0] event_pending;
    logic [2:0] event_flip;

    assign event_in = {ev_hl_overflow, ev_frame_error, ev_frame_done};
    assign event_flip = ~event_hold & (event_pending | event_in);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_toggle <= 3'd0;
            event_hold <= 3'd0;
            event_pending <= 3'd0;
        end else if (|(event_hold | event_pending | event_in)) begin
            event_toggle <= event_toggle ^ event_flip;
            event_hold <= event_flip;
            event_pending <= event_hold & (event_pending | event_in);
        end
    end

    // Highlight count
    logic hl_count_changed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hl_count_changed <= 1'b0;
            status_hl_count <= 9'd0;
        end else begin
            hl_count_changed <= hl_count != status_hl_count;
            if (hl_count_changed) begin
                status_hl_count <= hl_count;
            end
        end
    end

endmodule
