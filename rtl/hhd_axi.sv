// AXI4-Lite register file and counter read-back.
module hhd_axi
  import hhd_pkg::*;
#(
  parameter int LEVELS = 7,
  localparam int LANES = 2 * LEVELS - 1
) (
  input  logic                        axi_clk,
  input  logic                        axi_rst,
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [15:0]                 s_axi_awaddr,
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  output logic [1:0]                  s_axi_bresp,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  input  logic [15:0]                 s_axi_araddr,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,

  // Core status
  input  logic                        busy,
  input  logic                        sweeping,
  input  logic [TAG_BITS-1:0]         tag,

  // Register file
  output logic [31:0]                 epoch_length,
  output logic [BYTE_BITS*LEVELS-1:0] byte_limits,
  output logic [PACKET_BITS*LEVELS-1:0] packet_limits,

  // Counter read, core side
  input  logic                        take_read,
  input  logic                        read_issued,
  input  logic [WORD_BITS-1:0]        readback_word,
  output logic                        read_due,
  output logic                        read_due_next,
  output logic [3:0]                  read_lane,
  output logic [7:0]                  read_index
);

  // WRITE HANDSHAKE
  // Ready registers follow the valids without a reset, so that a request
  // offered while the reset acts is taken in the first cycle after it.
  logic write_ready;
  logic write_fire;
  logic write_hit;
  logic b_pending;
  logic b_error;

  assign s_axi_awready = write_ready & !axi_rst;
  assign s_axi_wready = write_ready & !axi_rst;
  assign s_axi_bvalid = b_pending & !axi_rst;
  assign s_axi_bresp = b_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
  assign write_fire = s_axi_awready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    write_ready <= s_axi_awvalid & s_axi_wvalid & !b_pending & !write_fire;
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      b_pending <= 1'b0;
      b_error <= 1'b0;
    end else if (write_fire) begin
      b_pending <= 1'b1;
      b_error <= !write_hit;
    end else if (s_axi_bready) begin
      b_pending <= 1'b0;
    end
  end

  // WRITE DECODE
  logic [31:0]        strobe_mask;
  logic               write_epoch;
  logic [LEVELS-1:0]  write_byte;
  logic [LEVELS-1:0]  write_packet;

  always_comb begin
    for (int strobe = 0; strobe < 4; strobe++) begin
      strobe_mask[8*strobe +: 8] = {8{s_axi_wstrb[strobe]}};
    end
  end

  always_comb begin
    write_epoch = s_axi_awaddr == ADDRESS_EPOCH_LENGTH;
    for (int k = 0; k < LEVELS; k++) begin
      write_byte[k] = s_axi_awaddr == ADDRESS_LIMITS + 16'(8*k);
      write_packet[k] = s_axi_awaddr == ADDRESS_LIMITS + 16'(8*k + 4);
    end
  end

  assign write_hit = write_epoch | (|write_byte) | (|write_packet);

  // EPOCH LENGTH
  // Every register of the file is gated by its own write, and by the reset
  // to let the reset value in.
  logic        epoch_clk;
  logic [31:0] epoch_merged;

  assign epoch_merged = (epoch_length & ~strobe_mask) | (s_axi_wdata & strobe_mask);

  hhd_clock_gate u_gate_epoch (
    .clk(axi_clk),
    .enable(axi_rst | (write_fire & write_epoch)),
    .scan_en(scan_en),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (axi_rst) begin
      epoch_length <= EPOCH_LENGTH_RESET;
    end else if (epoch_merged < EPOCH_LENGTH_FLOOR) begin
      epoch_length <= EPOCH_LENGTH_FLOOR;
    end else begin
      epoch_length <= epoch_merged;
    end
  end

  // LIMITS
  for (genvar k = 0; k < LEVELS; k++) begin : u_limit_gen
    logic                   byte_clk;
    logic                   packet_clk;
    logic [BYTE_BITS-1:0]   byte_limit;
    logic [PACKET_BITS-1:0] packet_limit;
    logic [31:0]            byte_merged;
    logic [31:0]            packet_merged;

    assign byte_limits[BYTE_BITS*k +: BYTE_BITS] = byte_limit;
    assign packet_limits[PACKET_BITS*k +: PACKET_BITS] = packet_limit;
    assign byte_merged = (byte_limit & ~strobe_mask) | (s_axi_wdata & strobe_mask);
    assign packet_merged = ({{(32 - PACKET_BITS){1'b0}}, packet_limit} & ~strobe_mask) | (s_axi_wdata & strobe_mask);

    hhd_clock_gate u_gate_byte (
      .clk(axi_clk),
      .enable(axi_rst | (write_fire & write_byte[k])),
      .scan_en(scan_en),
      .gated_clk(byte_clk)
    );

    hhd_clock_gate u_gate_packet (
      .clk(axi_clk),
      .enable(axi_rst | (write_fire & write_packet[k])),
      .scan_en(scan_en),
      .gated_clk(packet_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (axi_rst) begin
        byte_limit <= '1;
      end else begin
        byte_limit <= byte_merged;
      end
    end

    // A packet limit above the count's range is stored as all ones.
    always_ff @(posedge packet_clk) begin
      if (axi_rst | (|packet_merged[31:PACKET_BITS])) begin
        packet_limit <= '1;
      end else begin
        packet_limit <= packet_merged[PACKET_BITS-1:0];
      end
    end
  end

  // READ HANDSHAKE
  logic        read_ready;
  logic        read_fire;
  logic        r_pending;
  logic        r_error;
  logic [31:0] r_data;
  logic        request_pending;

  assign s_axi_arready = read_ready & !axi_rst;
  assign s_axi_rvalid = r_pending & !axi_rst;
  assign s_axi_rresp = r_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
  assign s_axi_rdata = r_data;
  assign read_fire = s_axi_arready & s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    read_ready <= s_axi_arvalid & !r_pending & !request_pending & !read_fire;
  end

  // READ DECODE
  logic [3:0]   address_lane;
  logic [7:0]   address_index;
  logic         counter_low;
  logic         counter_high;
  logic         register_hit;
  logic [31:0]  register_data;

  assign address_lane = s_axi_araddr[14:11];
  assign address_index = s_axi_araddr[10:3];
  assign counter_low = s_axi_araddr[15] & (s_axi_araddr[2:0] == 3'b000);
  assign counter_high = s_axi_araddr[15] & (s_axi_araddr[2:0] == 3'b100);

  always_comb begin
    register_hit = 1'b1;
    register_data = '0;
    case (s_axi_araddr)
      ADDRESS_ID: begin
        register_data = BLOCK_ID + 32'(LEVELS);
      end
      ADDRESS_STATUS: begin
        register_data = {28'd0, busy, sweeping, tag};
      end
      ADDRESS_EPOCH_LENGTH: begin
        register_data = epoch_length;
      end
      default: begin
        register_hit = 1'b0;
      end
    endcase
    for (int k = 0; k < LEVELS; k++) begin
      if (s_axi_araddr == ADDRESS_LIMITS + 16'(8*k)) begin
        register_hit = 1'b1;
        register_data = byte_limits[BYTE_BITS*k +: BYTE_BITS];
      end
      if (s_axi_araddr == ADDRESS_LIMITS + 16'(8*k + 4)) begin
        register_hit = 1'b1;
        register_data = {{(32 - PACKET_BITS){1'b0}}, packet_limits[PACKET_BITS*k +: PACKET_BITS]};
      end
    end
  end

  // COUNTER READ, REGISTER SIDE
  // A low-half read posts a request by toggling its tag and waits for the
  // core to echo that tag. The busy level wins over a matching tag, because
  // the core's reset sets the echoed tag equal to the request's.
  logic                   request_tag;
  logic                   response_tag;
  logic [WORD_BITS-1:0]   response_word;
  logic                   held_valid;
  logic [WORD_BITS-33:0]  held_high;
  logic                   held_match;
  logic                   lane_in_range;

  assign lane_in_range = address_lane < 4'(LANES);
  assign held_match = held_valid & (address_lane == read_lane) & (address_index == read_index);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      request_pending <= 1'b0;
      request_tag <= 1'b0;
      held_valid <= 1'b0;
      r_pending <= 1'b0;
      r_error <= 1'b0;
    end else if (request_pending) begin
      if (busy) begin
        request_pending <= 1'b0;
        held_valid <= 1'b0;
        r_pending <= 1'b1;
        r_error <= 1'b1;
      end else if (response_tag == request_tag) begin
        request_pending <= 1'b0;
        held_valid <= 1'b1;
        r_pending <= 1'b1;
        r_error <= 1'b0;
      end
    end else if (read_fire) begin
      if (counter_low & lane_in_range & !busy) begin
        request_pending <= 1'b1;
        request_tag <= !request_tag;
      end else begin
        r_pending <= 1'b1;
        r_error <= !(register_hit | (counter_high & held_match));
      end
      if (counter_low | busy) begin
        held_valid <= 1'b0;
      end
    end else begin
      if (s_axi_rready) begin
        r_pending <= 1'b0;
      end
      if (busy) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (request_pending) begin
      if (busy) begin
        r_data <= '0;
      end else if (response_tag == request_tag) begin
        r_data <= response_word[31:0];
        held_high <= response_word[WORD_BITS-1:32];
      end
    end else if (read_fire) begin
      if (register_hit) begin
        r_data <= register_data;
      end else if (counter_high & held_match) begin
        r_data <= {{(64 - WORD_BITS){1'b0}}, held_high};
      end else begin
        r_data <= '0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_fire & counter_low) begin
      read_lane <= address_lane;
      read_index <= address_index;
    end
  end

  // COUNTER READ, CORE SIDE
  // Either reset marks the request as served and echoes its tag, which
  // drops a waiting request and any response still in the lanes. A read
  // slot's word leaves the addressed lane four cycles after the slot's
  // operation register.
  logic       absorb;
  logic       served_tag;
  logic [4:1] read_stage;
  logic       response_clk;

  assign absorb = rst | axi_rst;
  assign read_due_next = !absorb & !take_read & (request_tag != served_tag);

  always_ff @(posedge clk) begin
    read_due <= read_due_next;
    if (absorb | take_read) begin
      served_tag <= request_tag;
    end
    if (absorb) begin
      response_tag <= request_tag;
    end else if (read_stage[4]) begin
      response_tag <= served_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[3:1], read_issued};
    end
  end

  hhd_clock_gate u_gate_response (
    .clk(clk),
    .enable(read_stage[4]),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_word <= readback_word;
  end

endmodule
