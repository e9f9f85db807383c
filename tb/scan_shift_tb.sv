// Shift-mode flush of the sixteen scan chains of a fowler_dnr netlist.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_CYCLES = 2 * MAX_LENGTH + EXTRA_BITS;
  localparam time HALF_PERIOD = 5ns;

  // PLUSARGS
  // +length<n>=<flops> and +invert<n>=<0|1> for every chain, +seed=<value> optional
  int length [CHAINS];
  int invert [CHAINS];
  int unsigned seed;
  int cycles;
  int longest;
  int value;
  int failures;

  // DUT
  logic        clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fowler_dnr dut (
    .clk(clk),
    .ctrl_clk(ctrl_clk),
    .rst_n(1'b0),
    .ctrl_rst_n(1'b0),
    .s_axis_tdata(16'd0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tuser(),
    .m_axis_tlast(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .axil_awaddr(12'd0),
    .axil_awvalid(1'b0),
    .axil_awready(),
    .axil_wdata(32'd0),
    .axil_wstrb(4'd0),
    .axil_wvalid(1'b0),
    .axil_wready(),
    .axil_bresp(),
    .axil_bvalid(),
    .axil_bready(1'b0),
    .axil_araddr(12'd0),
    .axil_arvalid(1'b0),
    .axil_arready(),
    .axil_rdata(),
    .axil_rresp(),
    .axil_rvalid(),
    .axil_rready(1'b0),
    .irq(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN AND CAPTURE
  // pattern bit k enters at edge k+1, and the value sampled after edge j is expected to be bit j-length
  logic pattern [CHAINS][MAX_CYCLES];
  logic captured [CHAINS][MAX_CYCLES + 1];
  int unsigned state;
  int first;
  int last;
  int total;
  int good;
  string finding;

  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int agreeing_bits(int chain, int delay, int polarity, int first, int last);
    int count;
    count = 0;
    for (int j = first; j <= last; j++) begin
      if (j - delay >= 0 && captured[chain][j] === (pattern[chain][j - delay] ^ polarity[0]))
        count++;
    end
    return count;
  endfunction

  initial begin
    longest = 0;
    failures = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", n), value)) begin
        $display("SCAN SHIFT ERROR chain %0d has no +length%0d", n, n);
        $finish;
      end
      length[n] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", n), value)) begin
        $display("SCAN SHIFT ERROR chain %0d has no +invert%0d", n, n);
        $finish;
      end
      invert[n] = value;
      if (length[n] < 1 || length[n] > MAX_LENGTH) begin
        $display("SCAN SHIFT ERROR chain %0d length %0d out of range", n, length[n]);
        $finish;
      end
      if (length[n] > longest)
        longest = length[n];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'd1;
    cycles = 2 * longest + EXTRA_BITS;

    // Each chain gets its own stream, so that a chain fed from another one's input is caught.
    for (int n = 0; n < CHAINS; n++) begin
      state = seed * 32'h9e3779b9 + n * 32'h7f4a7c15 + 32'd1;
      for (int k = 0; k < MAX_CYCLES; k++) begin
        state = next_state(state);
        pattern[n][k] = state[16];
      end
    end

    // SHIFT
    for (int j = 1; j <= cycles; j++) begin
      for (int n = 0; n < CHAINS; n++)
        scan_in[n] = pattern[n][j - 1];
      #(HALF_PERIOD);
      clk = 1'b1;
      ctrl_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      ctrl_clk = 1'b0;
      for (int n = 0; n < CHAINS; n++)
        captured[n][j] = scan_out[n];
    end

    // CHECK
    // Every bit of the length + 64 bit pattern must come out, exactly length edges after it went in.
    for (int n = 0; n < CHAINS; n++) begin
      first = length[n];
      last = 2 * length[n] + EXTRA_BITS - 1;
      total = last - first + 1;
      good = agreeing_bits(n, length[n], invert[n], first, last);
      if (good == total) begin
        $display("SCAN SHIFT chain %0d length %0d %0s PASS", n, length[n], invert[n] ? "inverted" : "true");
      end else begin
        finding = "broken";
        failures++;
        if (agreeing_bits(n, length[n], 1 - invert[n], first, last) == total)
          finding = "wrong polarity";
        else
          for (int delay = 1; delay <= cycles - EXTRA_BITS; delay++)
            for (int polarity = 0; polarity < 2; polarity++)
              if (finding == "broken" && agreeing_bits(n, delay, polarity, delay, cycles) == cycles - delay + 1)
                finding = $sformatf("shifts in %0d edges, %s", delay, polarity ? "inverted" : "true");
        $display("SCAN SHIFT chain %0d length %0d FAIL %0d of %0d bits wrong (%s)", n, length[n], total - good, total,
                 finding);
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS %0d chains, %0d edges", CHAINS, cycles);
    else
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
