`timescale 1ns/1ps

module reset_xcheck_tb;

  // CLOCKS
  // axi_clk is clk divided by two, toggled in the same time step as every
  // rising edge of clk.
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int core_edges = 0;
  int axi_edges = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_edges++;
      if (!axi_clk) axi_edges++;
      axi_clk = !axi_clk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // PORTS
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic        desc_ready;
  logic        verdict_valid;
  logic [47:0] verdict_data;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [7:0]  scan_out;

  hhd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // FAILURES
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $error("XCHECK FAIL %s", message);
  endfunction

  // RESETS ACTED
  // A reset acts 2 to 3 cycles of its own clock after its pin falls. From
  // then on every register behind it has a known value, so the outputs are
  // checked in every cycle to the end of the run, across later resets too.
  int core_low_edges = 0;
  int axi_low_edges = 0;
  bit core_acted = 0;
  bit axi_acted = 0;

  always @(posedge clk) begin
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges >= 3) core_acted = 1;
  end

  always @(posedge axi_clk) begin
    axi_low_edges = axi_rst_n ? 0 : axi_low_edges + 1;
    if (axi_low_edges >= 3) axi_acted = 1;
  end

  // OUTPUT MONITOR
  // Outputs are sampled at the falling edge of clk, between the edges of
  // both clocks.
  int verdicts = 0;

  int unknown_cycles [string];          // cycles in which each output was unknown

  function automatic void expect_known(string name, logic [63:0] value);
    if (!$isunknown(value)) return;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      fail($sformatf("%s is %0h at core edge %0d", name, value, core_edges));
    end
    unknown_cycles[name]++;
  endfunction

  always @(negedge clk) begin
    if (core_acted && axi_acted) begin
      expect_known("desc_ready", desc_ready);
      expect_known("verdict_valid", verdict_valid);
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      if (s_axi_bvalid === 1'b1) expect_known("s_axi_bresp", s_axi_bresp);
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rresp", s_axi_rresp);
        expect_known("s_axi_rdata", s_axi_rdata);
      end
      if (verdict_valid === 1'b1) begin
        expect_known("verdict_data", verdict_data);
        verdicts++;
      end
    end
  end

  // DESCRIPTORS
  // While traffic is on, a descriptor is offered in every cycle, half of them
  // from four heavy sources so that the limits are crossed.
  localparam logic [31:0] HEAVY [4] = '{32'hC0A8_0107, 32'h0A14_3303, 32'h5DB8_D822, 32'hC0A8_2A09};
  bit traffic = 0;
  int accepted = 0;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk) begin
    logic [31:0] source;
    logic [31:0] noise;
    noise = random32();
    source = noise[0] ? HEAVY[noise[2:1]] : random32();
    desc_valid = traffic;
    desc_data = {8'h00, noise[31:24], 16'd64 + 16'(noise[20:10]), source};
    if (desc_valid && desc_ready === 1'b1) accepted++;
  end

  // AXI MASTER
  // Requests change just after a rising edge of axi_clk, and ready and valid
  // are sampled at its falling edge. bready and rready are low while no
  // response is due, so that a response valid left without a reset shows.
  task automatic axi_step();
    @(posedge axi_clk);
    #(period_ns / 8.0);
  endtask

  // A handshake that does not come within 200 cycles fails the run, and the
  // request is dropped.
  task automatic wait_high(ref logic signal, input string name, output bit timed_out);
    int cycles;
    cycles = 0;
    timed_out = 0;
    do begin
      @(negedge axi_clk);
      cycles++;
    end while (signal !== 1'b1 && cycles < 200);
    if (signal !== 1'b1) begin
      timed_out = 1;
      fail($sformatf("no %s within 200 cycles, at core edge %0d", name, core_edges));
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit timed_out;
    axi_step();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    wait_high(s_axi_awready, "s_axi_awready", timed_out);
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    response = 2'bxx;
    if (timed_out) return;
    s_axi_bready = 1'b1;
    wait_high(s_axi_bvalid, "s_axi_bvalid", timed_out);
    response = s_axi_bresp;
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit timed_out;
    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    wait_high(s_axi_arready, "s_axi_arready", timed_out);
    axi_step();
    s_axi_arvalid = 1'b0;
    data = 'x;
    response = 2'bxx;
    if (timed_out) return;
    s_axi_rready = 1'b1;
    wait_high(s_axi_rvalid, "s_axi_rvalid", timed_out);
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_step();
    s_axi_rready = 1'b0;
  endtask

  function automatic logic [15:0] counter_address(int lane, int index, bit high);
    return {1'b1, 4'(lane), 8'(index), high, 2'b00};
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00) fail($sformatf("write of 0x%08h to 0x%04h answered %b", data, address, response));
  endtask

  // Both halves of one word, which the clear pass must have written to zero.
  task automatic expect_cleared(input int lane, input int index);
    logic [31:0] data;
    logic [1:0] response;
    for (int high = 0; high < 2; high++) begin
      axi_read(counter_address(lane, index, high[0]), data, response);
      if (data !== 32'h0 || response !== 2'b00)
        fail($sformatf("counter read-back after the clear, lane %0d index %0d %s half, gave %h resp %b, expected 0 with OKAY",
                       lane, index, high ? "high" : "low", data, response));
    end
  endtask

  task automatic expect_counted(input int lane, input int index);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(counter_address(lane, index, 0), data, response);
    if ($isunknown(data) || data == 0 || response !== 2'b00)
      fail($sformatf("counter read in traffic, lane %0d index %0d, gave %h resp %b", lane, index, data, response));
  endtask

  task automatic wait_ready(input string after);
    int start;
    start = core_edges;
    while (desc_ready !== 1'b1) begin
      @(posedge clk);
      if (core_edges - start > 2000) begin
        fail($sformatf("desc_ready not high within 2000 cycles of %s", after));
        return;
      end
    end
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (core_edges > 40000) begin
      fail("watchdog: run still going at core edge 40000");
      $finish;
    end
  end

  // RUN
  initial begin
    logic [31:0] data;
    logic [1:0] response;

    // both resets from time 0, the AXI one released first
    repeat (24) axi_step();
    axi_rst_n = 1'b1;
    repeat (2) axi_step();
    rst_n = 1'b1;
    wait_ready("the first core reset");

    // counters after the clear pass
    expect_cleared(0, 0);
    expect_cleared(0, 255);
    expect_cleared(7, 8'h5A);
    expect_cleared(12, 0);
    expect_cleared(12, 255);
    axi_read(16'h0004, data, response);
    if (data !== 32'h0 || response !== 2'b00) fail($sformatf("STATUS 0x%08h resp %b after the clear", data, response));

    // traffic over low limits
    for (int level = 0; level < 7; level++) begin
      write_register(16'(16'h0100 + 8 * level), 32'd3000);
      write_register(16'(16'h0104 + 8 * level), 32'd4);
    end
    traffic = 1;
    repeat (1500) @(posedge clk);
    expect_counted(0, HEAVY[0][31:24]);
    expect_counted(0, HEAVY[2][31:24]);

    // core reset alone, in traffic
    @(posedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b1;
    wait_ready("a core reset in traffic");
    traffic = 0;
    repeat (16) @(posedge clk);
    expect_cleared(0, HEAVY[0][31:24]);
    expect_cleared(0, HEAVY[2][31:24]);
    traffic = 1;

    // AXI reset alone, in traffic
    repeat (600) @(posedge clk);
    axi_step();
    axi_rst_n = 1'b0;
    repeat (20) axi_step();
    axi_rst_n = 1'b1;
    axi_read(16'h0100, data, response);
    if (data !== 32'hFFFF_FFFF || response !== 2'b00)
      fail($sformatf("byte limit 0x%08h resp %b after the AXI reset", data, response));
    expect_counted(0, HEAVY[1][31:24]);
    repeat (600) @(posedge clk);

    traffic = 0;
    repeat (64) @(posedge clk);
    $display("%0d descriptors accepted, %0d verdicts, last at core edge %0d", accepted, verdicts, core_edges);
    if (verdicts == 0) fail("no verdict seen");
    foreach (unknown_cycles[name]) $display("%s unknown in %0d cycles", name, unknown_cycles[name]);
    if (failures > 20) $display("%0d failures in all", failures);
    if (failures == 0) $display("XCHECK PASS");
    $finish;
  end

endmodule
