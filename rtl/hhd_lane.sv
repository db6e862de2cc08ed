// Counter lane with one SRAM, read-modify-write and result forwarding.
module hhd_lane
  import hhd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Operation from the hash register
  input  logic                   op_valid,
  input  logic [7:0]             op_index,
  input  logic [15:0]            op_length,
  input  logic                   op_increment,
  input  logic                   op_clear,
  input  logic                   op_read,
  input  logic [3:0]             op_lane,
  input  logic [TAG_BITS-1:0]    op_tag,

  // Limits of this lane's level
  input  logic [BYTE_BITS-1:0]   byte_limit,
  input  logic [PACKET_BITS-1:0] packet_limit,

  output logic                   over_bytes,
  output logic                   over_packets,
  output logic [WORD_BITS-1:0]   readback_word
);

  // STAGE VALIDS
  logic valid_read;    // SRAM output holds the read word
  logic valid_update;  // read word and forward select registered
  logic valid_write;   // result registered, written at the next edge

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_read <= 1'b0;
      valid_update <= 1'b0;
      valid_write <= 1'b0;
    end else begin
      valid_read <= op_valid;
      valid_update <= valid_read;
      valid_write <= valid_update;
    end
  end

  // ADDRESS STAGE
  logic                   address_clk;
  logic [7:0]             index;
  logic [15:0]            length;
  logic                   increment;
  logic                   clear;
  logic                   read_back;
  logic [TAG_BITS-1:0]    tag;

  hhd_clock_gate u_gate_address (
    .clk(clk),
    .enable(op_valid),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    index <= op_index;
    length <= op_length;
    increment <= op_increment;
    clear <= op_clear;
    read_back <= op_read & (op_lane == 4'(LANE));
    tag <= op_tag;
  end

  // SRAM
  logic [7:0]             result_index;
  logic [TAG_BITS-1:0]    result_tag;
  logic [BYTE_BITS-1:0]   result_bytes;
  logic [PACKET_BITS-1:0] result_packets;
  logic [63:0]            sram_word;

  // A write comes three cycles after its own slot's read, so it falls
  // between two reads and never meets one.
  hhd_sram u_sram (
    .clk(clk),
    .enable(op_valid | valid_write),
    .write(valid_write),
    .address(valid_write ? result_index : op_index),
    .write_data({{(64 - WORD_BITS){1'b0}}, result_tag, result_bytes, result_packets}),
    .read_data(sram_word)
  );

  // READ STAGE
  // The previous slot's result is written one cycle after this slot's read,
  // so it is forwarded. Both sources go through the stale check here, which
  // leaves only the add for the next stage.
  logic                   read_clk;
  logic                   forward;
  logic                   use_forward;
  logic                   use_sram;
  logic [BYTE_BITS-1:0]   read_bytes;
  logic [PACKET_BITS-1:0] read_packets;

  assign forward = valid_write & (result_index == index);

  hhd_clock_gate u_gate_read (
    .clk(clk),
    .enable(valid_read),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    use_forward <= forward & (result_tag == tag) & !clear;
    use_sram <= !forward & (sram_word[TAG_LSB +: TAG_BITS] == tag) & !clear;
    read_bytes <= sram_word[BYTE_LSB +: BYTE_BITS];
    read_packets <= sram_word[PACKET_BITS-1:0];
  end

  // UPDATE STAGE
  logic                   update_clk;
  logic                   result_read_back;
  logic [BYTE_BITS-1:0]   base_bytes;
  logic [PACKET_BITS-1:0] base_packets;
  logic [BYTE_BITS:0]     byte_sum;
  logic [PACKET_BITS:0]   packet_sum;

  assign base_bytes = ({BYTE_BITS{use_forward}} & result_bytes) | ({BYTE_BITS{use_sram}} & read_bytes);
  assign base_packets = ({PACKET_BITS{use_forward}} & result_packets) | ({PACKET_BITS{use_sram}} & read_packets);
  assign byte_sum = {1'b0, base_bytes} + {{(BYTE_BITS + 1 - 16){1'b0}}, length};
  assign packet_sum = {1'b0, base_packets} + {{PACKET_BITS{1'b0}}, increment};

  hhd_clock_gate u_gate_update (
    .clk(clk),
    .enable(valid_update),
    .scan_en(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    result_index <= index;
    result_tag <= tag;
    result_bytes <= byte_sum[BYTE_BITS] ? '1 : byte_sum[BYTE_BITS-1:0];
    result_packets <= packet_sum[PACKET_BITS] ? '1 : packet_sum[PACKET_BITS-1:0];
    result_read_back <= read_back;
  end

  // READ-BACK
  assign readback_word = {WORD_BITS{result_read_back}} & {result_tag, result_bytes, result_packets};

  // LIMIT COMPARE
  logic compare_clk;

  hhd_clock_gate u_gate_compare (
    .clk(clk),
    .enable(valid_write),
    .scan_en(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    over_bytes <= result_bytes > byte_limit;
    over_packets <= result_packets > packet_limit;
  end

endmodule
