`timescale 1ns/1ps

module line_rate_tb;

  // RUN SETTINGS
  localparam real LINE_MPPS = 595.24;       // 400GbE at 672 bits a frame
  localparam real WAIT_BOUND = 5.0;         // cycles from arrival to acceptance
  localparam int EPOCH_CHANGES = 5;
  localparam logic [31:0] EPOCH_FLOOR = 32'h0001_0000;
  localparam logic [7:0] COUNTED_TOP = 8'hC0;  // source bits [31:24], the lane 0 index
  localparam logic [15:0] COUNTED_ADDRESS = {1'b1, 4'd0, COUNTED_TOP, 3'b000};

  // Other runs of the same bench. With +slots=N a descriptor is offered in N of every 550 issue
  // cycles, as the locked bench's rate298 run offers them, and each must be taken in its own issue
  // cycle. +epoch_changes=N ends the run after N epoch changes, +until_ns=T once time T has
  // passed, whichever comes first. +bench closes a passing run with BENCH PASS for sign-off.
  // +addressed_reads steps the counter reads through the lanes and checks that a read slot clocks
  // the addressed lane's macro alone (release 1.4).
  int slot_share = 0;
  int epoch_target = EPOCH_CHANGES;
  real until_ns = 0.0;
  bit bench_pass = 0;
  bit addressed_reads = 0;

  // CLOCKS
  // axi_clk is clk divided by two, toggled in the same time step as every
  // rising edge of clk. The two phases of clk are whole picoseconds that add
  // up to the period, because halves such as 0.4165 ns would be rounded.
  real period_ns;
  int high_ps;
  int low_ps;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int core_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $error("LINE RATE FAIL no +period_ns given");
      $finish;
    end
    void'($value$plusargs("slots=%d", slot_share));
    void'($value$plusargs("epoch_changes=%d", epoch_target));
    void'($value$plusargs("until_ns=%f", until_ns));
    bench_pass = $test$plusargs("bench");
    addressed_reads = $test$plusargs("addressed_reads");
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) - low_ps;
    forever begin
      #(low_ps / 1000.0);
      core_edges++;
      axi_clk = !axi_clk;
      clk = 1'b1;
      #(high_ps / 1000.0);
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
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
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
    if (failures <= 10) $display("failure at core edge %0d: %s", core_edges, message);
  endfunction

  // PARSER QUEUE
  // Descriptor i arrives at start_ns + i x 1000 / LINE_MPPS ns. From the
  // first rising edge at or after its arrival the queue head is on
  // desc_valid, and it is held there until it is accepted. Inputs change just
  // after a rising edge, and ports are sampled at the falling edge.
  bit offering = 0;
  real start_ns;
  real stop_ns;
  real interval_ns;
  longint offered = 0;
  longint accepted = 0;
  longint accepted_offering = 0;
  longint misses = 0;
  real arrivals [$];
  real longest_wait = 0.0;
  int deepest_queue = 0;
  bit taking = 0;
  int slot_credit = 0;

  function automatic logic [63:0] descriptor(longint number);
    logic [23:0] host;
    host = 24'(number * 64'h9E37_79B9);
    return {8'h00, 8'h00, 16'd64, COUNTED_TOP, host};
  endfunction

  always @(posedge clk) begin
    real wait_cycles;

    // acceptance at this edge
    if (taking) begin
      wait_cycles = ($realtime - arrivals.pop_front()) / period_ns;
      accepted++;
      if (offering) accepted_offering = accepted;
      if (wait_cycles > longest_wait) longest_wait = wait_cycles;
      if (wait_cycles > WAIT_BOUND) begin
        misses++;
        if (misses == 1)
          $display("descriptor %0d waited %0.2f cycles from its arrival to core edge %0d, above %0.0f", accepted - 1,
                   wait_cycles, core_edges, WAIT_BOUND);
      end
    end

    // arrivals up to this edge
    if (slot_share > 0) begin
      if (offering && core_edges % 2 == issue_parity) begin
        slot_credit += slot_share;
        if (slot_credit >= 550) begin
          slot_credit -= 550;
          arrivals.push_back($realtime);
          offered++;
        end
      end
    end else begin
      while (offering && start_ns + offered * interval_ns <= $realtime) begin
        arrivals.push_back(start_ns + offered * interval_ns);
        offered++;
      end
    end
    if (arrivals.size() > deepest_queue) deepest_queue = arrivals.size();

    // queue head
    #(period_ns / 8.0);
    desc_valid = arrivals.size() > 0;
    desc_data = descriptor(accepted);
  end

  // PORT SAMPLES
  // A slot is counted as forced when the head waits in an issue cycle and
  // desc_ready is low. Issue cycles alternate from the first desc_ready seen,
  // and no clear pass runs while descriptors are offered.
  longint verdicts = 0;
  longint forced_slots = 0;
  int issue_parity = -1;

  always @(negedge clk) begin
    taking = desc_valid && desc_ready === 1'b1;
    if (desc_ready === 1'b1 && issue_parity < 0) issue_parity = core_edges % 2;
    if (offering && desc_valid && desc_ready !== 1'b1 && core_edges % 2 == issue_parity) forced_slots++;
    if (verdict_valid === 1'b1) verdicts++;
  end

  // AXI MASTER
  // Requests change just after a rising edge of axi_clk, and ready and valid
  // are sampled at its falling edge. bready and rready stay high, and a
  // handshake that never comes is left to the watchdog.
  task automatic axi_step();
    @(posedge axi_clk);
    #(period_ns / 8.0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    axi_step();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do @(negedge axi_clk); while (s_axi_awready !== 1'b1);
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do @(negedge axi_clk); while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== 2'b00) fail($sformatf("write of 0x%08h to 0x%04h answered %b", data, address, s_axi_bresp));
  endtask

  // The next request is raised just after the edge at which rvalid is taken.
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(negedge axi_clk); while (s_axi_arready !== 1'b1);
    axi_step();
    s_axi_arvalid = 1'b0;
    do @(negedge axi_clk); while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00) fail($sformatf("read of 0x%04h answered %b", address, s_axi_rresp));
  endtask

  // ADDRESSED READS
  // A cycle in which some macros have an edge or ce_in, but not all, can only come from a counter
  // read slot, since every other slot acts in every lane. Such a cycle must clock the lane that the
  // waiting read addresses and no other, twice for each read (the read and the write-back). The
  // lane comes from the read address that the bench issues, never from the design.
  int lanes = 0;                            // from the ID register
  string macro_names [16];                  // set by each macro
  bit macro_active [16];                    // set by each macro at every falling edge of clk
  int read_lane = -1;
  longint read_mark = 0;
  longint lane_reads [16];
  longint lane_read_cycles [16];            // in reads of its own lane
  longint lane_foreign_cycles [16];         // in reads of another lane, or with no read waiting
  longint lane_short_reads [16];
  longint checked_cycles = 0;

  always @(posedge clk) begin
    int active;
    if (addressed_reads && lanes > 0) begin
      active = 0;
      for (int k = 0; k < lanes; k++) active += macro_active[k];
      checked_cycles++;
      if (active > 0 && active < lanes) begin
        for (int k = 0; k < lanes; k++) begin
          if (macro_active[k] && k == read_lane) lane_read_cycles[k]++;
          else if (macro_active[k]) lane_foreign_cycles[k]++;
        end
      end
    end
  end

  function automatic void open_read(int lane);
    close_read();
    read_lane = lane;
    read_mark = lane_read_cycles[lane];
    lane_reads[lane]++;
  endfunction

  function automatic void close_read();
    if (read_lane >= 0 && lane_read_cycles[read_lane] - read_mark != 2) lane_short_reads[read_lane]++;
    read_lane = -1;
  endfunction

  // Failures are printed as the macro counts are, beside the bench's own verdict.
  function automatic void report_addressed_reads();
    int named;
    named = 0;
    for (int k = 0; k < lanes; k++) if (macro_names[k] != "") named++;
    $display("addressed reads: %0d counter reads over %0d lanes, %0d cycles compared", counter_reads, lanes,
             checked_cycles);
    if (lanes == 0 || named != lanes) begin
      $display("MACRO CLOCKS FAIL addressed reads: %0d of %0d lanes have a counting macro", named, lanes);
      return;
    end
    for (int k = 0; k < lanes; k++) begin
      $display("lane %0d %s: %0d reads, %0d cycles clocked for them without every macro, %0d for other lanes",
               k, macro_names[k], lane_reads[k], lane_read_cycles[k], lane_foreign_cycles[k]);
      if (lane_foreign_cycles[k] > 0)
        $display("MACRO CLOCKS FAIL %s: clocked in %0d cycles of counter reads to other lanes", macro_names[k],
                 lane_foreign_cycles[k]);
      else if (lane_reads[k] == 0)
        $display("MACRO CLOCKS FAIL %s: no counter read addressed lane %0d", macro_names[k], k);
      else if (lane_short_reads[k] > 0)
        $display("MACRO CLOCKS FAIL %s: %0d of %0d reads of lane %0d did not clock it alone twice", macro_names[k],
                 lane_short_reads[k], lane_reads[k], k);
    end
  endfunction

  // COUNTER READS
  // Every source falls on one lane 0 word, so its packet count falls at each
  // epoch change, once the sweep pass has let the waiting read through.
  int counter_reads = 0;
  int epoch_changes = 0;

  task automatic poll_counter();
    logic [31:0] data;
    logic [25:0] packets;
    logic [25:0] last_packets;
    int lane;
    last_packets = '0;
    while (epoch_changes < epoch_target && !(until_ns > 0.0 && $realtime >= until_ns)) begin
      if (addressed_reads) begin
        lane = lanes > 0 ? counter_reads % lanes : 0;
        open_read(lane);
        axi_read({COUNTED_ADDRESS[15], 4'(lane), COUNTED_ADDRESS[10:0]}, data);
      end else begin
        lane = 0;
        axi_read(COUNTED_ADDRESS, data);
      end
      counter_reads++;
      if (lane != 0) continue;
      packets = data[25:0];
      if (packets < last_packets) begin
        epoch_changes++;
        $display("epoch change %0d seen at core edge %0d, queue depth %0d", epoch_changes, core_edges, arrivals.size());
      end
      last_packets = packets;
    end
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (core_edges > 450000) begin
      fail("watchdog: run still going at core edge 450000");
      $error("LINE RATE FAIL watchdog");
      $finish;
    end
  end

  // RUN
  initial begin
    logic [31:0] data;
    real accepted_mpps;
    real offered_mpps;

    // resets, epoch length and the clear pass
    repeat (20) axi_step();
    axi_rst_n = 1'b1;
    axi_write(16'h0008, EPOCH_FLOOR);
    axi_read(16'h0008, data);
    if (data !== EPOCH_FLOOR) fail($sformatf("EPOCH_LENGTH reads 0x%08h after a write of the floor", data));
    if (addressed_reads) begin
      axi_read(16'h0000, data);
      if (data[31:16] !== 16'h4844 || data[7:0] < 5 || data[7:0] > 7)
        fail($sformatf("ID reads 0x%08h", data));
      else lanes = 2 * data[7:0] - 1;
    end
    axi_step();
    rst_n = 1'b1;
    do axi_read(16'h0004, data); while (data[3] !== 1'b0);

    // traffic at line rate with a counter read always waiting
    @(negedge clk);
    interval_ns = 1000.0 / LINE_MPPS;
    start_ns = $realtime;
    offering = 1;
    poll_counter();
    @(negedge clk);
    offering = 0;
    stop_ns = $realtime;

    // drain
    while (arrivals.size() > 0) @(posedge clk);
    repeat (16) @(posedge clk);
    if (addressed_reads) begin
      close_read();
      report_addressed_reads();
    end

    accepted_mpps = accepted_offering * 1000.0 / (stop_ns - start_ns);
    offered_mpps = slot_share > 0 ? slot_share * 500.0 / (550.0 * period_ns) : LINE_MPPS;
    $display("period %0.3f ns: %0d descriptors offered at %0.2f Mpps, %0d epoch changes, %0d counter reads",
             period_ns, offered, offered_mpps, epoch_changes, counter_reads);
    $display("accepted %0.2f Mpps while offered, %0d forced slots, deepest queue %0d", accepted_mpps, forced_slots,
             deepest_queue);
    $display("largest wait %0.3f cycles (%0.3f ns), bound %0.0f cycles", longest_wait, longest_wait * period_ns,
             WAIT_BOUND);
    if (verdicts != accepted) fail($sformatf("%0d verdicts for %0d accepted descriptors", verdicts, accepted));
    if (accepted != offered) fail($sformatf("%0d descriptors accepted of %0d offered", accepted, offered));
    if (slot_share > 0 && forced_slots > 0)
      fail($sformatf("%0d descriptors were not taken in the issue cycle that offered them", forced_slots));
    if (misses > 0)
      $error("LINE RATE FAIL %0d descriptors waited longer than %0.0f cycles, the longest %0.2f", misses, WAIT_BOUND,
             longest_wait);
    else if (failures > 0) $error("LINE RATE FAIL %0d failed checks", failures);
    else begin
      $display("LINE RATE PASS");
      if (bench_pass) $display("BENCH PASS");
    end
    $finish;
  end

endmodule
