`timescale 1ns/1ps

module lockstep_tb;

  localparam int LANES = 13;
  localparam int WORDS = 256;
  localparam logic [31:0] EPOCH_FLOOR = 32'h0001_0000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] ABORTED = 2'b11;
  localparam logic [1:0] OP_PACKET = 2'd0;
  localparam logic [1:0] OP_READ = 2'd2;

  // SETTINGS
  real period_ns = 0.909;
  real drive_delay;
  int seed = 1;
  int epochs_per_stretch = 1;
  int stop_after = 20;
  int max_cycles = 3000000;
  int directed_pairs = 8;

  // CLOCKS
  // axi_clk is clk divided by two and toggles in the same time step as every rising edge of clk.
  // The two phases of clk are whole picoseconds that add up to the period.
  int high_ps;
  int low_ps;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int core_edges = 0;
  int axi_edges = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("epochs=%d", epochs_per_stretch));
    void'($value$plusargs("stop_after=%d", stop_after));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    drive_delay = period_ns / 8.0;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) - low_ps;
    forever begin
      #(low_ps / 1000.0);
      core_edges++;
      if (!axi_clk) axi_edges++;
      axi_clk = !axi_clk;
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // INPUTS, SHARED BY BOTH DESIGNS
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  // OUTPUTS OF EACH DESIGN
  logic        desc_ready_13, desc_ready_14;
  logic        verdict_valid_13, verdict_valid_14;
  logic [47:0] verdict_data_13, verdict_data_14;
  logic        s_axi_awready_13, s_axi_awready_14;
  logic        s_axi_wready_13, s_axi_wready_14;
  logic [1:0]  s_axi_bresp_13, s_axi_bresp_14;
  logic        s_axi_bvalid_13, s_axi_bvalid_14;
  logic        s_axi_arready_13, s_axi_arready_14;
  logic [31:0] s_axi_rdata_13, s_axi_rdata_14;
  logic [1:0]  s_axi_rresp_13, s_axi_rresp_14;
  logic        s_axi_rvalid_13, s_axi_rvalid_14;
  logic [7:0]  scan_out_13, scan_out_14;

  hhd_r13 u13 (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready_13),
    .verdict_valid (verdict_valid_13),
    .verdict_data  (verdict_data_13),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready_13),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready_13),
    .s_axi_bresp   (s_axi_bresp_13),
    .s_axi_bvalid  (s_axi_bvalid_13),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready_13),
    .s_axi_rdata   (s_axi_rdata_13),
    .s_axi_rresp   (s_axi_rresp_13),
    .s_axi_rvalid  (s_axi_rvalid_13),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out_13)
  );

  hhd u14 (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready_14),
    .verdict_valid (verdict_valid_14),
    .verdict_data  (verdict_data_14),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready_14),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready_14),
    .s_axi_bresp   (s_axi_bresp_14),
    .s_axi_bvalid  (s_axi_bvalid_14),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready_14),
    .s_axi_rdata   (s_axi_rdata_14),
    .s_axi_rresp   (s_axi_rresp_14),
    .s_axi_rvalid  (s_axi_rvalid_14),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out_14)
  );

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  // COMPARISON
  // Every port of both designs is compared, four-state and bit for bit, twice in every cycle of
  // clk: at its falling edge, where no register of either design is clocked, and in the last
  // picosecond before its rising edge. Every edge of axi_clk falls on a rising edge of clk, so each
  // axi_clk cycle is compared four times. The AXI master and the descriptor driver act on release
  // 1.3's ports, sampled at the falling edge of clk.
  localparam int PORTS = 12;
  string port_name [PORTS] = '{"desc_ready", "verdict_valid", "verdict_data", "s_axi_awready", "s_axi_wready",
                               "s_axi_bresp", "s_axi_bvalid", "s_axi_arready", "s_axi_rdata", "s_axi_rresp",
                               "s_axi_rvalid", "scan_out"};
  longint core_cycles_compared = 0;
  longint axi_cycles_compared = 0;
  longint samples_compared = 0;
  longint mismatches = 0;
  longint port_mismatches [PORTS];
  longint unknown_samples = 0;
  int first_mismatch_cycle = -1;
  string first_mismatch_port = "";
  bit stop_requested = 0;
  string stop_reason = "";

  function automatic void compare_port(int port, logic [63:0] old_value, logic [63:0] new_value, int width,
                                       string where);
    if (old_value !== new_value) begin
      mismatches++;
      port_mismatches[port]++;
      if (first_mismatch_cycle < 0) begin
        first_mismatch_cycle = core_edges;
        first_mismatch_port = port_name[port];
      end
      if (mismatches <= 10)
        $display("MISMATCH cycle %0d (axi_clk cycle %0d, %s) port %s: 1.3 %0d'h%0h 1.4 %0d'h%0h", core_edges,
                 axi_edges, where, port_name[port], width, old_value, width, new_value);
      if (mismatches >= stop_after && !stop_requested) begin
        stop_requested = 1;
        stop_reason = "mismatches";
      end
    end
  endfunction

  function automatic void compare_ports(string where);
    samples_compared++;
    if ($isunknown({desc_ready_13, verdict_valid_13, verdict_data_13, s_axi_awready_13, s_axi_wready_13,
                    s_axi_bresp_13, s_axi_bvalid_13, s_axi_arready_13, s_axi_rdata_13, s_axi_rresp_13,
                    s_axi_rvalid_13, scan_out_13}))
      unknown_samples++;
    compare_port(0, 64'(desc_ready_13), 64'(desc_ready_14), 1, where);
    compare_port(1, 64'(verdict_valid_13), 64'(verdict_valid_14), 1, where);
    compare_port(2, 64'(verdict_data_13), 64'(verdict_data_14), 48, where);
    compare_port(3, 64'(s_axi_awready_13), 64'(s_axi_awready_14), 1, where);
    compare_port(4, 64'(s_axi_wready_13), 64'(s_axi_wready_14), 1, where);
    compare_port(5, 64'(s_axi_bresp_13), 64'(s_axi_bresp_14), 2, where);
    compare_port(6, 64'(s_axi_bvalid_13), 64'(s_axi_bvalid_14), 1, where);
    compare_port(7, 64'(s_axi_arready_13), 64'(s_axi_arready_14), 1, where);
    compare_port(8, 64'(s_axi_rdata_13), 64'(s_axi_rdata_14), 32, where);
    compare_port(9, 64'(s_axi_rresp_13), 64'(s_axi_rresp_14), 2, where);
    compare_port(10, 64'(s_axi_rvalid_13), 64'(s_axi_rvalid_14), 1, where);
    compare_port(11, 64'(scan_out_13), 64'(scan_out_14), 8, where);
  endfunction

  initial begin
    forever begin
      #(low_ps / 1000.0 - 0.001);
      compare_ports("end of cycle");
      #(0.001 + high_ps / 1000.0);
    end
  end

  // SAMPLES AT THE FALLING EDGE
  longint accepted = 0;
  event axi_sampled;
  logic seen_desc_valid = 1'b0;
  logic seen_desc_ready = 1'b0;
  logic seen_awready = 1'b0;
  logic seen_bvalid = 1'b0;
  logic seen_bready = 1'b0;
  logic [1:0] seen_bresp = '0;
  logic seen_arready = 1'b0;
  logic seen_rvalid = 1'b0;
  logic seen_rready = 1'b0;
  logic [31:0] seen_rdata = '0;
  logic [1:0] seen_rresp = '0;

  always @(negedge clk) begin
    compare_ports("falling edge");
    core_cycles_compared++;
    seen_desc_valid = desc_valid;
    seen_desc_ready = desc_ready_13;
    if (seen_desc_valid && seen_desc_ready === 1'b1) accepted++;
    // axi_clk is low in the second half of its cycle, just before its next rising edge.
    if (!axi_clk) begin
      axi_cycles_compared++;
      seen_awready = s_axi_awready_13 & s_axi_wready_13;
      seen_bvalid = s_axi_bvalid_13;
      seen_bready = s_axi_bready;
      seen_bresp = s_axi_bresp_13;
      seen_arready = s_axi_arready_13;
      seen_rvalid = s_axi_rvalid_13;
      seen_rready = s_axi_rready;
      seen_rdata = s_axi_rdata_13;
      seen_rresp = s_axi_rresp_13;
      -> axi_sampled;
    end
  end

  // MONITOR OF RELEASE 1.3'S CORE
  // The slot stream at the operation register, the epoch tag, the passes and the verdicts.
  longint verdicts = 0;
  longint flagged_verdicts = 0;
  int epoch_changes = 0;
  int floor_epoch_changes = 0;
  int sweep_passes = 0;
  int clear_starts = 0;
  int clears_in_sweep = 0;
  longint read_slots = 0;
  longint packet_slots = 0;
  logic [1:0] last_tag = '0;
  logic last_sweeping = 1'b0;
  // consecutive read slots to different lanes
  bit have_read_slot = 0;
  int last_read_lane = 0;
  int packets_since_read = 0;
  int others_since_read = 0;
  int pairs_no_slot = 0;
  int pairs_with_packets = 0;
  int last_pair_first = -1;
  int last_pair_second = -1;

  always @(negedge clk) begin
    if (verdict_valid_13 === 1'b1) begin
      verdicts++;
      if (verdict_data_13[41:35] != 0) flagged_verdicts++;
    end
    if (u13.rst !== 1'b0) begin
      have_read_slot = 0;
      last_sweeping = 1'b0;
      last_tag = 2'd0;
    end else begin
      if (u13.tag !== last_tag) begin
        epoch_changes++;
        if (u13.epoch_length === EPOCH_FLOOR) floor_epoch_changes++;
        last_tag = u13.tag;
      end
      if (u13.sweeping === 1'b1 && last_sweeping !== 1'b1) sweep_passes++;
      last_sweeping = u13.sweeping;
      if (u13.clear_start === 1'b1) begin
        clear_starts++;
        if (u13.sweeping === 1'b1) clears_in_sweep++;
      end
      if (u13.op_valid === 1'b1) begin
        if (u13.op_code === OP_READ) begin
          read_slots++;
          if (have_read_slot && int'(u13.op_lane) != last_read_lane && others_since_read == 0) begin
            if (packets_since_read == 0) pairs_no_slot++;
            else pairs_with_packets++;
            last_pair_first = last_read_lane;
            last_pair_second = int'(u13.op_lane);
          end
          have_read_slot = 1;
          last_read_lane = int'(u13.op_lane);
          packets_since_read = 0;
          others_since_read = 0;
        end else if (u13.op_code === OP_PACKET) begin
          packet_slots++;
          packets_since_read++;
        end else others_since_read++;
      end
    end
  end

  // DESCRIPTOR TRAFFIC
  // Inputs change drive_delay after a rising edge of clk. A descriptor is taken at a rising edge
  // when valid and ready were both high at the falling edge before it.
  typedef enum int {TRAFFIC_IDLE, TRAFFIC_FULL, TRAFFIC_RANDOM, TRAFFIC_BURSTS, TRAFFIC_COUNT} traffic_t;
  traffic_t traffic = TRAFFIC_IDLE;
  int busy_percent = 50;
  int burst_left = 0;
  int gap_left = 0;
  int count_left = 0;
  logic [31:0] heavy_source [4] = '{32'hC0A8_0107, 32'h0A14_3303, 32'h5DB8_D822, 32'hC0A8_2A09};

  function automatic logic [63:0] next_descriptor();
    logic [31:0] source;
    logic [15:0] length;
    int pick;
    pick = below(100);
    if (pick < 30) source = heavy_source[below(4)];
    else if (pick < 45) source = {heavy_source[below(4)][31:12], 12'(random32())};
    else source = random32();
    pick = below(100);
    if (pick < 40) length = 16'd64;
    else if (pick < 55) length = 16'd1518;
    else if (pick < 58) length = 16'(random32());
    else length = 16'd64 + 16'(below(1455));
    return {8'(random32()), 8'(random32()), length, source};
  endfunction

  always @(posedge clk) begin
    bit taken;
    taken = seen_desc_valid && seen_desc_ready === 1'b1;
    #(drive_delay);
    case (traffic)
      TRAFFIC_IDLE: desc_valid = 1'b0;
      TRAFFIC_FULL: begin
        if (taken || !desc_valid) desc_data = next_descriptor();
        desc_valid = 1'b1;
      end
      TRAFFIC_RANDOM: begin
        if (taken || !desc_valid) begin
          desc_valid = below(100) < busy_percent;
          desc_data = next_descriptor();
        end else if (below(8) == 0) desc_valid = 1'b0;
      end
      TRAFFIC_BURSTS: begin
        if (taken && burst_left > 0) burst_left--;
        if (burst_left == 0 && gap_left == 0) begin
          burst_left = 1 + below(8);
          gap_left = 1 + below(40);
        end
        if (burst_left == 0) gap_left--;
        if (taken || !desc_valid) desc_data = next_descriptor();
        desc_valid = burst_left > 0;
      end
      TRAFFIC_COUNT: begin
        if (taken && count_left > 0) count_left--;
        if (taken || !desc_valid) desc_data = next_descriptor();
        desc_valid = count_left > 0;
      end
      default: desc_valid = 1'b0;
    endcase
  end

  function automatic void random_traffic();
    int pick;
    pick = below(100);
    if (pick < 25) traffic = TRAFFIC_FULL;
    else if (pick < 65) begin
      traffic = TRAFFIC_RANDOM;
      busy_percent = 10 + below(86);
    end else if (pick < 85) begin
      traffic = TRAFFIC_BURSTS;
      burst_left = 0;
      gap_left = 0;
    end else traffic = TRAFFIC_IDLE;
  endfunction

  // AXI MASTER
  // A request is raised drive_delay after a rising edge of axi_clk, and ready and valid are taken
  // from the samples at the falling edge of clk in the second half of the axi_clk cycle. While the
  // AXI reset is asserted both channels abort what they are doing and wait.
  bit axi_abort = 1;                   // cleared when the AXI reset is first released
  bit backpressure = 0;

  task automatic axi_step();
    @(posedge axi_clk);
    #(drive_delay);
  endtask

  task automatic core_step();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic axi_sample();
    @(axi_sampled);
  endtask

  always @(posedge axi_clk) begin
    #(drive_delay);
    s_axi_rready = backpressure ? below(3) == 0 : 1'b1;
    s_axi_bready = backpressure ? below(3) == 0 : 1'b1;
  end

  // read statistics
  longint lane_low_reads [16];         // counter low-half requests taken, by lane field
  longint lane_low_okay [16];
  longint high_reads = 0;
  longint register_reads = 0;
  longint refused_reads = 0;
  longint aborted_reads = 0;
  bit covered [LANES][WORDS];
  int covered_words = 0;
  bit read_in_flight = 0;
  bit write_in_flight = 0;

  // From just after an axi_clk edge; returns just after the edge that takes the response.
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    data = '0;
    response = ABORTED;
    read_in_flight = 1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do axi_sample(); while (seen_arready !== 1'b1 && !axi_abort);
    axi_step();
    s_axi_arvalid = 1'b0;
    if (!axi_abort) begin
      if (address[15] && address[2:0] == 3'b000) lane_low_reads[address[14:11]]++;
      else if (address[15] && address[2:0] == 3'b100) high_reads++;
      else register_reads++;
      do axi_sample(); while (!(seen_rvalid === 1'b1 && seen_rready === 1'b1) && !axi_abort);
      if (!axi_abort) begin
        data = seen_rdata;
        response = seen_rresp;
        axi_step();
      end
    end
    read_in_flight = 0;
    if (response == ABORTED) aborted_reads++;
    else if (response != OKAY) refused_reads++;
    else if (address[15] && address[2:0] == 3'b000 && address[14:11] < LANES) begin
      lane_low_okay[address[14:11]]++;
      if (!covered[address[14:11]][address[10:3]]) begin
        covered[address[14:11]][address[10:3]] = 1;
        covered_words++;
      end
    end
  endtask

  longint writes_done = 0;
  longint writes_refused = 0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    response = ABORTED;
    write_in_flight = 1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do axi_sample(); while (seen_awready !== 1'b1 && !axi_abort);
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!axi_abort) begin
      do axi_sample(); while (!(seen_bvalid === 1'b1 && seen_bready === 1'b1) && !axi_abort);
      if (!axi_abort) begin
        response = seen_bresp;
        axi_step();
      end
    end
    write_in_flight = 0;
    if (response == OKAY) writes_done++;
    else if (response != ABORTED) writes_refused++;
  endtask

  function automatic logic [15:0] counter_address(int lane, int index, bit high);
    return {1'b1, 4'(lane), 8'(index), high, 2'b00};
  endfunction

  // READ CHANNEL
  // Counter reads walk every lane and index in a new random order in each round, with the high
  // half of the same word read next in a third of them, and register reads, refused reads and
  // lanes out of range now and then. The directed cases take the channel while it is paused.
  bit reader_pause = 0;
  bit reader_idle = 0;
  longint hot_reads = 0;
  int schedule [$];
  int read_rounds = 0;

  function automatic void new_schedule();
    int order [LANES * WORDS];
    for (int i = 0; i < LANES * WORDS; i++) order[i] = i;
    for (int i = LANES * WORDS - 1; i > 0; i--) begin
      int j;
      int held;
      j = below(i + 1);
      held = order[i];
      order[i] = order[j];
      order[j] = held;
    end
    for (int i = 0; i < LANES * WORDS; i++) schedule.push_back(order[i]);
    read_rounds++;
  endfunction

  // The word of a source in a lane: the /8 prefix in lane 0, the H3 index of release 1.4's
  // package elsewhere.
  function automatic int lane_index(int lane, logic [31:0] source);
    logic [7:0] index;
    if (lane == 0) return int'(source[31:24]);
    for (int row = 0; row < 8; row++) index[row] = ^(source & hhd_h3_pkg::H3_MASK[lane - 1][row]);
    return int'(index);
  endfunction

  function automatic logic [15:0] register_address();
    int pick;
    pick = below(10);
    case (pick)
      0: return 16'h0000;
      1, 2: return 16'h0004;
      3: return 16'h0008;
      4: return 16'h000C;
      5, 6: return 16'(16'h0100 + 4 * below(14));
      7: return 16'(4 * below(16'h2000));
      8: return counter_address(13 + below(3), below(WORDS), below(2));
      default: return 16'(16'h8000 | (16'(random32()) & 16'h7FFF)) | 16'h0001;
    endcase
  endfunction

  // A fifth of the counter reads go to a word that a heavy source counts on in some lane, in
  // that lane or another, so that read slots fall between packets on the same index.
  initial begin : reader
    logic [31:0] data;
    logic [1:0] response;
    int word;
    forever begin
      if (axi_abort || reader_pause) begin
        reader_idle = reader_pause;
        axi_step();
        continue;
      end
      reader_idle = 0;
      if (below(100) < 6) begin
        axi_read(register_address(), data, response);
        continue;
      end
      if (below(5) == 0) begin
        word = below(LANES) * WORDS + lane_index(below(LANES), heavy_source[below(4)]);
        hot_reads++;
      end else begin
        if (schedule.size() == 0) new_schedule();
        word = schedule.pop_front();
      end
      axi_read(counter_address(word / WORDS, word % WORDS, 0), data, response);
      if (response == ABORTED || axi_abort || reader_pause) continue;
      if (below(3) == 0) axi_read(counter_address(word / WORDS, word % WORDS, 1), data, response);
      else if (below(20) == 0) axi_read(counter_address(below(LANES), below(WORDS), 1), data, response);
    end
  end

  // WRITE CHANNEL
  // Writes of the scenario go first; between them, random register writes now and then: limits
  // with random strobes, the epoch length at or near the floor (or below it, which the block takes
  // as the floor), CONTROL without its clear bit, and addresses that no register has.
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } write_t;
  write_t write_queue [$];
  bit random_writes = 0;

  function automatic void queue_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    write_t item;
    item.address = address;
    item.data = data;
    item.strobe = strobe;
    write_queue.push_back(item);
  endfunction

  function automatic write_t random_write();
    write_t item;
    int pick;
    pick = below(100);
    item.strobe = 4'hF;
    if (pick < 45) begin
      item.address = 16'(16'h0100 + 8 * below(7));
      item.data = 32'd40000 << below(7);
      if (below(4) == 0) item.strobe = 4'(1 + below(15));
    end else if (pick < 65) begin
      item.address = 16'(16'h0104 + 8 * below(7));
      item.data = 32'd40 << below(8);
      if (below(8) == 0) item.data = random32();
    end else if (pick < 80) begin
      // below the floor, which is stored as the floor, or the floor under any strobe
      item.address = 16'h0008;
      if (below(2) == 0) item.data = 32'(below(32'h0001_0000));
      else begin
        item.data = EPOCH_FLOOR;
        item.strobe = 4'(1 + below(15));
      end
    end else if (pick < 90) begin
      item.address = 16'h000C;
      item.data = random32() & ~32'h1;
      item.strobe = 4'(below(16));
    end else begin
      item.address = 16'(4 * below(16'h2000));
      if (item.address == 16'h0008 || item.address == 16'h000C || item.address[15:8] == 8'h01) item.address = 16'h0040;
      item.data = random32();
    end
    return item;
  endfunction

  initial begin : writer
    write_t item;
    logic [1:0] response;
    int gap;
    gap = 0;
    forever begin
      if (axi_abort) begin
        axi_step();
        continue;
      end
      if (write_queue.size() > 0) begin
        item = write_queue[0];
        axi_write(item.address, item.data, item.strobe, response);
        if (response == ABORTED) continue;
        void'(write_queue.pop_front());
      end else if (random_writes && gap <= 0) begin
        item = random_write();
        axi_write(item.address, item.data, item.strobe, response);
        gap = 200 + below(1800);
      end else begin
        axi_step();
        gap--;
      end
    end
  end

  task automatic wait_writes();
    while (write_queue.size() > 0 || write_in_flight) axi_step();
  endtask

  // RESETS
  int core_resets = 0;
  int core_resets_in_traffic = 0;
  int axi_resets = 0;
  int axi_resets_in_traffic = 0;

  task automatic core_reset_pulse(input int cycles);
    core_step();
    rst_n = 1'b0;
    core_resets++;
    if (traffic != TRAFFIC_IDLE && read_in_flight) core_resets_in_traffic++;
    repeat (cycles) core_step();
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(input int cycles);
    axi_step();
    axi_rst_n = 1'b0;
    axi_abort = 1;
    axi_resets++;
    if (traffic != TRAFFIC_IDLE && (read_in_flight || write_in_flight)) axi_resets_in_traffic++;
    repeat (cycles) axi_step();
    axi_rst_n = 1'b1;
    // The masters offer again two axi_clk edges after the release, before the reset has left
    // the block's synchronizer.
    repeat (2) axi_step();
    axi_abort = 0;
  endtask

  // SCENARIO STEPS
  task automatic wait_passes_done();
    int guard;
    guard = 0;
    while ((u13.clearing === 1'b1 || u13.sweeping === 1'b1 || u13.rst !== 1'b0) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
  endtask

  // Random traffic until the epoch has changed so many times, returning in the cycle after the
  // last change, when its sweep pass has just begun.
  task automatic wait_epoch_changes(input int changes, input int cycle_limit);
    int target;
    int start;
    int next_mode;
    target = epoch_changes + changes;
    start = core_edges;
    next_mode = core_edges;
    while (epoch_changes < target && core_edges - start < cycle_limit && !stop_requested) begin
      if (core_edges >= next_mode) begin
        if (below(4) == 0) backpressure = below(5) == 0;
        random_traffic();
        next_mode = core_edges + 500 + below(3000);
      end
      @(posedge clk);
    end
  endtask

  task automatic traffic_for(input int cycles);
    int start;
    start = core_edges;
    while (core_edges - start < cycles && !stop_requested) begin
      wait_cycles(300 + below(2000));
      if (below(4) == 0) backpressure = below(5) == 0;
      random_traffic();
    end
  endtask

  task automatic pause_reader();
    reader_pause = 1;
    while (!reader_idle) axi_step();
  endtask

  // A counter read whose low half shows a count, so that a word held by a lane's read-back
  // select would change the next read's answer.
  task automatic read_counted(output int lane, output int index, output bit found);
    logic [31:0] data;
    logic [1:0] response;
    found = 0;
    for (int attempt = 0; attempt < 64 && !found; attempt++) begin
      lane = below(LANES);
      index = below(WORDS);
      axi_read(counter_address(lane, index, 0), data, response);
      found = response == OKAY && data[25:0] != 0;
    end
  endtask

  int directed_no_slot = 0;
  int directed_with_packets = 0;

  // Two counter reads to different lanes with no slot at all between them: no descriptor is
  // offered, and no pass runs. Half of them read the high half of the first word in between,
  // which asks nothing of the core.
  task automatic directed_reads(input bit packets_between, input int pairs);
    int lane;
    int index;
    int second;
    int second_index;
    int before_no_slot;
    int before_with_packets;
    bit found;
    logic [31:0] data;
    logic [1:0] response;
    int done;
    done = 0;
    for (int attempt = 0; attempt < 4 * pairs && done < pairs && !stop_requested; attempt++) begin
      traffic = TRAFFIC_IDLE;
      wait_cycles(40);
      wait_passes_done();
      axi_step();
      read_counted(lane, index, found);
      if (!found) continue;
      second = (lane + 1 + below(LANES - 1)) % LANES;
      second_index = below(2) == 0 ? index : below(WORDS);
      before_no_slot = pairs_no_slot;
      before_with_packets = pairs_with_packets;
      if (packets_between) begin
        count_left = 1 + below(6);
        traffic = TRAFFIC_COUNT;
      end else if (below(2) == 0) axi_read(counter_address(lane, index, 1), data, response);
      axi_read(counter_address(second, second_index, 0), data, response);
      if (packets_between) begin
        while (count_left > 0) @(posedge clk);
        traffic = TRAFFIC_IDLE;
      end
      if (response != OKAY) continue;
      if (!packets_between && pairs_no_slot == before_no_slot + 1 && pairs_with_packets == before_with_packets &&
          last_pair_first == lane && last_pair_second == second) begin
        directed_no_slot++;
        done++;
      end
      if (packets_between && pairs_with_packets == before_with_packets + 1 && pairs_no_slot == before_no_slot &&
          last_pair_first == lane && last_pair_second == second) begin
        directed_with_packets++;
        done++;
      end
    end
  endtask

  // +skip_directed leaves the directed cases out, to see the run fail for their absence.
  task automatic directed_cases();
    if ($test$plusargs("skip_directed")) return;
    pause_reader();
    directed_reads(0, directed_pairs);
    directed_reads(1, directed_pairs);
    reader_pause = 0;
  endtask

  task automatic program_limits();
    for (int k = 0; k < 7; k++) begin
      queue_write(16'(16'h0100 + 8 * k), 32'd400000 >> k);
      queue_write(16'(16'h0104 + 8 * k), 32'd400 >> (k / 2));
    end
  endtask

  // WATCHDOG
  always @(posedge clk)
    if (core_edges > max_cycles && !stop_requested) begin
      stop_requested = 1;
      stop_reason = $sformatf("watchdog at cycle %0d", core_edges);
    end

  // RUN
  task automatic scenario();
    // power-up: both resets from time 0, the AXI side released first, the clear pass after reset
    wait_cycles(40);
    axi_step();
    axi_rst_n = 1'b1;
    axi_abort = 0;
    core_step();
    rst_n = 1'b1;
    queue_write(16'h0008, EPOCH_FLOOR);
    program_limits();
    wait_writes();
    wait_passes_done();

    // random traffic across epoch changes at the floor length, with their sweep passes, and a
    // commanded clear in the sweep pass of the last change, under full traffic, which makes the
    // pass take a slot only after each run of 63 descriptors
    random_writes = 1;
    wait_epoch_changes(epochs_per_stretch, 400000);
    traffic = TRAFFIC_FULL;
    queue_write(16'h000C, 32'h1);
    wait_writes();
    random_writes = 1;
    traffic_for(20000);
    random_writes = 0;
    wait_writes();
    traffic = TRAFFIC_RANDOM;
    busy_percent = 70;
    queue_write(16'h000C, 32'h0000_0001, 4'b0001);
    wait_writes();
    random_writes = 1;

    // directed reads once the words have counted for a while
    traffic_for(30000);
    directed_cases();

    // core reset in traffic with a counter read waiting, then traffic to the next epoch change
    traffic_for(6000);
    traffic = TRAFFIC_FULL;
    wait_cycles(below(60));
    while (!read_in_flight) @(posedge clk);
    core_reset_pulse(20 + below(20));
    wait_epoch_changes(epochs_per_stretch, 400000);
    traffic_for(10000);

    // AXI reset in traffic with both channels busy, then the floor length again
    traffic = TRAFFIC_RANDOM;
    busy_percent = 80;
    queue_write(16'(16'h0100 + 8 * below(7)), 32'd100000);
    while (!(read_in_flight && write_in_flight) && !stop_requested) @(posedge clk);
    axi_reset_pulse(6 + below(20));
    queue_write(16'h0008, EPOCH_FLOOR);
    program_limits();
    wait_writes();
    wait_epoch_changes(epochs_per_stretch, 400000);

    // directed reads again, then every lane and index covered
    traffic_for(20000);
    directed_cases();
    while (covered_words < LANES * WORDS && !stop_requested) traffic_for(5000);

    // drain
    random_writes = 0;
    traffic = TRAFFIC_IDLE;
    backpressure = 0;
    wait_writes();
    pause_reader();
    wait_cycles(200);
  endtask

  function automatic string check_happened();
    if (core_cycles_compared == 0 || samples_compared == 0) return "nothing was compared";
    if (accepted == 0 || verdicts == 0) return "no descriptor traffic";
    if (flagged_verdicts == 0) return "no verdict flagged a level";
    if (covered_words < LANES * WORDS)
      return $sformatf("%0d of %0d lane and index words read", covered_words, LANES * WORDS);
    if (floor_epoch_changes < 3 * epochs_per_stretch)
      return $sformatf("%0d epoch changes at the floor length, expected %0d", floor_epoch_changes,
                       3 * epochs_per_stretch);
    if (sweep_passes < 3 * epochs_per_stretch) return $sformatf("%0d sweep passes", sweep_passes);
    if (clear_starts < 2) return $sformatf("%0d commanded clears, expected 2", clear_starts);
    if (clears_in_sweep < 1) return "no commanded clear in a sweep pass";
    if (writes_done == 0 || writes_refused == 0) return "register writes missing";
    if (core_resets_in_traffic != 1) return "no core reset in traffic";
    if (axi_resets_in_traffic != 1) return "no AXI reset in traffic";
    if (directed_no_slot < 2 * directed_pairs)
      return $sformatf("directed case without a slot between two reads happened %0d of %0d times", directed_no_slot,
                       2 * directed_pairs);
    if (directed_with_packets < 2 * directed_pairs)
      return $sformatf("directed case with packets between two reads happened %0d of %0d times",
                       directed_with_packets, 2 * directed_pairs);
    return "";
  endfunction

  initial begin : run
    string missing;
    string lanes_line;
    longint low_total;
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int i = 0; i < 8; i++) void'(random32());
    fork
      scenario();
      wait (stop_requested);
    join_any
    disable fork;

    $display("lockstep: clk %0.3f ns, axi_clk %0.3f ns, seed %0d, %0d epoch changes a stretch", period_ns,
             2.0 * period_ns, seed, epochs_per_stretch);
    $display("compared %0d clk cycles and %0d axi_clk cycles, %0d ports in %0d samples (%0d with an unknown bit), %0d mismatches",
             core_cycles_compared, axi_cycles_compared, PORTS, samples_compared, unknown_samples, mismatches);
    for (int port = 0; port < PORTS; port++)
      if (port_mismatches[port] != 0) $display("  %0d mismatches on %s", port_mismatches[port], port_name[port]);
    $display("descriptors accepted %0d, verdicts %0d (%0d flagged), packet slots %0d, read slots %0d", accepted,
             verdicts, flagged_verdicts, packet_slots, read_slots);
    lanes_line = "";
    low_total = 0;
    for (int lane = 0; lane < 16; lane++) begin
      lanes_line = {lanes_line, $sformatf(" %0d", lane_low_reads[lane])};
      low_total += lane_low_reads[lane];
    end
    $display("counter reads issued per lane 0..15:%s (%0d in all)", lanes_line, low_total);
    lanes_line = "";
    for (int lane = 0; lane < LANES; lane++) lanes_line = {lanes_line, $sformatf(" %0d", lane_low_okay[lane])};
    $display("counter reads answered OKAY per lane 0..12:%s", lanes_line);
    $display("high halves %0d, register reads %0d, refused %0d, aborted %0d, %0d read rounds, %0d to heavy words, %0d of %0d words read",
             high_reads, register_reads, refused_reads, aborted_reads, read_rounds, hot_reads, covered_words,
             LANES * WORDS);
    $display("epoch changes %0d (%0d at the floor length), sweep passes %0d, commanded clears %0d (%0d in a sweep pass)",
             epoch_changes, floor_epoch_changes, sweep_passes, clear_starts, clears_in_sweep);
    $display("register writes %0d OKAY, %0d SLVERR; core resets %0d (%0d in traffic), AXI resets %0d (%0d in traffic)",
             writes_done, writes_refused, core_resets, core_resets_in_traffic, axi_resets, axi_resets_in_traffic);
    $display("read pairs to two lanes: %0d with no slot between (%0d directed), %0d with packets between (%0d directed)",
             pairs_no_slot, directed_no_slot, pairs_with_packets, directed_with_packets);

    // A failing run reports an error, for the simulator's exit status, before its last line.
    missing = check_happened();
    if (mismatches > 0 || stop_requested || missing != "") $error("lockstep: the run failed");
    if (mismatches > 0)
      $display("LOCKSTEP FAIL %0d mismatches, the first at cycle %0d on %s", mismatches, first_mismatch_cycle,
               first_mismatch_port);
    else if (stop_requested) $display("LOCKSTEP FAIL %s", stop_reason);
    else if (missing != "") $display("LOCKSTEP FAIL %s", missing);
    else $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
