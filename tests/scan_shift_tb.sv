`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED = 256;        // bits compared on every chain after it is flushed
  localparam int MAX_LENGTH = 4096;

  // CLOCKS
  // Both clocks run at the 10 ns shift period with rising edges together.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always #5 begin
    clk = !clk;
    axi_clk = !axi_clk;
  end

  // PORTS
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  hhd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .desc_valid    (1'b0),
    .desc_data     (64'h0),
    .desc_ready    (),
    .verdict_valid (),
    .verdict_data  (),
    .axi_clk       (axi_clk),
    .axi_rst_n     (1'b1),
    .s_axi_awaddr  (16'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  bit invert [CHAINS];
  int spares [CHAINS];                  // spare flops, for the log only
  int longest = 0;

  // PATTERNS
  // Every chain gets its own pseudo-random sequence, so that a chain that
  // comes out on another output, one stage short or long, or with the wrong
  // polarity cannot match by chance over the compared bits.
  logic [MAX_LENGTH+CHECKED:0] pattern [CHAINS];
  logic [MAX_LENGTH+CHECKED:0] seen [CHAINS];

  function automatic void make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
      for (int step = 0; step < MAX_LENGTH + CHECKED; step++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][step] = state[31];
      end
    end
  endfunction

  // DIAGNOSIS
  // Looks for the input, delay and polarity that explain what a failing
  // output carried.
  function automatic string explain(int chain, int cycles);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay + CHECKED <= cycles; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match;
          match = 1;
          for (int step = delay; step < delay + CHECKED && match; step++)
            if (seen[chain][step] !== (pattern[source][step - delay] ^ polarity[0])) match = 0;
          if (match)
            return $sformatf("It carries scan_in[%0d] after %0d cycles%s", source, delay,
                             polarity ? " inverted" : "");
        end
      end
    end
    return "It follows no scan input";
  endfunction

  // SHIFT AND CHECK
  initial begin
    int cycles;
    int failures;
    int wrong;
    int first;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $error("SCAN FAIL no length or polarity given for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("SCAN FAIL chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      if (!$value$plusargs($sformatf("spares%0d=%%d", chain), spares[chain])) spares[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
    make_patterns();
    cycles = longest + CHECKED;

    // Inputs change at the falling edge, and each output is sampled there
    // before they change, after as many rising edges as the step number.
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int step = 1; step <= cycles; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][step] = scan_out[chain];
        scan_in[chain] = pattern[chain][step];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      first = -1;
      for (int step = length[chain]; step < length[chain] + CHECKED; step++) begin
        if (seen[chain][step] !== (pattern[chain][step - length[chain]] ^ invert[chain])) begin
          wrong++;
          if (first < 0) first = step;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d flops%s, %s, %0d bits shifted through", chain, length[chain],
                 spares[chain] ? $sformatf(" (%0d spare)", spares[chain]) : "",
                 invert[chain] ? "inverting" : "non-inverting", CHECKED);
      end else begin
        failures++;
        $error("SCAN FAIL chain %0d: scan_out[%0d] is wrong in %0d of %0d bits from cycle %0d (%0d %s flops expected). %s.",
               chain, chain, wrong, CHECKED, first, length[chain], invert[chain] ? "inverting" : "non-inverting",
               explain(chain, cycles));
      end
    end

    if (failures == 0) $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
