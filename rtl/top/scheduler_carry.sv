// ----------------------------------------------------------------------
// scheduler_carry.sv
// Buffer handshake between the capture side and the strip's clk_half side
// ----------------------------------------------------------------------
module scheduler_carry (
  input  logic       clk_fast,
  input  logic       rst_port_fast_n,
  input  logic       half_early,

  // West channel, clk_fast
  input  logic [1:0] full_next,
  output logic [1:0] busy_fast,
  output logic       read_pointer_fast,

  // Strip, clk_half
  output logic [1:0] buffer_full,
  input  logic [1:0] buffer_busy,
  input  logic       read_pointer
);

  // The handshake crosses between clk_fast and clk_half here, in the strip,
  // where both clocks come from the strip's trunk and divider copy. Across
  // the die it travels in clk_fast alone.

  // Loaded only at the edge one clk_fast cycle before a clk_half edge, so
  // it never changes on one
  always_ff @(posedge clk_fast) begin
    if (half_early) begin
      buffer_full <= full_next;
    end
  end

  always_ff @(posedge clk_fast) begin
    busy_fast         <= buffer_busy;
    read_pointer_fast <= read_pointer;
  end

  full_copy_early : assert property (@(posedge clk_fast) disable iff (!rst_port_fast_n)
                                     !half_early |=> $stable(buffer_full));

  full_copy_follows : assert property (@(posedge clk_fast) disable iff (!rst_port_fast_n)
                                       half_early |=> buffer_full == $past(full_next));

endmodule
