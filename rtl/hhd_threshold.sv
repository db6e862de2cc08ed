// Level flags and verdict from the lanes' limit compares.
module hhd_threshold
  import hhd_pkg::*;
#(
  parameter int LEVELS = 7,
  localparam int LANES = 2 * LEVELS - 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             op_valid,
  input  logic [1:0]       op_code,
  input  logic [31:0]      op_source,
  input  logic [5:0]       op_dscp,

  input  logic [LANES-1:0] over_bytes,
  input  logic [LANES-1:0] over_packets,

  output logic             verdict_valid,
  output logic [47:0]      verdict_data
);

  // PACKET TRACKING
  // Bit e is high in the cycle after edge e of a packet's slot.
  logic       accepted;
  logic [6:1] packet;

  assign accepted = op_valid & (op_code == OP_PACKET);

  always_ff @(posedge clk) begin
    if (rst) begin
      packet <= '0;
    end else begin
      packet <= {packet[5:1], accepted};
    end
  end

  // SOURCE DELAY
  // Registered at edges 1, 3 and 5, since each copy holds for a whole slot.
  logic        source1_clk;
  logic        source3_clk;
  logic        source5_clk;
  logic [31:0] source1;
  logic [31:0] source3;
  logic [31:0] source5;
  logic [5:0]  dscp1;
  logic [5:0]  dscp3;
  logic [5:0]  dscp5;

  hhd_clock_gate u_gate_source1 (
    .clk(clk),
    .enable(accepted),
    .scan_en(scan_en),
    .gated_clk(source1_clk)
  );

  hhd_clock_gate u_gate_source3 (
    .clk(clk),
    .enable(packet[2]),
    .scan_en(scan_en),
    .gated_clk(source3_clk)
  );

  hhd_clock_gate u_gate_source5 (
    .clk(clk),
    .enable(packet[4]),
    .scan_en(scan_en),
    .gated_clk(source5_clk)
  );

  always_ff @(posedge source1_clk) begin
    source1 <= op_source;
    dscp1 <= op_dscp;
  end

  always_ff @(posedge source3_clk) begin
    source3 <= source1;
    dscp3 <= dscp1;
  end

  always_ff @(posedge source5_clk) begin
    source5 <= source3;
    dscp5 <= dscp3;
  end

  // LANE BITS
  logic             lane_clk;
  logic [LANES-1:0] lane_bytes;
  logic [LANES-1:0] lane_packets;

  hhd_clock_gate u_gate_lane (
    .clk(clk),
    .enable(packet[5]),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_bytes <= over_bytes;
    lane_packets <= over_packets;
  end

  // LEVEL FLAGS
  // A row minimum exceeds a limit only when both rows do. A level is
  // flagged only under a flagged coarser level.
  logic [LEVELS-1:0] raised;
  logic [6:0]        flags;
  logic [2:0]        level;
  logic [31:0]       prefix;

  always_comb begin
    raised[0] = lane_bytes[0] | lane_packets[0];
    for (int k = 1; k < LEVELS; k++) begin
      raised[k] = (lane_bytes[2*k - 1] & lane_bytes[2*k]) | (lane_packets[2*k - 1] & lane_packets[2*k]);
    end
  end

  always_comb begin
    flags = '0;
    flags[0] = raised[0];
    for (int k = 1; k < LEVELS; k++) begin
      flags[k] = raised[k] & flags[k - 1];
    end
  end

  // TIGHTEST PREFIX
  always_comb begin
    level = '0;
    prefix = '0;
    for (int k = 0; k < LEVELS; k++) begin
      if (flags[k]) begin
        level = 3'(k);
        prefix = source5 & ~(32'hFFFF_FFFF >> (8 + 4*k));
      end
    end
  end

  // VERDICT
  logic verdict_clk;
  logic verdict_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_pending <= 1'b0;
    end else begin
      verdict_pending <= packet[6];
    end
  end

  assign verdict_valid = verdict_pending & !rst;

  hhd_clock_gate u_gate_verdict (
    .clk(clk),
    .enable(packet[6]),
    .scan_en(scan_en),
    .gated_clk(verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    verdict_data <= {dscp5, flags, level, prefix};
  end

endmodule
