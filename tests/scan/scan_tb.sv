// Scan shift through the chains of the layout's netlist, with the SRAM macros'
// enables held low
module scan_tb;

  parameter int CHAINS = 16;

  // Both clocks at 5 ns and in phase, as in the shift mode
  logic clk = 1'b0;
  always #2.5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  dibber_udc dut (
    .clk_core       (clk),
    .clk_reg        (clk),
    .rst_core_n     (1'b1),
    .rst_reg_n      (1'b1),
    .s_axis_tdata   ('0),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int failures = 0;
  int longest = 0;

  // Enable pins of every macro, from the netlist
  scan_enables enables ();

  int sram_macros;
  bit macro_checked [int];
  int enable_checks = 0;
  int enable_wrong = 0;
  int enable_high = 0;

  initial begin
    int unsigned state;
    bit expected;

    // Lengths and polarities from the netlist's chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "chain %0d: no length or polarity given", chain);
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("sram_macros=%d", sram_macros))
      $fatal(1, "no macro count given");

    // Every chain gets its own stream, long enough to flush the longest twice
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 * (chain + 1);
      for (int bit_index = 0; bit_index < 2 * longest + 16; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain].push_back(state[0]);
      end
    end

    // Shift. Bit k is taken at rising edge k, and the chain's last flop then
    // holds bit k - length + 1.
    for (int cycle = 0; cycle < 2 * longest + 16; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain] - 1) continue;
        expected = pattern[chain][cycle - length[chain] + 1] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= 3)
            $error("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end

      // The macros take their enables at the next edge, so the settled
      // level after this one is what they see
      for (int pin = 0; pin < enables.PINS; pin++) begin
        enable_checks++;
        macro_checked[enables.macro[pin]] = 1'b1;
        if (enables.level[pin] !== 1'b0) begin
          enable_wrong++;
          if (enables.level[pin] === 1'b1) enable_high++;
          if (enable_wrong <= 3)
            $error("sram %s is %b in shift cycle %0d", enables.name[pin], enables.level[pin], cycle);
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %0d, %s, %0d bits checked, %0d wrong", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", checked[chain], wrong[chain]);
      if (wrong[chain] > 0 || checked[chain] == 0) failures++;
    end

    $display("sram enables: %0d macros checked of %0d in the netlist, %0d pins, %0d checks, %0d not low (%0d at 1)",
             macro_checked.num(), sram_macros, enables.PINS, enable_checks, enable_wrong, enable_high);
    if (macro_checked.num() != sram_macros || sram_macros == 0 || enable_wrong > 0) failures++;

    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
