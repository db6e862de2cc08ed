// Epoch timer and epoch tag.
module hhd_epoch
  import hhd_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                clearing,
  input  logic                sweeping,
  input  logic [31:0]         epoch_length,
  output logic [TAG_BITS-1:0] tag,
  output logic                epoch_end
);

  logic [31:0] timer;

  // The tag waits for an unfinished pass, so a word is swept before its tag
  // can come round again.
  assign epoch_end = (timer >= epoch_length) & !sweeping;

  // TIMER
  always_ff @(posedge clk) begin
    if (clearing | epoch_end) begin
      timer <= '0;
    end else begin
      timer <= timer + 32'd1;
    end
  end

  // TAG
  always_ff @(posedge clk) begin
    if (rst) begin
      tag <= '0;
    end else if (epoch_end) begin
      tag <= tag + 2'd1;
    end
  end

endmodule
