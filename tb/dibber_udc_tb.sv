// Dibber-UDC top-level testbench, self-checking against the reference model
module dibber_udc_tb;

  import udc_model_pkg::*;
  import udc_tb_pkg::*;

  // Register map
  localparam int REG_CTRL         = 'h000;
  localparam int REG_STATUS       = 'h004;
  localparam int REG_IRQ_STATUS   = 'h008;
  localparam int REG_IRQ_ENABLE   = 'h00c;
  localparam int REG_FRAME_SIZE   = 'h010;
  localparam int REG_THRESHOLD    = 'h014;
  localparam int REG_FIELD_CENTRE = 'h018;
  localparam int REG_TILE_PHASE   = 'h01c;
  localparam int REG_BLEND        = 'h020;
  localparam int REG_HL_COUNT     = 'h024;
  localparam int REG_FRAME_COUNT  = 'h028;
  localparam int REG_ID           = 'h02c;

  localparam int STATUS_ACTIVE       = 1;
  localparam int STATUS_CORE_RESET   = 2;
  localparam int STATUS_CONFIG_ERROR = 4;

  localparam int IRQ_FRAME_DONE  = 1;
  localparam int IRQ_FRAME_ERROR = 2;
  localparam int IRQ_HL_OVERFLOW = 4;

  localparam int ID_BASE = 'h5544_c000;

  // Clocks, resets and ports

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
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
  logic        m_axis_tready = 1'b0;

  logic [13:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [13:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dibber_udc dut (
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
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks: clk_reg at twice the period, rising with every other clk_core rise

  real period_ns = 0.709;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk_core = 1'b1;
      clk_reg = ~clk_reg;
      #(high_ps / 1000.0);
      clk_core = 1'b0;
    end
  end

  // DUT outputs as they stand before each rising edge. Every output changes
  // only on a rising edge, so the falling edge of clk_core sees the values
  // that the next rising edge of either clock takes, whatever order the
  // simulator runs its processes in at that edge.
  logic        seen_s_ready = 1'b0;
  logic [95:0] seen_m_data = '0;
  logic        seen_m_user = 1'b0;
  logic        seen_m_last = 1'b0;
  logic        seen_m_valid = 1'b0;
  logic        seen_awready = 1'b0;
  logic        seen_wready = 1'b0;
  logic [1:0]  seen_bresp = '0;
  logic        seen_bvalid = 1'b0;
  logic        seen_arready = 1'b0;
  logic [31:0] seen_rdata = '0;
  logic [1:0]  seen_rresp = '0;
  logic        seen_rvalid = 1'b0;
  logic        seen_irq = 1'b0;
  logic        seen_rst_core_n = 1'b0;
  logic        seen_rst_reg_n = 1'b0;

  always @(negedge clk_core) begin
    seen_s_ready = s_axis_tready;
    seen_m_data = m_axis_tdata;
    seen_m_user = m_axis_tuser;
    seen_m_last = m_axis_tlast;
    seen_m_valid = m_axis_tvalid;
    seen_awready = s_axil_awready;
    seen_wready = s_axil_wready;
    seen_bresp = s_axil_bresp;
    seen_bvalid = s_axil_bvalid;
    seen_arready = s_axil_arready;
    seen_rdata = s_axil_rdata;
    seen_rresp = s_axil_rresp;
    seen_rvalid = s_axil_rvalid;
    seen_irq = irq;
    seen_rst_core_n = rst_core_n;
    if (!clk_reg) seen_rst_reg_n = rst_reg_n;
  end

  longint core_cycle = 0;
  longint reg_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // The bench drives its inputs a little after each rising edge, so the
  // design takes them at the next edge whatever the process order
  real drive_delay = 0.05;

  task automatic core_edge();
    @(posedge clk_core);
    #(drive_delay);
  endtask

  task automatic reg_edge();
    @(posedge clk_reg);
    #(drive_delay);
  endtask

  // Checking state

  udc_model    model = new();
  udc_config_t cfg;
  string       test_name = "workload";
  int          failures = 0;
  int          lanes = 8;
  int          expected_lanes = 8;
  longint      watchdog_limit = 400_000;

  function automatic void fail(string message);
    failures++;
    $error("cycle %0d: %s", core_cycle, message);
  endfunction

  // Output mismatches are reported for the first few beats, then counted
  int beat_mismatches = 0;

  function automatic void fail_beat(string message);
    beat_mismatches++;
    if (beat_mismatches <= 10) fail(message);
    else failures++;
  endfunction

  // Watchdog
  always @(posedge clk_core) begin
    if (core_cycle > watchdog_limit) begin
      fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Reset bookkeeping. Outputs are judged only once the own domain's reset
  // has acted. Through the two-stage synchronizer and a registered output, a
  // reset taken at three rising edges in a row has reached every output.
  bit core_armed = 0;
  bit reg_armed = 0;
  int core_reset_edges = 0;
  int reg_reset_edges = 0;

  // Gaps on the streams draw from their own generators, so the frames of a
  // run do not depend on the design's timing
  int unsigned source_gap_state = 32'h1234_5678;
  int unsigned sink_gap_state = 32'h8765_4321;

  function automatic int percent(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % 100) + 1;
  endfunction

  // Pixel source

  localparam int SOURCE_FULL = 0;
  localparam int SOURCE_HALF = 1;
  localparam int SOURCE_RANDOM = 2;

  udc_beat_t source_queue [$];
  int        source_mode = SOURCE_FULL;
  int        source_gap_percent = 0;
  bit        source_hold = 0;
  bit        source_phase = 0;
  longint    accept_cycles [$];
  bit        track_latency = 0;
  longint    accepted_beats = 0;
  longint    first_accept = -1;
  longint    last_accept = -1;
  longint    stall_cycles = 0;
  bit        watch_stalls = 0;

  always @(posedge clk_core) begin : source
    bit offer;
    #(drive_delay);
    if (s_axis_tvalid && seen_s_ready && rst_core_n) begin
      void'(source_queue.pop_front());
      accepted_beats++;
      if (first_accept < 0) first_accept = core_cycle;
      last_accept = core_cycle;
      if (track_latency) accept_cycles.push_back(core_cycle);
    end
    if (watch_stalls && s_axis_tvalid && !seen_s_ready && first_accept >= 0) stall_cycles++;

    if (!rst_core_n) begin
      source_queue.delete();
      s_axis_tvalid <= 1'b0;
    end else if (!(s_axis_tvalid && !seen_s_ready)) begin
      source_phase = !source_phase;
      case (source_mode)
        SOURCE_HALF:   offer = source_phase;
        SOURCE_RANDOM: offer = percent(source_gap_state) > source_gap_percent;
        default:       offer = 1'b1;
      endcase
      if (offer && !source_hold && source_queue.size() > 0) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= source_queue[0].data;
        s_axis_tuser  <= source_queue[0].user;
        s_axis_tlast  <= source_queue[0].last;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // Pixel sink and scoreboard

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_FETCH = 2;
  localparam int SINK_FRAME_END = 3;
  localparam int SINK_SLOW_END = 4;

  int     sink_mode = SINK_READY;
  int     sink_gap_percent = 0;
  longint output_beats = 0;
  longint output_frames = 0;
  int     output_beat = 0;
  longint offer_cycle = 0;
  bit     offer_pending = 0;
  longint worst_latency = 0;
  int     latency_limit = 0;
  bit     check_latency = 0;
  longint unexpected_beats = 0;
  int     fetch_phase = 0;
  bit     fetch_stalled = 0;
  int     end_hold_cycles = 0;
  int     end_hold_length = 2;
  int     end_hold_depth = -1;
  longint first_output = -1;
  longint last_output = -1;

  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic [97:0] previous_beat = '0;

  function automatic string pixel_text(logic [95:0] data);
    return $sformatf("(%0d %0d %0d | %0d %0d %0d)", data[15:0], data[31:16], data[47:32],
                     data[63:48], data[79:64], data[95:80]);
  endfunction

  always @(posedge clk_core) begin : sink
    udc_expected_t want;
    longint latency;
    bit low;
    int depth;
    #(drive_delay);
    // Handshake rules while the output is held
    if (core_armed && rst_core_n && previous_valid && !previous_ready) begin
      if (!seen_m_valid)
        fail("m_axis_tvalid fell before its beat was taken");
      else if ({seen_m_data, seen_m_user, seen_m_last} !== previous_beat)
        fail("m_axis beat changed while held");
    end
    if (core_armed && core_reset_edges >= 3) begin
      if (seen_m_valid) fail("m_axis_tvalid high in core reset");
      if (seen_s_ready) fail("s_axis_tready high in core reset");
    end
    core_reset_edges = seen_rst_core_n ? 0 : core_reset_edges + 1;

    if (core_armed && seen_m_valid && !offer_pending) offer_cycle = core_cycle;

    if (core_armed && seen_m_valid && m_axis_tready) begin
      if (model.expected.size() == 0) begin
        unexpected_beats++;
        fail_beat($sformatf("output beat %0d with no beat expected: %s user %0b last %0b", output_beats,
                       pixel_text(seen_m_data), seen_m_user, seen_m_last));
      end else begin
        want = model.expected.pop_front();
        if (seen_m_data !== want.beat.data || seen_m_user !== want.beat.user || seen_m_last !== want.beat.last)
          fail_beat($sformatf("output frame %0d row %0d beat %0d (x %0d): got %s user %0b last %0b, expected %s user %0b last %0b",
                         want.frame, want.row, want.column, 2 * want.column, pixel_text(seen_m_data),
                         seen_m_user, seen_m_last, pixel_text(want.beat.data), want.beat.user, want.beat.last));
        if (track_latency && accept_cycles.size() > 0) begin
          latency = offer_cycle - accept_cycles.pop_front();
          if (latency > worst_latency) worst_latency = latency;
          if (check_latency && latency > latency_limit)
            fail($sformatf("latency %0d cycles at frame %0d row %0d beat %0d, limit %0d", latency,
                           want.frame, want.row, want.column, latency_limit));
        end
        end_hold_cycles = 0;
        if (first_output < 0) first_output = core_cycle;
        last_output = core_cycle;
        output_beat = want.beat.last ? 0 : want.column + 1;
        if (want.beat.last) fetch_phase = (fetch_phase + 1) % 8;
        if (want.frame_end) output_frames++;
      end
      output_beats++;
    end

    offer_pending = seen_m_valid && !m_axis_tready && rst_core_n;
    previous_valid <= seen_m_valid;
    previous_ready <= m_axis_tready;
    previous_beat <= {seen_m_data, seen_m_user, seen_m_last};

    // Next cycle's ready
    case (sink_mode)
      SINK_RANDOM: m_axis_tready <= percent(sink_gap_state) > sink_gap_percent;
      SINK_FETCH: begin
        // Low once for the beat at each eighth position, the phase moving each row
        low = 0;
        if (output_beat % 8 == fetch_phase && !fetch_stalled) begin
          low = 1;
          fetch_stalled = 1;
        end else if (output_beat % 8 != fetch_phase) begin
          fetch_stalled = 0;
        end
        m_axis_tready <= !low && percent(sink_gap_state) > sink_gap_percent;
      end
      SINK_FRAME_END: begin
        // Held two cycles on the second- or third-last beat of each frame,
        // by turns, so that the frame's end queues up behind it, unless a
        // case sets its own beat and length
        depth = end_hold_depth >= 0 ? end_hold_depth : 1 + int'(output_frames % 2);
        low = model.expected.size() > depth && model.expected[depth].frame_end && end_hold_cycles < end_hold_length;
        if (low && seen_m_valid) end_hold_cycles++;
        m_axis_tready <= !low;
      end
      SINK_SLOW_END: begin
        // One beat in eight cycles over the last eight beats of each frame
        low = 0;
        for (int j = 0; j < 8 && j < model.expected.size(); j++)
          if (model.expected[j].frame_end) low = core_cycle % 8 != 0;
        m_axis_tready <= !low;
      end
      default: m_axis_tready <= 1'b1;
    endcase
  end

  always @(posedge clk_reg) begin
    #(drive_delay);
    if (reg_armed && reg_reset_edges >= 3 && (seen_awready || seen_wready || seen_arready))
      fail("AXI4-Lite ready high in register reset");
    reg_reset_edges = seen_rst_reg_n ? 0 : reg_reset_edges + 1;
  end

  // Interrupt output against the registers, at quiet moments
  function automatic void check_irq_level(int status, int enable);
    if (seen_irq !== ((status & enable) != 0))
      fail($sformatf("irq is %0b with IRQ_STATUS %0h and IRQ_ENABLE %0h", seen_irq, status, enable));
  endfunction

  // AXI4-Lite master. A register reset ends the access with no response.

  longint last_write_cycle = 0;
  longint last_response_cycle = 0;
  longint last_read_cycle = 0;

  task automatic axil_write(input int address, input int data, input int strobes, output int resp,
                            input int aw_delay = 0, input int w_delay = 0);
    bit aw_done = 0;
    bit w_done = 0;
    bit both_taken = 0;
    int cycle = 0;
    resp = -1;
    s_axil_bready <= 1'b1;
    forever begin
      if (!aw_done && cycle == aw_delay) begin
        s_axil_awaddr <= 14'(address);
        s_axil_awvalid <= 1'b1;
      end
      if (!w_done && cycle == w_delay) begin
        s_axil_wdata <= data;
        s_axil_wstrb <= 4'(strobes);
        s_axil_wvalid <= 1'b1;
      end
      reg_edge();
      cycle++;
      if (!rst_reg_n) begin
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        s_axil_bready <= 1'b0;
        return;
      end
      if (s_axil_awvalid && seen_awready) begin
        aw_done = 1;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && seen_wready) begin
        w_done = 1;
        s_axil_wvalid <= 1'b0;
      end
      if (aw_done && w_done && !both_taken) begin
        both_taken = 1;
        last_write_cycle = reg_cycle;
      end
      if (seen_bvalid && s_axil_bready) begin
        if (!(aw_done && w_done)) fail("BVALID before the write was complete");
        resp = seen_bresp;
        last_response_cycle = reg_cycle;
        s_axil_bready <= 1'b0;
        return;
      end
    end
  endtask

  task automatic axil_read(input int address, output int data, output int resp, input int ar_delay = 0);
    resp = -1;
    data = 0;
    repeat (ar_delay) reg_edge();
    s_axil_araddr <= 14'(address);
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    forever begin
      reg_edge();
      if (!rst_reg_n) begin
        s_axil_arvalid <= 1'b0;
        s_axil_rready <= 1'b0;
        return;
      end
      if (s_axil_arvalid && seen_arready) begin
        s_axil_arvalid <= 1'b0;
        last_read_cycle = reg_cycle;
      end
      if (seen_rvalid && s_axil_rready) begin
        if (s_axil_arvalid) fail("RVALID before the read address was taken");
        data = seen_rdata;
        resp = seen_rresp;
        s_axil_rready <= 1'b0;
        return;
      end
    end
  endtask

  // Two reads back to back, the second address offered as soon as the first
  // is taken. Each address taken must be answered once, in order.
  task automatic axil_read_two(input int first, input int second, input int ready_delay, output int data [2],
                               output int resp [2]);
    int taken = 0;
    int answered = 0;
    data = '{0, 0};
    resp = '{-1, -1};
    s_axil_araddr <= 14'(first);
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= ready_delay == 0;
    for (int cycle = 1; cycle <= 64 && answered < 2; cycle++) begin
      reg_edge();
      if (s_axil_arvalid && seen_arready) begin
        taken++;
        if (taken == 1) s_axil_araddr <= 14'(second);
        else s_axil_arvalid <= 1'b0;
      end
      if (seen_rvalid && s_axil_rready) begin
        if (answered >= taken) fail("RVALID with no read address taken");
        data[answered] = seen_rdata;
        resp[answered] = seen_rresp;
        answered++;
      end
      s_axil_rready <= cycle >= ready_delay && answered < 2;
    end
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b0;
    if (answered < 2) fail($sformatf("two reads back to back: %0d addresses taken, %0d answered", taken, answered));
  endtask

  task automatic write_reg(input int address, input int data, input int strobes = 'hf);
    int resp;
    axil_write(address, data, strobes, resp);
    if (resp != RESP_OKAY) fail($sformatf("write of %03h answered %0d", address, resp));
  endtask

  task automatic read_reg(input int address, output int data);
    int resp;
    axil_read(address, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of %03h answered %0d", address, resp));
  endtask

  task automatic expect_reg(input int address, input int value, input string what);
    int data;
    read_reg(address, data);
    if (data != value) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
  endtask

  // Tables

  bit core_reset_held = 0;

  task automatic table_write(input int address, input int data, input int strobes = 'hf);
    int resp;
    int want = model.table_write(address, data, strobes, core_reset_held);
    axil_write(address, data, strobes, resp);
    if (resp != want) fail($sformatf("table write at %04h answered %0d, expected %0d", address, resp, want));
  endtask

  function automatic int random_triple(int low, int high);
    return random_range(low, high) | random_range(low, high) << 10 | random_range(low, high) << 20;
  endfunction

  task automatic load_tile(input int low, input int high);
    for (int entry = 0; entry < 1024; entry++) table_write(TILE_BASE + 4 * entry, random_triple(low, high));
  endtask

  task automatic load_kernels(input int quadrants, input int high);
    for (int q = 0; q < 4; q++)
      if (quadrants[q])
        for (int entry = 0; entry < 256; entry++)
          table_write(KERNEL_BASE + 4 * (q * 256 + entry), random_triple(0, high));
  endtask

  // Configuration

  function automatic udc_config_t make_config(int width, int height, int threshold, int centre_x, int centre_y,
                                               int weight);
    udc_config_t c;
    c.width = width;
    c.height = height;
    c.threshold = threshold;
    c.centre_x = centre_x;
    c.centre_y = centre_y;
    c.phase_x = random_range(0, 7);
    c.phase_y = random_range(0, 31);
    c.weight = weight;
    return c;
  endfunction

  task automatic write_config(input udc_config_t c);
    write_reg(REG_FRAME_SIZE, c.height << 16 | c.width);
    write_reg(REG_THRESHOLD, c.threshold);
    write_reg(REG_FIELD_CENTRE, c.centre_y << 16 | c.centre_x);
    write_reg(REG_TILE_PHASE, c.phase_y << 16 | c.phase_x);
    write_reg(REG_BLEND, c.weight);
  endtask

  // The model takes the configuration when the core starts
  task automatic start_core(input udc_config_t c);
    write_config(c);
    cfg = c;
    model.start(c);
    write_reg(REG_CTRL, 1);
  endtask

  task automatic wait_status(input int mask, input int value, input int limit, input string what);
    int data;
    for (int i = 0; i < limit; i++) begin
      read_reg(REG_STATUS, data);
      if ((data & mask) == value) return;
    end
    fail($sformatf("%s: STATUS still %08h", what, data));
  endtask

  task automatic stop_core();
    write_reg(REG_CTRL, 0);
    wait_status(STATUS_ACTIVE, 0, 200, "core stop");
    model.halt();
  endtask

  // Resets at their minimum length

  task automatic flush_streams();
    source_queue.delete();
    model.expected.delete();
    accept_cycles.delete();
    offer_pending = 0;
  endtask

  task automatic reset_reg(input int cycles = 8);
    reg_edge();
    rst_reg_n <= 1'b0;
    repeat (cycles) reg_edge();
    rst_reg_n <= 1'b1;
  endtask

  task automatic reset_both();
    reg_edge();
    rst_core_n <= 1'b0;
    rst_reg_n <= 1'b0;
    fork
      begin
        repeat (8) core_edge();
        rst_core_n <= 1'b1;
      end
      begin
        repeat (8) reg_edge();
        rst_reg_n <= 1'b1;
      end
    join
    flush_streams();
    model.halt();
  endtask

  // Bring-up after power-on: resets, ID, lane count
  task automatic power_on();
    int id;
    fork
      begin
        repeat (8) core_edge();
        rst_core_n <= 1'b1;
      end
      begin
        repeat (8) reg_edge();
        rst_reg_n <= 1'b1;
      end
    join
    repeat (4) reg_edge();
    core_armed = 1;
    reg_armed = 1;
    read_reg(REG_ID, id);
    if (id[31:4] != ID_BASE[31:4]) fail($sformatf("ID reads %08h", id));
    lanes = id[3:0];
    if (lanes != expected_lanes) fail($sformatf("ID gives %0d kernel lanes, expected %0d", lanes, expected_lanes));
    if (lanes < 1 || lanes > 8) lanes = 8;
  endtask

  // Frames

  task automatic send_beats(input udc_beat_t beats [$]);
    foreach (beats[i]) model.push(beats[i]);
    foreach (beats[i]) source_queue.push_back(beats[i]);
  endtask

  task automatic send_image(input udc_image image);
    udc_beat_t beats [$];
    image.append_beats(beats);
    send_beats(beats);
  endtask

  // Background below the threshold and bright single-pixel maxima
  function automatic udc_image quiet_image(int width, int height);
    udc_image image = new(width, height);
    image.fill_random(0, 3000);
    return image;
  endfunction

  task automatic wait_drained(input int limit = 200_000);
    longint deadline = core_cycle + limit;
    while ((source_queue.size() > 0 || model.expected.size() > 0) && core_cycle < deadline) core_edge();
    if (source_queue.size() > 0 || model.expected.size() > 0)
      fail($sformatf("%0d input and %0d output beats still due after %0d cycles", source_queue.size(),
                     model.expected.size(), limit));
    // Let the frame events cross to the register clock
    repeat (16) core_edge();
  endtask

  // Events against the model after the stream has drained. FRAME_COUNT
  // restarts with each register reset.
  longint frame_count_base = 0;

  task automatic check_events(input string what, input bit check_count = 1);
    int data;
    int status;
    int enable;
    read_reg(REG_FRAME_COUNT, data);
    if (data != ((output_frames - frame_count_base) & 'hffff))
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, data, (output_frames - frame_count_base) & 'hffff));
    if (check_count) begin
      read_reg(REG_HL_COUNT, data);
      if (data != model.hl_count) fail($sformatf("%s: HL_COUNT %0d, expected %0d", what, data, model.hl_count));
    end
    read_reg(REG_IRQ_STATUS, status);
    read_reg(REG_IRQ_ENABLE, enable);
    check_irq_level(status, enable);
  endtask

  task automatic expect_irq_status(input int value, input string what);
    int status;
    int enable;
    read_reg(REG_IRQ_STATUS, status);
    if (status != value) fail($sformatf("%s: IRQ_STATUS %0h, expected %0h", what, status, value));
    read_reg(REG_IRQ_ENABLE, enable);
    check_irq_level(status, enable);
  endtask

  // Most highlights on one correction row of a frame, against the engine's time for a row
  function automatic int row_cycles(int highlights);
    return highlights * ((16 + lanes - 1) / lanes) + 32;
  endfunction

  // ------------------------------------------------------------------
  // workload: back-to-back 1,024 x 32 frames, 256 highlights each

  // With top set, every highlight sits on rows 14 and 16, so each covers
  // correction row 0 of the next frame, whose build then has the least room
  function automatic udc_image workload_image(int count, bit top = 0);
    udc_image image = quiet_image(1024, 32);
    int pairs = (count + 1) / 2;
    int step = 128 / pairs;
    int row_a = top ? 14 : random_range(14, 16);
    int row_b = top ? 16 : row_a + 2 + random_range(0, 1);
    for (int k = 0; k < count; k++) begin
      int i = (k / 2) * step;
      if (k % 2 == 0) image.set_bright(1 + 8 * i + random_range(0, 2), row_a, 40000);
      else image.set_bright(5 + 8 * i + random_range(0, 1), row_b, 40000);
    end
    return image;
  endfunction

  task automatic run_workload();
    int frames = 4;
    int highlights = 256;
    int busiest = 0;
    int need;
    int budget;
    longint span;
    longint pixels_per_kcycle;
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("highlights=%d", highlights));
    if (frames < 3) frames = 3;

    power_on();
    cfg = make_config(1024, 32, 20000, 512, 16, 64);
    load_tile(96, 160);
    load_kernels('b1111, 31);
    start_core(cfg);

    for (int n = 0; n < frames; n++) begin
      send_image(workload_image(highlights, n % 2 == 1));
      if (model.finished[n].found != highlights)
        fail($sformatf("workload frame %0d has %0d highlights, not %0d", n, model.finished[n].found, highlights));
      if (model.finished[n].busiest_row > busiest) busiest = model.finished[n].busiest_row;
    end

    // The plan's stall rule decides whether the input may stall at all
    need = row_cycles(busiest);
    budget = 7 * cfg.width / 8;
    watch_stalls = 1;
    track_latency = 1;
    latency_limit = cfg.width / 2 + 24;
    check_latency = need <= budget;
    wait_drained(frames * 40000);
    watch_stalls = 0;

    span = last_accept - first_accept + 1;
    pixels_per_kcycle = 2 * accepted_beats * 1000 / span;
    $display("workload: %0d lanes, %0d frames, busiest correction row %0d highlights, %0d engine cycles against %0d",
             lanes, frames, busiest, need, budget);
    $display("workload: %0d beats in %0d cycles, %0d stall cycles", accepted_beats, span, stall_cycles);
    if (need <= budget && stall_cycles > 0)
      fail($sformatf("input stalled %0d cycles where the engine needs at most %0d of %0d cycles a row",
                     stall_cycles, need, budget));
    if (busiest * ((16 + lanes - 1) / lanes) > budget && stall_cycles == 0)
      fail($sformatf("no stall although the engine needs at least %0d of %0d cycles a row",
                     busiest * ((16 + lanes - 1) / lanes), budget));
    $display("FIGURE pixels_per_kcycle %0d", pixels_per_kcycle);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE stall_cycles %0d", stall_cycles);
    check_events("workload");
    expect_irq_status(IRQ_FRAME_DONE, "workload");
  endtask

  // ------------------------------------------------------------------
  // idle: enabled, clocks running, no valid

  task automatic run_idle();
    int data;
    longint ready_cycle = -1;
    power_on();
    cfg = make_config(1024, 32, 20000, 512, 16, 64);
    write_reg(REG_IRQ_ENABLE, 7);
    start_core(cfg);
    for (int i = 0; i < 400 && ready_cycle < 0; i++) begin
      core_edge();
      if (seen_s_ready) ready_cycle = core_cycle;
    end
    if (ready_cycle < 0) fail("s_axis_tready still low 400 cycles after ENABLE");
    for (int i = 0; i < 4000; i++) begin
      core_edge();
      if (seen_m_valid) fail("output offered with no input");
      if (!seen_s_ready) fail("s_axis_tready fell while idle");
      if (seen_irq) fail("irq while idle");
    end
    expect_reg(REG_STATUS, STATUS_ACTIVE, "idle");
    expect_reg(REG_CTRL, 1, "idle");
    expect_reg(REG_IRQ_STATUS, 0, "idle");
    expect_reg(REG_FRAME_COUNT, 0, "idle");
    expect_reg(REG_HL_COUNT, 0, "idle");
    expect_reg(REG_FRAME_SIZE, 32 << 16 | 1024, "idle");
    expect_reg(REG_ID, ID_BASE | expected_lanes, "idle");
  endtask

  // ------------------------------------------------------------------
  // halfrate: valid every other cycle, no highlights

  task automatic run_halfrate();
    power_on();
    cfg = make_config(1024, 32, 65535, 512, 16, 96);
    load_tile(64, 200);
    start_core(cfg);
    source_mode = SOURCE_HALF;
    for (int n = 0; n < 2; n++) begin
      udc_image image = new(1024, 32);
      image.fill_random(0, 65535);
      send_image(image);
      if (model.finished[n].found != 0) fail("halfrate frame with highlights");
    end
    wait_drained(150_000);
    check_events("halfrate");
  endtask

  // ------------------------------------------------------------------
  // backpressure: random gaps on both streams, ready low around the fetches and the frame ends,
  // and odd widths at full rate

  function automatic udc_image scattered_image(int width, int height, int count);
    udc_image image = quiet_image(width, height);
    for (int k = 0; k < count; k++) begin
      int x = random_range(1, (width - 2) / 3) * 3 - 2;
      int y = random_range(1, (height - 2) / 3) * 3 - 2;
      image.set_bright(x, y, 40000);
    end
    return image;
  endfunction

  // Back-to-back frames at full rate into a sink that is always ready. Where
  // the plan gives the engine time enough for every row, neither stream may
  // pause from the first beat of the case to its last.
  task automatic full_rate_frames(input int frames, input int highlights, input string what);
    longint beats_before = accepted_beats;
    longint outputs_before = output_beats;
    int first = model.finished.size();
    int busiest = 0;
    int need;
    int budget = 7 * cfg.width / 8;
    longint gaps;
    source_mode = SOURCE_FULL;
    sink_mode = SINK_READY;
    first_output = -1;
    for (int n = 0; n < frames; n++) send_image(scattered_image(cfg.width, cfg.height, highlights));
    for (int n = first; n < model.finished.size(); n++)
      if (model.finished[n].busiest_row > busiest) busiest = model.finished[n].busiest_row;
    need = row_cycles(busiest);

    wait (accepted_beats > beats_before);
    stall_cycles = 0;
    watch_stalls = 1;
    wait_drained();
    watch_stalls = 0;

    gaps = last_output - first_output + 1 - (output_beats - outputs_before);
    $display("%s at full rate: %0d input stall and %0d output gap cycles, engine needs %0d of %0d cycles a row",
             what, stall_cycles, gaps, need, budget);
    if (need <= budget && (stall_cycles > 0 || gaps > 0))
      fail($sformatf("%s: at full rate the input stalled %0d cycles and the output paused %0d cycles", what,
                     stall_cycles, gaps));
  endtask

  task automatic run_backpressure();
    power_on();
    cfg = make_config(96, 32, 20000, 40, 12, 128);
    load_tile(96, 160);
    load_kernels('b1111, 63);
    start_core(cfg);

    source_mode = SOURCE_RANDOM;
    source_gap_percent = 30;
    sink_mode = SINK_RANDOM;
    sink_gap_percent = 30;
    for (int n = 0; n < 3; n++) send_image(scattered_image(96, 32, 20));
    wait_drained();

    sink_mode = SINK_FETCH;
    sink_gap_percent = 10;
    for (int n = 0; n < 3; n++) send_image(scattered_image(96, 32, 20));
    wait_drained();
    check_events("backpressure, random");

    // Odd W/2 at full rate, then the fetch pattern on it
    stop_core();
    cfg = make_config(1022, 32, 20000, 500, 16, 128);
    start_core(cfg);
    full_rate_frames(2, 40, "W = 1,022");
    sink_mode = SINK_FETCH;
    sink_gap_percent = 0;
    send_image(scattered_image(1022, 32, 40));
    wait_drained();
    check_events("backpressure, W = 1,022");

    // W/2 mod 8 = 1, so each row ends on a group of one sample
    stop_core();
    cfg = make_config(1010, 32, 20000, 504, 16, 128);
    start_core(cfg);
    full_rate_frames(2, 40, "W = 1,010");
    check_events("backpressure, W = 1,010");

    // Back-to-back frames held around each frame's end
    stop_core();
    cfg = make_config(96, 32, 20000, 40, 12, 128);
    start_core(cfg);
    sink_mode = SINK_FRAME_END;
    for (int n = 0; n < 4; n++) send_image(scattered_image(96, 32, 20));
    wait_drained();
    check_events("backpressure, held at frame ends");
  endtask

  // ------------------------------------------------------------------
  // narrow: engine stalls, edge columns, quadrant edges, repeated samples

  function automatic udc_image grid_image(int width, int height, int step, int offset, int limit);
    udc_image image = quiet_image(width, height);
    int count = 0;
    for (int y = 1 + offset; y < height - 1 && count < limit; y += step)
      for (int x = 1 + offset; x < width - 1 && count < limit; x += step) begin
        image.set_bright(x, y, 40000);
        count++;
      end
    return image;
  endfunction

  // Highlights at x = 1, 2, W-3, W-2, on both sides of the centre, and a
  // column at one x so that consecutive records hit the same samples
  function automatic udc_image edge_image(int width, int height, int centre_x, int centre_y);
    udc_image image = quiet_image(width, height);
    int stack_x = width / 4 + 1;
    image.set_bright(1, 1, 40000);
    image.set_bright(2, 4, 40000);
    image.set_bright(width - 3, 1, 40000);
    image.set_bright(width - 2, 4, 40000);
    image.set_bright(1, height - 2, 40000);
    image.set_bright(width - 2, height - 2, 40000);
    image.set_bright(centre_x - 1, centre_y - 1, 40000);
    image.set_bright(centre_x, centre_y - 3, 40000);
    image.set_bright(centre_x - 1, centre_y + 1, 40000);
    image.set_bright(centre_x + 2, centre_y, 40000);
    for (int y = 8; y < height - 8; y += 2) image.set_bright(stack_x, y, 40000);
    return image;
  endfunction

  // One highlight in each of the last 24 columns but the edge one, on rows
  // two apart, so every lane meets the right edge in every step
  function automatic udc_image right_edge_image(int width, int height);
    udc_image image = quiet_image(width, height);
    for (int k = 0; k < 24 && 1 + 2 * k < height - 1; k++) image.set_bright(width - 2 - k, 1 + 2 * k, 40000);
    return image;
  endfunction

  task automatic run_narrow();
    power_on();
    cfg = make_config(64, 64, 20000, 32, 32, 80);
    load_tile(96, 160);
    load_kernels('b1111, 15);
    start_core(cfg);

    watch_stalls = 1;
    send_image(grid_image(64, 64, 4, 0, 256));
    send_image(grid_image(64, 64, 4, 1, 256));
    send_image(edge_image(64, 64, 32, 32));
    send_image(grid_image(64, 64, 3, 0, 256));
    send_image(quiet_image(64, 64));
    wait_drained();
    watch_stalls = 0;
    $display("narrow: %0d stall cycles in the 64-pixel stripe", stall_cycles);
    if (stall_cycles == 0) fail("the 64-pixel stripe with 256 highlights a row never stalled");
    check_events("narrow, 64 wide");

    stop_core();
    cfg = make_config(1024, 32, 20000, 512, 16, 80);
    start_core(cfg);
    send_image(edge_image(1024, 32, 512, 16));
    send_image(edge_image(1024, 32, 512, 16));
    send_image(quiet_image(1024, 32));
    wait_drained();
    check_events("narrow, 1,024 wide");

    stop_core();
    cfg = make_config(32, 32, 20000, 16, 16, 80);
    start_core(cfg);
    send_image(edge_image(32, 32, 16, 16));
    send_image(grid_image(32, 32, 2, 0, 256));
    send_image(quiet_image(32, 32));
    wait_drained();
    check_events("narrow, 32 wide");

    // W/2 = 23, odd and not a multiple of eight, so the right edge falls
    // inside a lane group
    stop_core();
    cfg = make_config(46, 64, 20000, 23, 32, 80);
    start_core(cfg);
    send_image(right_edge_image(46, 64));
    send_image(right_edge_image(46, 64));
    send_image(quiet_image(46, 64));
    wait_drained();
    check_events("narrow, 46 wide");
  endtask

  // ------------------------------------------------------------------
  // framing: each kind of framing error, each followed by clean frames

  task automatic run_framing();
    udc_beat_t beats [$];
    int errors;
    int row_beats;
    power_on();
    cfg = make_config(64, 32, 20000, 32, 16, 64);
    load_tile(96, 160);
    load_kernels('b1111, 31);
    write_reg(REG_IRQ_ENABLE, IRQ_FRAME_ERROR);
    start_core(cfg);
    row_beats = cfg.width / 2;

    send_image(scattered_image(64, 32, 12));
    send_image(scattered_image(64, 32, 12));

    // Early TLAST in row 5, then the rest of the frame, dropped
    beats.delete();
    scattered_image(64, 32, 12).append_beats(beats);
    beats[5 * row_beats + 10].last = 1;
    send_beats(beats);
    send_image(scattered_image(64, 32, 12));
    send_image(scattered_image(64, 32, 12));

    // Missing TLAST at the end of row 7
    beats.delete();
    scattered_image(64, 32, 12).append_beats(beats);
    beats[8 * row_beats - 1].last = 0;
    send_beats(beats);
    send_image(scattered_image(64, 32, 12));

    // TUSER inside a frame: that beat starts the next frame
    beats.delete();
    scattered_image(64, 32, 12).append_beats(beats);
    beats = beats[0 : 3 * row_beats + 3];
    scattered_image(64, 32, 12).append_beats(beats);
    send_beats(beats);
    send_image(scattered_image(64, 32, 12));

    // A broken frame right after a good one, with source gaps
    source_mode = SOURCE_RANDOM;
    source_gap_percent = 20;
    beats.delete();
    scattered_image(64, 32, 12).append_beats(beats);
    scattered_image(64, 32, 12).append_beats(beats);
    beats[32 * row_beats + 31 * row_beats + 2].last = 1;
    send_beats(beats);
    send_image(scattered_image(64, 32, 12));
    wait_drained();

    // Frames broken in their first row right after a good one, with no source
    // gap, so the good frame's last row is still going out: an early TLAST, a
    // missing TLAST and an early TUSER
    source_mode = SOURCE_FULL;
    for (int kind = 0; kind < 3; kind++) begin
      beats.delete();
      scattered_image(64, 32, 12).append_beats(beats);
      scattered_image(64, 32, 12).append_beats(beats);
      case (kind)
        0: beats[32 * row_beats + 9].last = 1;
        1: beats[33 * row_beats - 1].last = 0;
        default: begin
          beats = beats[0 : 32 * row_beats + 1];
          scattered_image(64, 32, 12).append_beats(beats);
        end
      endcase
      send_beats(beats);
      send_image(scattered_image(64, 32, 12));
    end

    wait_drained();
    $display("framing: %0d frames out, %0d framing errors so far", model.frames_done, model.frame_errors);
    check_events("framing");
    expect_irq_status(IRQ_FRAME_DONE | IRQ_FRAME_ERROR, "framing");
    write_reg(REG_IRQ_STATUS, IRQ_FRAME_ERROR);
    expect_irq_status(IRQ_FRAME_DONE, "framing, after W1C");

        // Beats without TUSER where a frame must start, last because the rest of
    // the run follows from it. They are dropped with no frame to pad, and
    // the first raises the framing error.
    errors = model.frame_errors;
    source_mode = SOURCE_FULL;
    beats.delete();
    scattered_image(64, 32, 12).append_beats(beats);
    beats = beats[1 : 5];
    send_beats(beats);
    if (model.frame_errors != errors + 1) fail("the model missed the stray beat");
    send_image(scattered_image(64, 32, 12));
    send_image(scattered_image(64, 32, 12));
    wait_drained();
    check_events("framing, stray beats");
    expect_irq_status(IRQ_FRAME_DONE | IRQ_FRAME_ERROR, "framing, stray beats");
  endtask

  // ------------------------------------------------------------------
  // registers

  typedef struct {
    int    address;
    int    reset;
    int    writable;
    string name;
  } register_t;

  register_t registers [$];

  function automatic void list_registers();
    registers = '{
      '{REG_CTRL,         0,            'h0000_0001, "CTRL"},
      '{REG_STATUS,       0,            0,           "STATUS"},
      '{REG_IRQ_STATUS,   0,            0,           "IRQ_STATUS"},
      '{REG_IRQ_ENABLE,   0,            'h0000_0007, "IRQ_ENABLE"},
      '{REG_FRAME_SIZE,   'h0300_0400,  'h0ffe_07fe, "FRAME_SIZE"},
      '{REG_THRESHOLD,    0,            'h0000_ffff, "THRESHOLD"},
      '{REG_FIELD_CENTRE, 0,            'h0fff_03ff, "FIELD_CENTRE"},
      '{REG_TILE_PHASE,   0,            'h001f_0007, "TILE_PHASE"},
      '{REG_BLEND,        0,            'h0000_00ff, "BLEND"},
      '{REG_HL_COUNT,     0,            0,           "HL_COUNT"},
      '{REG_FRAME_COUNT,  0,            0,           "FRAME_COUNT"},
      '{REG_ID,           ID_BASE | expected_lanes, 0, "ID"}
    };
  endfunction

  // Current register values as software sees them, CTRL aside
  int shadow [int];

  task automatic check_all_registers(input string what);
    foreach (registers[i])
      if (registers[i].address != REG_CTRL && registers[i].address != REG_STATUS)
        expect_reg(registers[i].address, shadow[registers[i].address], $sformatf("%s, %s", what, registers[i].name));
  endtask

  task automatic run_registers();
    int data;
    int resp;
    int read_resp;
    int old_value;
    longint write_cycle;
    longint read_cycle;
    bit seen_new;

    power_on();
    list_registers();

    // Reset values
    foreach (registers[i]) begin
      expect_reg(registers[i].address, registers[i].reset, {"reset value of ", registers[i].name});
      shadow[registers[i].address] = registers[i].reset;
    end
    if (seen_irq !== 1'b0) fail("irq high after reset");

    // Every writable bit, and read-only registers ignore writes
    foreach (registers[i]) begin
      if (registers[i].address == REG_CTRL || registers[i].address == REG_IRQ_STATUS) continue;
      write_reg(registers[i].address, 'hffff_ffff);
      if (registers[i].writable != 0) shadow[registers[i].address] = registers[i].writable;
      check_all_registers({"after writing ones to ", registers[i].name});
      write_reg(registers[i].address, 0);
      if (registers[i].writable != 0) shadow[registers[i].address] = 0;
    end
    check_all_registers("after writing zeros");

    // Byte strobes
    for (int strobes = 1; strobes < 16; strobes++) begin
      int value = 32'h0;
      int pattern = $urandom;
      write_reg(REG_FIELD_CENTRE, 0);
      write_reg(REG_FIELD_CENTRE, pattern, strobes);
      for (int b = 0; b < 4; b++) if (strobes[b]) value[8 * b +: 8] = pattern[8 * b +: 8];
      expect_reg(REG_FIELD_CENTRE, value & 'h0fff_03ff, $sformatf("FIELD_CENTRE with strobes %04b", strobes));
      write_reg(REG_FRAME_SIZE, 0);
      write_reg(REG_FRAME_SIZE, pattern, strobes);
      expect_reg(REG_FRAME_SIZE, value & 'h0ffe_07fe, $sformatf("FRAME_SIZE with strobes %04b", strobes));
    end
    write_reg(REG_FIELD_CENTRE, 0);
    shadow[REG_FIELD_CENTRE] = 0;
    write_reg(REG_FRAME_SIZE, 'h0300_0400);
    shadow[REG_FRAME_SIZE] = 'h0300_0400;

    // AW and W in either order, and bits 1:0 of the address ignored
    axil_write(REG_THRESHOLD, 'h1234, 'hf, resp, 0, 3);
    if (resp != RESP_OKAY) fail("write with W after AW failed");
    expect_reg(REG_THRESHOLD, 'h1234, "W after AW");
    axil_write(REG_THRESHOLD, 'h4321, 'hf, resp, 4, 0);
    if (resp != RESP_OKAY) fail("write with AW after W failed");
    expect_reg(REG_THRESHOLD, 'h4321, "AW after W");
    expect_reg(REG_THRESHOLD | 3, 'h4321, "address bits 1:0");
    write_reg(REG_THRESHOLD | 2, 'h00ab);
    expect_reg(REG_THRESHOLD, 'h00ab, "write with address bits 1:0 set");

    // A read beside a write of the same register, the read moved a cycle at a
    // time. A read taken before the write's data has arrived gets the old
    // value, one taken after the response the new one, and in between the
    // result may change once, from old to new. A read performed in the same
    // cycle as the write must still get the old value, so the change can not
    // come before the write is complete.
    seen_new = 0;
    for (int k = 0; k < 8; k++) begin
      int written = 'h5a00 + k;
      read_reg(REG_THRESHOLD, old_value);
      fork
        axil_write(REG_THRESHOLD, written, 'hf, resp, 2, 2);
        axil_read(REG_THRESHOLD, data, read_resp, k);
      join
      write_cycle = last_write_cycle;
      read_cycle = last_read_cycle;
      if (resp != RESP_OKAY || read_resp != RESP_OKAY) fail("read beside a write: error response");
      if (data != old_value && data != written)
        fail($sformatf("read beside a write: %04h, neither old %04h nor new %04h", data, old_value, written));
      else if (read_cycle <= write_cycle && data != old_value)
        fail($sformatf("read taken in register cycle %0d, with the write taken in %0d, got the new value",
                       read_cycle, write_cycle));
      else if (read_cycle > last_response_cycle && data != written)
        fail($sformatf("read taken in register cycle %0d, after the write's response in %0d, got the old value",
                       read_cycle, last_response_cycle));
      else if (seen_new && data != written)
        fail("a later read beside a write got the old value after an earlier one got the new");
      if (data == written) seen_new = 1;
    end
    if (!seen_new) fail("no read beside a write saw the new value");
    write_reg(REG_THRESHOLD, 0);

    // Back-to-back reads, with RREADY late by 0 to 4 cycles
    write_reg(REG_BLEND, 'h5c);
    for (int delay = 0; delay < 5; delay++) begin
      int pair_data [2];
      int pair_resp [2];
      axil_read_two(REG_BLEND, REG_ID, delay, pair_data, pair_resp);
      if (pair_resp[0] != RESP_OKAY || pair_data[0] != 'h5c || pair_resp[1] != RESP_OKAY
          || pair_data[1] != (ID_BASE | expected_lanes))
        fail($sformatf("back-to-back reads, RREADY %0d late: %08h (%0d) and %08h (%0d)", delay, pair_data[0],
                       pair_resp[0], pair_data[1], pair_resp[1]));
    end
    write_reg(REG_BLEND, 0);

    // Responses of the table windows and of unused addresses
    foreach (registers[i]) shadow[registers[i].address] = registers[i].reset;
    shadow[REG_THRESHOLD] = 0;
    for (int k = 0; k < 8; k++) begin
      int address;
      case (k)
        0: address = 'h030;
        1: address = 'hffc;
        2: address = 'h3000;
        3: address = 'h3ffc;
        4: address = 'h0400;
        5: address = 'h0800 + 4 * random_range(0, 255);
        6: address = TILE_BASE + 4 * random_range(0, 1023);
        default: address = KERNEL_BASE + 4 * random_range(0, 1023);
      endcase
      axil_read(address, data, resp);
      if (resp != RESP_SLVERR || data != 0)
        fail($sformatf("read of %04h answered %0d with %08h, expected SLVERR and 0", address, resp, data));
      if (address < TILE_BASE || address >= KERNEL_BASE + 'h1000) begin
        axil_write(address, 'hffff_ffff, 'hf, resp);
        if (resp != RESP_SLVERR) fail($sformatf("write to %04h answered %0d, expected SLVERR", address, resp));
      end
    end
    check_all_registers("after accesses to unused addresses");

    // Tables: whole load, then partial strobes that must write nothing
    load_tile(96, 160);
    load_kernels('b1111, 31);
    for (int k = 0; k < 16; k++) begin
      int strobes = random_range(0, 14);
      int address = (k < 8 ? TILE_BASE : KERNEL_BASE) + 4 * (random_range(0, 255) * 4 + 3);
      table_write(address, random_triple(0, 1023), strobes);
    end

    // A table write while the core domain is held in reset
    core_edge();
    rst_core_n <= 1'b0;
    core_reset_held = 1;
    repeat (24) core_edge();
    expect_reg(REG_STATUS, STATUS_CORE_RESET, "core held in reset");
    table_write(TILE_BASE + 4 * 1, random_triple(0, 1023));
    table_write(TILE_BASE + 4 * 3, random_triple(0, 1023));
    table_write(KERNEL_BASE + 4 * 7, random_triple(0, 1023));
    expect_reg(REG_STATUS, STATUS_CORE_RESET, "core held in reset");
    core_edge();
    rst_core_n <= 1'b1;
    repeat (8) core_edge();
    core_reset_held = 0;
    expect_reg(REG_STATUS, 0, "core out of reset");

    // Geometry range
    write_reg(REG_FRAME_SIZE, 32 << 16 | 30);
    write_reg(REG_CTRL, 1);
    expect_reg(REG_STATUS, STATUS_CONFIG_ERROR, "width 30");
    write_reg(REG_FRAME_SIZE, 4096 << 16 | 64);
    expect_reg(REG_FRAME_SIZE, 64, "height 4,096 does not fit");
    expect_reg(REG_STATUS, STATUS_CONFIG_ERROR, "height 0");
    write_reg(REG_FRAME_SIZE, 30 << 16 | 64);
    expect_reg(REG_STATUS, STATUS_CONFIG_ERROR, "height 30");
    write_reg(REG_FRAME_SIZE, 32 << 16 | 1026);
    expect_reg(REG_STATUS, STATUS_CONFIG_ERROR, "width 1,026");
    if (seen_s_ready) fail("s_axis_tready high with the geometry out of range");
    write_reg(REG_CTRL, 0);
    expect_reg(REG_STATUS, 0, "ENABLE cleared");
    write_reg(REG_FRAME_SIZE, 4094 << 16 | 1024);
    write_reg(REG_CTRL, 1);
    wait_status(STATUS_ACTIVE | STATUS_CONFIG_ERROR, STATUS_ACTIVE, 20, "1,024 x 4,094 starts");
    stop_core();

    // W1C against a frame-done event at every offset around it
    run_w1c_sweep();

    // ID and the tables after all of the above
    expect_reg(REG_ID, ID_BASE | expected_lanes, "ID");
  endtask

  task automatic run_w1c_sweep();
    int status;
    int set_count = 0;
    int clear_count = 0;
    cfg = make_config(32, 32, 20000, 16, 16, 64);
    write_reg(REG_IRQ_ENABLE, IRQ_FRAME_DONE);
    start_core(cfg);
    send_image(scattered_image(32, 32, 6));
    wait_drained();
    for (int offset = 0; offset < 20; offset++) begin
      longint frames_before = output_frames;
      bit irq_seen = 0;
      write_reg(REG_IRQ_STATUS, 7);
      read_reg(REG_IRQ_STATUS, status);
      if (status != 0) fail($sformatf("IRQ_STATUS %0h after W1C", status));
      send_image(scattered_image(32, 32, 6));
      wait (model.expected.size() <= 8);
      fork
        begin
          repeat (offset) reg_edge();
          write_reg(REG_IRQ_STATUS, IRQ_FRAME_DONE);
        end
        begin
          repeat (offset + 20) begin
            reg_edge();
            if (seen_irq) irq_seen = 1;
          end
        end
      join
      if (output_frames != frames_before + 1) fail("the W1C sweep frame has not ended");
      repeat (4) reg_edge();
      read_reg(REG_IRQ_STATUS, status);
      if (status[0]) set_count++;
      else clear_count++;
      if (!status[0] && !irq_seen)
        fail($sformatf("frame-done event lost against a W1C issued %0d register cycles after the eighth-last beat", offset));
      if (seen_irq !== status[0]) fail("irq does not follow FRAME_DONE");
    end
    if (set_count == 0 || clear_count == 0)
      fail($sformatf("the W1C sweep did not bracket the event (%0d set, %0d cleared)", set_count, clear_count));
    check_events("W1C sweep");
  endtask

  // ------------------------------------------------------------------
  // tables: loads between frames, while stopped, during the start-up clear, late kernel writes,
  // reconfiguration, restarts at a frame's end

  // Quadrant of the first record in the list that corrects the next frame
  function automatic int first_quadrant();
    int x;
    int y;
    if (model.list_in_use.size() == 0) return 0;
    x = record_x(model.list_in_use[0]);
    y = record_y(model.list_in_use[0]);
    return (x >= cfg.centre_x ? 1 : 0) + (y >= cfg.centre_y ? 2 : 0);
  endfunction

  task automatic run_tables();
    udc_beat_t beats [$];
    udc_beat_t part [$];
    udc_config_t next;
    int row_beats;
    power_on();
    cfg = make_config(64, 32, 20000, 30, 14, 96);
    load_tile(96, 160);
    load_kernels('b1111, 31);
    start_core(cfg);
    write_reg(REG_IRQ_ENABLE, IRQ_FRAME_DONE);
    row_beats = cfg.width / 2;

    send_image(scattered_image(64, 32, 16));
    send_image(scattered_image(64, 32, 16));
    wait_drained();
    check_events("tables, first frames");

    // New tables with ENABLE high, after the frame-done event, row 0 of the next frame already built
    for (int k = 0; k < 128; k++) table_write(TILE_BASE + 4 * random_range(0, 1023), random_triple(96, 160));
    for (int k = 0; k < 1024; k++) table_write(KERNEL_BASE + 4 * k, random_triple(0, 63));
    send_image(scattered_image(64, 32, 16));
    wait_drained();
    check_events("tables, loaded between frames");

    // Disabled, loaded and enabled: the first frame has no correction
    stop_core();
    load_kernels('b1111, 63);
    start_core(cfg);
    send_image(scattered_image(64, 32, 16));
    send_image(scattered_image(64, 32, 16));
    wait_drained();
    check_events("tables, loaded while stopped");

    run_start_kernel_sweep();

    // Kernel half rows written once the next frame's first beats are in. In
    // the second round the frame before is still draining its last row.
    for (int round = 0; round < 2; round++) begin
      int q = first_quadrant();
      int split = 6 + 7 * round;
      if (round == 1) begin
        send_image(scattered_image(64, 32, 16));
        q = first_quadrant();
      end
      beats.delete();
      scattered_image(64, 32, 16).append_beats(beats);
      part = beats[0 : split - 1];
      foreach (part[i]) source_queue.push_back(part[i]);
      while (source_queue.size() > 0) core_edge();
      for (int u = 0; u < 16; u++)
        for (int t = 8 * round; t < 8 * round + 8; t++)
          table_write(KERNEL_BASE + 4 * (q * 256 + u * 16 + t), random_triple(0, 63));
      // The model takes the frame only now, with the new kernels
      foreach (beats[i]) model.push(beats[i]);
      part = beats[split : $];
      foreach (part[i]) source_queue.push_back(part[i]);
      wait_drained();
    end
    check_events("tables, late kernel writes");
    run_late_commit_sweep();

    // ENABLE cleared and set again mid-frame: the new values apply at the frame's end
    beats.delete();
    scattered_image(64, 32, 16).append_beats(beats);
    foreach (beats[i]) model.push(beats[i]);
    part = beats[0 : 12 * row_beats - 1];
    foreach (part[i]) source_queue.push_back(part[i]);
    while (source_queue.size() > 0) core_edge();
    write_reg(REG_CTRL, 0);
    next = make_config(96, 32, 18000, 50, 10, 200);
    write_config(next);
    write_reg(REG_CTRL, 1);
    part = beats[12 * row_beats : $];
    foreach (part[i]) source_queue.push_back(part[i]);
    cfg = next;
    model.start(next);
    send_image(scattered_image(96, 32, 16));
    send_image(scattered_image(96, 32, 16));
    wait_drained();
    check_events("tables, reconfigured mid-frame");

    run_restart_sweep();
  endtask

  // A kernel commit in the last eight beats of a frame, when row 0 of the
  // next frame is already built and its first group fetched behind the
  // frame's own samples. The committed half row is the one that scatters the
  // list's first record into row 0, so a group kept from before the commit
  // shows in the next frame. The sink takes one beat in eight cycles over the
  // last eight, and the commit goes out later in each round. The source holds
  // the next frame until the commit is answered, as the plan asks for a clean
  // change, because a commit after that frame's output row 0 has begun leaves
  // it a mix of old and new kernels.
  task automatic run_late_commit_sweep();
    udc_image image;
    int x;
    int y;
    int q;
    int address;
    sink_mode = SINK_SLOW_END;
    image = scattered_image(64, 32, 12);
    image.set_bright(7, 1, 40000);
    send_image(image);
    for (int round = 0; round < 4; round++) begin
      x = record_x(model.list_in_use[0]);
      y = record_y(model.list_in_use[0]);
      q = first_quadrant();
      address = KERNEL_BASE + 4 * (q * 256 + (8 - y / 2) * 16);
      if (y > 15) fail($sformatf("the first record (%0d, %0d) does not reach row 0", x, y));
      for (int t = 8; t < 15; t++) table_write(address + 4 * t, random_triple(0, 63));

      wait (model.expected.size() <= 8);
      repeat (12 * round) core_edge();
      table_write(address + 4 * 15, random_triple(0, 63));
      if (model.expected.size() == 0)
        fail($sformatf("late commit round %0d was answered after the frame's last beat", round));
      image = scattered_image(64, 32, 12);
      image.set_bright(7, 1, 40000);
      send_image(image);
    end
    wait_drained();
    sink_mode = SINK_READY;
    check_events("tables, kernel commits in the last eight beats");
  endtask

  // ENABLE cleared and set again in frames whose highlights make the next
  // frame's row 0 slow to build, so that its first groups are fetched around
  // the frame's end. The sink holds each frame's last beat a cycle longer
  // than in the frame before, which moves the restart across every stage of
  // those fetches. The restart must drop them, and every frame after a
  // restart gets no correction.
  function automatic udc_image top_image(int width, int height, int count);
    udc_image image = quiet_image(width, height);
    int placed = 0;
    for (int y = 1; y < 16 && placed < count; y += 3)
      for (int x = 1; x < width - 1 && placed < count; x += 3) begin
        image.set_bright(x, y, 40000);
        placed++;
      end
    return image;
  endfunction

  task automatic run_restart_sweep();
    int holds = 48;
    cfg = make_config(32, 32, 20000, 16, 16, 96);
    stop_core();
    start_core(cfg);
    sink_mode = SINK_FRAME_END;
    end_hold_depth = 0;
    for (int hold = 0; hold < holds; hold++) begin
      longint beats_before = accepted_beats;
      longint frames_before = output_frames;
      end_hold_length = hold;
      send_image(top_image(32, 32, 24));
      wait (accepted_beats > beats_before + 64);
      write_reg(REG_CTRL, 0);
      write_reg(REG_CTRL, 1);
      model.start(cfg);
      wait (output_frames > frames_before);
    end
    sink_mode = SINK_READY;
    end_hold_depth = -1;
    end_hold_length = 2;
    send_image(top_image(32, 32, 24));
    send_image(scattered_image(32, 32, 12));
    wait_drained();
    check_events("tables, restarts at the frame end");
  endtask

  // A kernel commit a register cycle later each time, until the core is
  // running before it. A commit that lands after row 0 of the first frame
  // was started makes the engine build that row again, inside the clear.
  task automatic run_start_kernel_sweep();
    int address = KERNEL_BASE + 4 * (2 * 256 + 5 * 16);
    bit running = 0;
    for (int offset = 0; offset < 200 && !running; offset++) begin
      longint deadline;
      stop_core();
      for (int t = 0; t < 7; t++) table_write(address + 4 * t, random_triple(0, 63));
      start_core(cfg);
      repeat (offset) reg_edge();
      running = seen_s_ready;
      table_write(address + 4 * 7, random_triple(0, 63));
      deadline = core_cycle + 2000;
      while (!seen_s_ready && core_cycle < deadline) core_edge();
      if (!seen_s_ready)
        fail($sformatf("no start within 2,000 cycles of a kernel commit %0d register cycles after ENABLE", offset));
    end
    if (!running) fail("the kernel commits never reached the end of the start-up clear");
  endtask

  // ------------------------------------------------------------------
  // highlights: list overflow, plateaus, H/2 odd and even

  task automatic run_highlights();
    udc_image image;
    int first;
    power_on();
    // Gains of at least 1.17 make every input from 60,000 up clip
    cfg = make_config(96, 64, 20000, 0, 0, 64);
    load_tile(150, 250);
    load_kernels('b1000, 15);
    write_reg(REG_IRQ_ENABLE, IRQ_HL_OVERFLOW);
    start_core(cfg);

    // 256 fill the list exactly
    send_image(grid_image(96, 64, 4, 0, 256));
    send_image(quiet_image(96, 64));
    wait_drained();
    if (model.finished[0].found != 256) fail("the first grid frame does not hold 256 highlights");
    expect_irq_status(IRQ_FRAME_DONE, "256 highlights");
    check_events("256 highlights", 0);

    // 257 overflow by one, and the last in raster order is dropped
    send_image(grid_image(96, 64, 4, 1, 257));
    wait_drained();
    if (model.finished[2].found != 257) fail("the second grid frame does not hold 257 highlights");
    check_events("257 highlights");
    expect_reg(REG_HL_COUNT, 256, "257 highlights");
    expect_irq_status(IRQ_FRAME_DONE | IRQ_HL_OVERFLOW, "257 highlights");
    write_reg(REG_IRQ_STATUS, IRQ_HL_OVERFLOW);
    expect_irq_status(IRQ_FRAME_DONE, "overflow cleared");
    send_image(quiet_image(96, 64));
    wait_drained();

    // A clipped 6 x 6 plateau, equal pairs inside a beat, across beats and across rows
    image = quiet_image(96, 64);
    for (int y = 20; y < 26; y++)
      for (int x = 30; x < 36; x++) image.set_bright(x, y, 60000);
    image.set_bright(60, 10, 60000);
    image.set_bright(61, 10, 60000);
    image.set_bright(71, 40, 60000);
    image.set_bright(72, 40, 60000);
    image.set_bright(10, 50, 60000);
    image.set_bright(10, 51, 60000);
    first = model.finished.size();
    send_image(image);
    if (model.finished[first].found != 4)
      fail($sformatf("the plateau frame holds %0d highlights, not 4", model.finished[first].found));
    send_image(scattered_image(96, 64, 10));
    wait_drained();
    check_events("plateaus");

    // Back-to-back frames with H/2 odd, then even
    for (int round = 0; round < 2; round++) begin
      stop_core();
      cfg = make_config(64, round == 0 ? 34 : 32, 20000, 0, 0, 64);
      start_core(cfg);
      for (int n = 0; n < 4; n++) send_image(scattered_image(64, cfg.height, 24));
      wait_drained();
      check_events($sformatf("H = %0d", cfg.height));
    end
  endtask

  // ------------------------------------------------------------------
  // resets: each domain alone and both, accesses right after, resets during table writes

  task automatic run_resets();
    int data;
    int resp;
    int table_resp;
    longint base;
    udc_config_t next;

    power_on();
    cfg = make_config(64, 32, 20000, 0, 0, 64);
    load_tile(96, 160);
    load_kernels('b1000, 31);
    start_core(cfg);

    // Core reset alone in mid-frame; a register read and a table write in the first cycle after
    base = accepted_beats;
    send_image(scattered_image(64, 32, 12));
    send_image(scattered_image(64, 32, 12));
    wait (accepted_beats > base + 1024 + 300);
    core_edge();
    rst_core_n <= 1'b0;
    repeat (8) core_edge();
    rst_core_n <= 1'b1;
    fork
      axil_read(REG_CTRL, data, resp);
      axil_write(TILE_BASE, random_triple(96, 160), 'hf, table_resp);
    join
    if (resp != RESP_OKAY || data != 1) fail($sformatf("CTRL reads %0h (response %0d) after a core reset", data, resp));
    if (table_resp != RESP_OKAY && table_resp != RESP_SLVERR) fail("table write after a core reset: no response");
    flush_streams();
    // That write only staged, and staging again makes the word known
    table_write(TILE_BASE, random_triple(96, 160));
    table_write(TILE_BASE + 8, random_triple(96, 160));
    model.start(cfg);
    send_image(scattered_image(64, 32, 12));
    send_image(scattered_image(64, 32, 12));
    wait_drained();
    check_events("core reset mid-frame");

    // Register reset alone mid-frame: the frame completes on the values it
    // started with, and a new width with ENABLE set meanwhile applies at its end
    send_image(scattered_image(64, 32, 12));
    wait (source_queue.size() < 600);
    frame_count_base = output_frames;
    fork
      axil_read(REG_THRESHOLD, data, resp);
      reset_reg();
    join
    fork
      axil_read(REG_ID, data, resp);
      axil_write(REG_THRESHOLD, 'h77, 'hf, table_resp);
    join
    if (resp != RESP_OKAY || data != (ID_BASE | expected_lanes))
      fail($sformatf("ID reads %08h (response %0d) right after a register reset", data, resp));
    if (table_resp != RESP_OKAY) fail("first write after a register reset failed");
    expect_reg(REG_THRESHOLD, 'h77, "first write after a register reset");
    expect_reg(REG_CTRL, 0, "CTRL after a register reset");
    expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after a register reset");
    next = make_config(96, 32, 20000, 0, 0, 64);
    write_config(next);
    write_reg(REG_CTRL, 1);
    if (source_queue.size() == 0) fail("the frame ended before the new values were written");
    cfg = next;
    model.start(next);
    send_image(scattered_image(96, 32, 12));
    send_image(scattered_image(96, 32, 12));
    wait_drained();
    check_events("register reset mid-frame");

    // Both together mid-frame, at their minimum lengths
    send_image(scattered_image(96, 32, 12));
    wait (source_queue.size() < 1000);
    frame_count_base = output_frames;
    reset_both();
    expect_reg(REG_CTRL, 0, "CTRL after both resets");
    expect_reg(REG_FRAME_COUNT, 0, "FRAME_COUNT after both resets");
    start_core(next);
    send_image(scattered_image(96, 32, 12));
    send_image(scattered_image(96, 32, 12));
    wait_drained();
    check_events("both resets");

    run_table_reset_sweep();
  endtask

  // A reset of each domain in each cycle of a committing table write
  task automatic run_table_reset_sweep();
    int resp;
    longint start;
    int span;
    int address = TILE_BASE + 4 * (5 * 32 + 2);

    // Length of one committing write, in register cycles
    table_write(address - 8, random_triple(96, 160));
    start = reg_cycle;
    table_write(address, random_triple(96, 160));
    span = int'(reg_cycle - start) + 2;
    $display("resets: a committing table write takes %0d register cycles", span - 2);

    for (int domain = 0; domain < 2; domain++) begin
      int steps = domain == 0 ? 2 * span : span;
      for (int offset = 0; offset < steps; offset++) begin
        table_write(address - 8, random_triple(96, 160));
        fork
          axil_write(address, random_triple(96, 160), 'hf, resp);
          begin
            if (domain == 0) begin
              repeat (offset) core_edge();
              rst_core_n <= 1'b0;
              repeat (8) core_edge();
              rst_core_n <= 1'b1;
            end else begin
              repeat (offset) reg_edge();
              frame_count_base = output_frames;
              rst_reg_n <= 1'b0;
              repeat (8) reg_edge();
              rst_reg_n <= 1'b1;
            end
          end
        join
        if (domain == 0 && resp != RESP_OKAY && resp != RESP_SLVERR)
          fail($sformatf("table write beside a core reset %0d cycles in: no response", offset));
        repeat (4) reg_edge();
        if (domain == 1) begin
          expect_reg(REG_CTRL, 0, "CTRL after a register reset");
          write_config(cfg);
          write_reg(REG_CTRL, 1);
        end
      end
    end

    // Rewrite the word; the block must then work from a fresh start
    flush_streams();
    table_write(address - 8, random_triple(96, 160));
    table_write(address, random_triple(96, 160));
    model.start(cfg);
    send_image(scattered_image(cfg.width, cfg.height, 12));
    send_image(scattered_image(cfg.width, cfg.height, 12));
    wait_drained();
    check_events("after resets during table writes");
  endtask

  // ------------------------------------------------------------------

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lanes=%d", expected_lanes));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    case (test_name)
      "workload":     begin watchdog_limit = 600_000;   run_workload();     end
      "idle":         begin watchdog_limit = 20_000;    run_idle();         end
      "halfrate":     begin watchdog_limit = 300_000;   run_halfrate();     end
      "backpressure": begin watchdog_limit = 600_000;   run_backpressure(); end
      "narrow":       begin watchdog_limit = 600_000;   run_narrow();       end
      "framing":      begin watchdog_limit = 300_000;   run_framing();      end
      "registers":    begin watchdog_limit = 300_000;   run_registers();    end
      "tables":       begin watchdog_limit = 300_000;   run_tables();       end
      "highlights":   begin watchdog_limit = 400_000;   run_highlights();   end
      "resets":       begin watchdog_limit = 400_000;   run_resets();       end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (model.expected.size() != 0) fail($sformatf("%0d output beats never arrived", model.expected.size()));
    if (beat_mismatches > 10) $display("%0d output beats differed from the model in all", beat_mismatches);
    $display("%s: %0d output beats, %0d frames checked, %0d core cycles", test_name, output_beats,
             output_frames, core_cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
