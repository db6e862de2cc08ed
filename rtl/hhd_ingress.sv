// Descriptor port, issue phase and slot choice.
module hhd_ingress
  import hhd_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                desc_valid,
  input  logic [63:0]         desc_data,
  output logic                desc_ready,

  // Slot state
  input  logic [TAG_BITS-1:0] tag,
  input  logic                clearing,
  input  logic                clearing_next,
  input  logic                sweeping,
  input  logic                sweeping_next,
  input  logic [7:0]          sweep_index,
  input  logic                read_due,
  input  logic                read_due_next,
  input  logic [3:0]          read_lane,
  input  logic [7:0]          read_index,
  output logic                take_clear,
  output logic                take_sweep,
  output logic                take_read,

  // Slot operation, registered at the accepting edge
  output logic                op_valid,
  output logic [1:0]          op_code,
  output logic [TAG_BITS-1:0] op_tag,
  output logic [7:0]          op_index,
  output logic [3:0]          op_lane,
  output logic [31:0]         op_source,
  output logic [15:0]         op_length,
  output logic [5:0]          op_dscp
);

  // ISSUE PHASE
  logic issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= 1'b1;
    end else begin
      issue <= !issue;
    end
  end

  // SLOT CHOICE
  logic ready;
  logic take_packet;
  logic [1:0] code;

  assign desc_ready = ready & !rst;
  assign take_packet = desc_valid & desc_ready;
  assign take_clear = issue & !take_packet & clearing;
  assign take_sweep = issue & !take_packet & !clearing & sweeping;
  assign take_read = issue & !take_packet & !clearing & !sweeping & read_due;

  always_comb begin
    if (take_packet) begin
      code = OP_PACKET;
    end else if (clearing) begin
      code = OP_CLEAR;
    end else if (sweeping) begin
      code = OP_SWEEP;
    end else begin
      code = OP_READ;
    end
  end

  // RUN COUNT
  logic [5:0] run;
  logic run_full;

  assign run_full = &run;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= '0;
    end else if (issue) begin
      if (!take_packet) begin
        run <= '0;
      end else if (!run_full) begin
        run <= run + 6'd1;
      end
    end
  end

  // DESCRIPTOR READY
  // Ready is registered, so it is computed in the cycle before each issue
  // cycle from the next state of the pass flags and the read request. The
  // run count does not change outside issue cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= !issue & !clearing_next & !(run_full & (sweeping_next | read_due_next));
    end
  end

  // OPERATION REGISTER
  logic issue_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= take_packet | take_clear | take_sweep | take_read;
    end
  end

  // The descriptor loads in every issue cycle, not on desc_valid, to keep
  // the input port off the gate enable.
  hhd_clock_gate u_gate_issue (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    op_code <= code;
    op_tag <= tag;
    op_index <= (clearing | sweeping) ? sweep_index : read_index;
    op_lane <= read_lane;
    op_source <= desc_data[SOURCE_LSB +: 32];
    op_length <= desc_data[LENGTH_LSB +: 16];
    op_dscp <= desc_data[DSCP_LSB +: 6];
  end

endmodule
