// Four-state check of the control outputs after the minimum resets
module fourstate_tb;

  localparam int WIDTH = 32;
  localparam int HEIGHT = 32;
  localparam int ROW_BEATS = WIDTH / 2;

  // clk_reg rises with every other rising edge of clk_core
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  initial forever begin
    #0.3545 clk_core = 1'b1;
    clk_reg = ~clk_reg;
    #0.3545 clk_core = 1'b0;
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // Control outputs, checked in the middle of every core cycle once their
  // domain's reset has ended
  bit core_checked = 0;
  bit reg_checked = 0;
  int unknown_cycles = 0;
  longint core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  always @(negedge clk_core) begin
    if (core_checked && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, scan_out}) ||
        reg_checked && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                                   s_axil_rvalid, s_axil_rresp, irq})) begin
      unknown_cycles++;
      if (unknown_cycles <= 5)
        $error("cycle %0d: unknown control output: s_axis_tready %b m_axis_tvalid %b tuser %b tlast %b scan_out %h, awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b",
               core_cycle, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, scan_out, s_axil_awready,
               s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, irq);
    end
  end

  // Register port

  task automatic write_reg(input int address, input int data);
    @(posedge clk_reg);
    #0.05;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid || s_axil_bready) begin
      @(posedge clk_reg);
      if (s_axil_awready) s_axil_awvalid <= 1'b0;
      if (s_axil_wready) s_axil_wvalid <= 1'b0;
      if (s_axil_bvalid) s_axil_bready <= 1'b0;
      #0.05;
    end
  endtask

  task automatic read_reg(input int address, output int data);
    @(posedge clk_reg);
    #0.05;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (s_axil_arvalid || s_axil_rready) begin
      @(posedge clk_reg);
      if (s_axil_arready) s_axil_arvalid <= 1'b0;
      if (s_axil_rvalid) begin
        data = s_axil_rdata;
        s_axil_rready <= 1'b0;
      end
      #0.05;
    end
  endtask

  // Stream: one frame of ramps, offered on three cycles of four, with the
  // sink ready on two of three
  task automatic send_frame();
    int beat = 0;
    while (beat < ROW_BEATS * HEIGHT) begin
      @(posedge clk_core);
      if (s_axis_tvalid && s_axis_tready) beat++;
      #0.05;
      m_axis_tready = core_cycle % 3 != 0;
      if (beat < ROW_BEATS * HEIGHT && core_cycle % 4 != 0) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {6{16'(beat * 37 + 1000)}};
        s_axis_tuser = beat == 0;
        s_axis_tlast = beat % ROW_BEATS == ROW_BEATS - 1;
      end else if (!(s_axis_tvalid && !s_axis_tready)) begin
        s_axis_tvalid = 1'b0;
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    int data;

    // Both resets for eight cycles of their own clock
    fork
      begin
        repeat (8) @(posedge clk_core);
        #0.05 rst_core_n = 1'b1;
        core_checked = 1;
      end
      begin
        repeat (8) @(posedge clk_reg);
        #0.05 rst_reg_n = 1'b1;
        reg_checked = 1;
      end
    join

    // Idle stream while the core is configured and started
    write_reg('h010, HEIGHT << 16 | WIDTH);
    write_reg('h014, 16'hffff);
    write_reg('h00c, 7);
    write_reg('h000, 1);
    repeat (200) @(posedge clk_core);
    read_reg('h004, data);
    if (data !== 1) $error("STATUS reads %h after the start, expected 1", data);

    // Active stream, then the drain of the last row
    send_frame();
    send_frame();
    m_axis_tready = 1'b1;
    repeat (200) @(posedge clk_core);
    read_reg('h028, data);
    $display("frames completed %0d, %0d core cycles", data, core_cycle);
    if (data !== 2) $error("FRAME_COUNT reads %h, expected 2", data);

    if (unknown_cycles == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown_cycles);
    $finish;
  end

endmodule
