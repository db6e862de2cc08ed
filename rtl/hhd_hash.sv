// H3 indices of every lane and the hash register.
module hhd_hash
  import hhd_pkg::*;
  import hhd_h3_pkg::*;
#(
  parameter int LEVELS = 7,
  localparam int LANES = 2 * LEVELS - 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   op_valid,
  input  logic [1:0]             op_code,
  input  logic [TAG_BITS-1:0]    op_tag,
  input  logic [7:0]             op_index,
  input  logic [3:0]             op_lane,
  input  logic [31:0]            op_source,
  input  logic [15:0]            op_length,

  output logic                   lane_valid,
  output logic [8*LANES-1:0]     lane_index,
  output logic [15:0]            lane_length,
  output logic                   lane_increment,
  output logic                   lane_clear,
  output logic                   lane_read,
  output logic [3:0]             lane_select,
  output logic [TAG_BITS-1:0]    lane_tag
);

  // H3 INDICES
  // Lane 0 takes the /8 prefix directly. Index bit j of any other lane is
  // the parity of the source bits under row j of its matrix.
  logic packet;
  logic [8*LANES-1:0] index;

  assign packet = op_code == OP_PACKET;

  always_comb begin
    index[7:0] = packet ? op_source[31:24] : op_index;
    for (int lane = 1; lane < LANES; lane++) begin
      for (int row = 0; row < 8; row++) begin
        index[8*lane + row] = packet ? ^(op_source & H3_MASK[lane - 1][row]) : op_index[row];
      end
    end
  end

  // HASH REGISTER
  logic hash_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= op_valid;
    end
  end

  hhd_clock_gate u_gate_hash (
    .clk(clk),
    .enable(op_valid),
    .scan_en(scan_en),
    .gated_clk(hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    lane_index <= index;
    lane_length <= packet ? op_length : '0;
    lane_increment <= packet;
    lane_clear <= op_code == OP_CLEAR;
    lane_read <= op_code == OP_READ;
    lane_select <= op_lane;
    lane_tag <= op_tag;
  end

endmodule
