// Stream input: port registers, a three-beat buffer and the slot sequencer.
// Each advance of the pipeline issues one slot. A slot is a column of the
// current row (an input beat, a zero pad or a drain column), carries the
// output beat one column behind it, or only closes the previous output row.
// The framing checks run on the buffer head and decide padding and drops.
// The port registers and the ready run on the free clock, the rest on the
// path's stage clock, which stops while the path holds nothing.
module udc_axis_in (
    input  logic        clk,
    input  logic        stage_clk,
    input  logic        rst_n,
    input  logic        advance,
    input  logic        core_init,
    input  logic        run,
    input  logic        stop_req,
    input  logic [10:0] cfg_width,
    input  logic [11:0] cfg_height,

    // Input stream
    input  logic [95:0] s_axis_tdata,
    input  logic        s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    // Slot, first pipeline stage
    output logic        slot_column,
    output logic        slot_input,
    output logic        slot_output,
    output logic [8:0]  slot_beat,
    output logic        slot_solo,
    output logic        slot_abort,
    output logic [95:0] slot_pixels,
    output logic [11:0] slot_out_row,
    output logic [8:0]  slot_out_beat,
    output logic        slot_first_row,
    output logic        slot_last_row,
    output logic        slot_first_beat,
    output logic        slot_last_beat,

    output logic        frame_error,
    output logic        input_idle,
    output logic        input_waiting
);

    localparam logic [1:0] KindIdle = 2'd0;
    localparam logic [1:0] KindInput = 2'd1;
    localparam logic [1:0] KindDrain = 2'd2;

    // Geometry
    logic [8:0]  last_beat;
    logic        odd_beats;
    logic [11:0] last_row;
    logic        unused_width_bit;

    assign unused_width_bit = cfg_width[0];

    always_ff @(posedge stage_clk) begin
        if (!rst_n || core_init) begin
            last_beat <= 9'(cfg_width[10:1] - 10'd1);
            odd_beats <= cfg_width[1];
            last_row <= cfg_height - 12'd1;
        end
    end

    // Port registers
    // They load on the registered ready alone and carry TVALID as data, so
    // no input port reaches further than these flops.
    logic        ready;
    logic        port_fresh;
    logic        port_valid;
    logic        port_user;
    logic        port_last;
    logic [95:0] port_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else if (ready) begin
            port_valid <= s_axis_tvalid;
        end
    end

    // The payload loads only with a beat, so its flops stay still while idle
    always_ff @(posedge clk) begin
        if (ready && s_axis_tvalid) begin
            port_user <= s_axis_tuser;
            port_last <= s_axis_tlast;
            port_data <= s_axis_tdata;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_fresh <= 1'b0;
        end else if (ready || port_fresh) begin
            port_fresh <= ready;
        end
    end

    assign s_axis_tready = ready & rst_n;

    // Beat buffer
    // A shift register with the head in entry 0. Three entries cover the
    // beat in the port register and the one accepted in the cycle after the
    // ready falls.
    logic [95:0] buffer_data [3];
    logic [2:0]  buffer_user;
    logic [2:0]  buffer_last;
    logic [1:0]  buffer_count;
    logic        push;
    logic        pop;
    logic [1:0]  count_after_pop;
    logic [1:0]  count_next;
    logic        head_valid;
    logic        head_user;
    logic        head_last;

    assign push = port_fresh & port_valid;
    assign count_after_pop = buffer_count - {1'b0, pop};
    assign count_next = count_after_pop + {1'b0, push};
    assign head_valid = buffer_count != 2'd0;
    assign head_user = buffer_user[0];
    assign head_last = buffer_last[0];

    always_ff @(posedge stage_clk) begin
        if (!rst_n) begin
            buffer_count <= 2'd0;
        end else if (push || pop) begin
            buffer_count <= count_next;
        end
    end

    for (genvar entry = 0; entry < 3; entry++) begin : g_buffer
        logic take_port;
        logic shift;

        assign take_port = push && (count_after_pop == 2'(entry));
        if (entry < 2) begin : g_shift
            assign shift = pop && (buffer_count > 2'(entry + 1));
        end else begin : g_last
            assign shift = 1'b0;
        end

        always_ff @(posedge stage_clk) begin
            if (take_port) begin
                buffer_data[entry] <= port_data;
                buffer_user[entry] <= port_user;
                buffer_last[entry] <= port_last;
            end else if (shift) begin
                buffer_data[entry] <= buffer_data[(entry + 1) % 3];
                buffer_user[entry] <= buffer_user[(entry + 1) % 3];
                buffer_last[entry] <= buffer_last[(entry + 1) % 3];
            end
        end
    end

    always_ff @(posedge stage_clk) begin
        if (rst_n && push) begin
            assert (count_after_pop != 2'd3) else $error("beat buffer overflow");
        end
    end

    // Sequencer state
    logic [1:0]  row_kind;
    logic [8:0]  beat;
    logic        row_input;
    logic        row_output;
    logic [11:0] in_row;
    logic [11:0] out_row;
    logic        out_first;
    logic        out_last;
    logic        pending;
    logic [11:0] pending_row;
    logic        pending_first;
    logic        pending_last;
    logic        in_frame;
    logic        padding;
    logic        hunting;

    // Slot decision
    logic at_row_start;
    logic at_row_end;
    logic in_row_last;
    logic start_allowed;
    logic frame_start;
    logic column_input;
    logic column_ready;
    logic take_beat;
    logic early_user;
    logic early_last;
    logic missing_last;
    logic beat_error;
    logic drop_beat;
    logic issue;

    assign at_row_start = beat == 9'd0;
    assign at_row_end = beat == last_beat;
    assign in_row_last = in_row == last_row;
    assign start_allowed = head_valid & head_user & run & ~stop_req & ~in_frame;
    assign frame_start = at_row_start & (row_kind != KindInput) & start_allowed;

    always_comb begin
        if (at_row_start) begin
            column_input = (row_kind == KindInput) | start_allowed;
            column_ready = (row_kind == KindDrain) | start_allowed
                         | ((row_kind == KindInput) & (padding | head_valid));
        end else begin
            column_input = row_input;
            column_ready = ~row_input | padding | head_valid;
        end
    end

    assign take_beat = column_ready & column_input & ~padding & head_valid & (~head_user | frame_start);
    assign early_user = column_ready & column_input & ~padding & head_valid & head_user & ~frame_start;
    assign early_last = take_beat & head_last & ~at_row_end;
    assign missing_last = take_beat & ~head_last & at_row_end;
    assign beat_error = early_user | early_last | missing_last;

    // A stray beat is dropped whether or not the pipeline moves
    assign drop_beat = ~in_frame & head_valid & ~head_user & run;
    assign pop = (advance & take_beat) | drop_beat;
    assign issue = column_ready | pending;

    // Slot control
    always_ff @(posedge stage_clk) begin
        if (!rst_n || core_init) begin
            slot_column <= 1'b0;
            slot_input <= 1'b0;
            slot_output <= 1'b0;
        end else if (advance) begin
            slot_column <= column_ready;
            slot_input <= column_ready & column_input;
            slot_output <= pending | (column_ready & row_output & ~at_row_start);
        end
    end

    // Slot payload
    always_ff @(posedge stage_clk) begin
        if (advance && issue) begin
            slot_beat <= beat;
            slot_solo <= at_row_end & odd_beats;
            slot_abort <= column_ready & beat_error;
            slot_last_beat <= pending;
            slot_first_beat <= ~pending & (beat == 9'd1);
            if (pending) begin
                slot_out_row <= pending_row;
                slot_out_beat <= last_beat;
                slot_first_row <= pending_first;
                slot_last_row <= pending_last;
            end else begin
                slot_out_row <= out_row;
                slot_out_beat <= beat - 9'd1;
                slot_first_row <= out_first;
                slot_last_row <= out_last;
            end
        end
    end

    always_ff @(posedge stage_clk) begin
        if (advance && column_ready && column_input) begin
            slot_pixels <= take_beat ? buffer_data[0] : 96'd0;
        end
    end

    // Row and frame state
    // The next row is known at the end of each row. A drain row takes the
    // next frame's row 0 in step only if its TUSER beat waits at the start.
    always_ff @(posedge stage_clk) begin
        if (!rst_n || core_init) begin
            row_kind <= KindIdle;
            beat <= 9'd0;
            row_input <= 1'b0;
            row_output <= 1'b0;
            in_row <= 12'd0;
            out_row <= 12'd0;
            out_first <= 1'b0;
            out_last <= 1'b0;
            pending <= 1'b0;
            pending_row <= 12'd0;
            pending_first <= 1'b0;
            pending_last <= 1'b0;
            in_frame <= 1'b0;
            padding <= 1'b0;
            hunting <= 1'b0;
        end else if (advance || drop_beat) begin
            if (advance && pending) begin
                pending <= 1'b0;
            end
            if (advance && column_ready) begin
                if (at_row_start) begin
                    row_input <= column_input;
                end
                if (frame_start) begin
                    in_frame <= 1'b1;
                    hunting <= 1'b0;
                    in_row <= 12'd0;
                end
                if (beat_error) begin
                    padding <= 1'b1;
                end
                if (early_last || missing_last) begin
                    hunting <= 1'b1;
                end
                if (at_row_end) begin
                    beat <= 9'd0;
                    pending <= row_output;
                    pending_row <= out_row;
                    pending_first <= out_first;
                    pending_last <= out_last;
                    row_output <= column_input;
                    out_row <= in_row;
                    out_first <= in_row == 12'd0;
                    out_last <= in_row_last;
                    if (!column_input) begin
                        row_kind <= KindIdle;
                    end else if (in_row_last) begin
                        row_kind <= KindDrain;
                        in_frame <= 1'b0;
                        padding <= 1'b0;
                    end else begin
                        row_kind <= KindInput;
                        in_row <= in_row + 12'd1;
                    end
                end else begin
                    beat <= beat + 9'd1;
                end
            end
        end
    end

    // Framing error event
    // After an early or missing TLAST the stray beats up to the next TUSER
    // belong to that error. Any other stray beat is an error of its own.
    always_ff @(posedge stage_clk) begin
        if (!rst_n) begin
            frame_error <= 1'b0;
        end else if (frame_error || advance || drop_beat) begin
            frame_error <= (advance & column_ready & beat_error) | (drop_beat & ~hunting);
        end
    end

    // Ready
    // Counted as if a beat arrived in every ready cycle, so the buffer can
    // never overflow and TVALID stays out of this path.
    logic [2:0] committed;

    assign committed = {1'b0, count_next} + {2'b0, ready};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= run & (in_frame | ~stop_req) & (committed <= 3'd2);
        end
    end

    assign input_idle = ~in_frame & (row_kind == KindIdle) & at_row_start & ~pending;

    // A beat at the port, in the port register or in the buffer
    assign input_waiting = (s_axis_tvalid & ready) | push | head_valid;

endmodule
