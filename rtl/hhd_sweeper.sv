// Clear pass after reset and sweep passes after each epoch change.
module hhd_sweeper (
  input  logic       clk,
  input  logic       rst,
  input  logic       take_clear,
  input  logic       take_sweep,
  input  logic       epoch_end,
  output logic [7:0] sweep_index,
  output logic       clearing,
  output logic       clearing_next,
  output logic       sweeping,
  output logic       sweeping_next
);

  logic last_index;
  logic clear_done;

  assign last_index = &sweep_index;

  // SWEEP POINTER
  // Clear and sweep passes share the pointer, which wraps to 0 at the end
  // of every pass.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_index <= '0;
    end else if (take_clear | take_sweep) begin
      sweep_index <= sweep_index + 8'd1;
    end
  end

  // CLEAR PASS
  // The pass ends one cycle after the slot of index 255, so that the epoch
  // timer is still held at 0 in that cycle.
  assign clearing_next = clearing & !clear_done;

  always_ff @(posedge clk) begin
    clear_done <= take_clear & last_index;
    clearing <= rst | clearing_next;
  end

  // SWEEP PASS
  assign sweeping_next = (sweeping & !(take_sweep & last_index)) | epoch_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b0;
    end else begin
      sweeping <= sweeping_next;
    end
  end

endmodule
