// Hierarchical-prefix heavy-hitter detector for one 200GbE port.
module hhd
  import hhd_pkg::*;
#(
  parameter int LEVELS = 7
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,

  output logic        verdict_valid,
  output logic [47:0] verdict_data,

  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = 2 * LEVELS - 1;

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // RESETS
  logic core_reset_n;
  logic axi_reset_n;
  logic rst;
  logic axi_rst;

  hhd_sync u_core_reset_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(core_reset_n)
  );

  hhd_sync u_axi_reset_sync (
    .clk(axi_clk),
    .async_in(axi_rst_n),
    .sync_out(axi_reset_n)
  );

  assign rst = !core_reset_n;
  assign axi_rst = !axi_reset_n;

  // EPOCH AND PASSES
  logic [TAG_BITS-1:0] tag;
  logic                epoch_end;
  logic [31:0]         epoch_length;
  logic [7:0]          sweep_index;
  logic                clearing;
  logic                clearing_next;
  logic                sweeping;
  logic                sweeping_next;
  logic                take_clear;
  logic                take_sweep;
  logic                take_read;

  hhd_epoch u_epoch (
    .clk(clk),
    .rst(rst),
    .clearing(clearing),
    .sweeping(sweeping),
    .epoch_length(epoch_length),
    .tag(tag),
    .epoch_end(epoch_end)
  );

  hhd_sweeper u_sweeper (
    .clk(clk),
    .rst(rst),
    .take_clear(take_clear),
    .take_sweep(take_sweep),
    .epoch_end(epoch_end),
    .sweep_index(sweep_index),
    .clearing(clearing),
    .clearing_next(clearing_next),
    .sweeping(sweeping),
    .sweeping_next(sweeping_next)
  );

  // INGRESS
  logic                read_due;
  logic                read_due_next;
  logic [3:0]          read_lane;
  logic [7:0]          read_index;
  logic                op_valid;
  logic [1:0]          op_code;
  logic [TAG_BITS-1:0] op_tag;
  logic [7:0]          op_index;
  logic [3:0]          op_lane;
  logic [31:0]         op_source;
  logic [15:0]         op_length;
  logic [5:0]          op_dscp;

  hhd_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .tag(tag),
    .clearing(clearing),
    .clearing_next(clearing_next),
    .sweeping(sweeping),
    .sweeping_next(sweeping_next),
    .sweep_index(sweep_index),
    .read_due(read_due),
    .read_due_next(read_due_next),
    .read_lane(read_lane),
    .read_index(read_index),
    .take_clear(take_clear),
    .take_sweep(take_sweep),
    .take_read(take_read),
    .op_valid(op_valid),
    .op_code(op_code),
    .op_tag(op_tag),
    .op_index(op_index),
    .op_lane(op_lane),
    .op_source(op_source),
    .op_length(op_length),
    .op_dscp(op_dscp)
  );

  // HASH
  logic                lane_valid;
  logic [8*LANES-1:0]  lane_index;
  logic [15:0]         lane_length;
  logic                lane_increment;
  logic                lane_clear;
  logic                lane_read;
  logic [3:0]          lane_select;
  logic [TAG_BITS-1:0] lane_tag;

  hhd_hash #(
    .LEVELS(LEVELS)
  ) u_hash (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_code(op_code),
    .op_tag(op_tag),
    .op_index(op_index),
    .op_lane(op_lane),
    .op_source(op_source),
    .op_length(op_length),
    .lane_valid(lane_valid),
    .lane_index(lane_index),
    .lane_length(lane_length),
    .lane_increment(lane_increment),
    .lane_clear(lane_clear),
    .lane_read(lane_read),
    .lane_select(lane_select),
    .lane_tag(lane_tag)
  );

  // LANES
  logic [BYTE_BITS*LEVELS-1:0]   byte_limits;
  logic [PACKET_BITS*LEVELS-1:0] packet_limits;
  logic [LANES-1:0]              over_bytes;
  logic [LANES-1:0]              over_packets;
  logic [WORD_BITS-1:0]          lane_readback [LANES];
  logic [WORD_BITS-1:0]          readback_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane_gen
    localparam int LEVEL = (lane + 1) / 2;

    hhd_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .op_valid(lane_valid),
      .op_index(lane_index[8*lane +: 8]),
      .op_length(lane_length),
      .op_increment(lane_increment),
      .op_clear(lane_clear),
      .op_read(lane_read),
      .op_lane(lane_select),
      .op_tag(lane_tag),
      .byte_limit(byte_limits[BYTE_BITS*LEVEL +: BYTE_BITS]),
      .packet_limit(packet_limits[PACKET_BITS*LEVEL +: PACKET_BITS]),
      .over_bytes(over_bytes[lane]),
      .over_packets(over_packets[lane]),
      .readback_word(lane_readback[lane])
    );
  end

  // Only the addressed lane drives its word, so the lanes are ORed.
  always_comb begin
    readback_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      readback_word = readback_word | lane_readback[lane];
    end
  end

  // THRESHOLD
  hhd_threshold #(
    .LEVELS(LEVELS)
  ) u_threshold (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_code(op_code),
    .op_source(op_source),
    .op_dscp(op_dscp),
    .over_bytes(over_bytes),
    .over_packets(over_packets),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data)
  );

  // REGISTERS
  hhd_axi #(
    .LEVELS(LEVELS)
  ) u_axi (
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .busy(clearing),
    .sweeping(sweeping),
    .tag(tag),
    .epoch_length(epoch_length),
    .byte_limits(byte_limits),
    .packet_limits(packet_limits),
    .take_read(take_read),
    .read_issued(op_valid & (op_code == OP_READ)),
    .readback_word(readback_word),
    .read_due(read_due),
    .read_due_next(read_due_next),
    .read_lane(read_lane),
    .read_index(read_index)
  );

endmodule
