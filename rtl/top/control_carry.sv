// ----------------------------------------------------------------------
// control_carry.sv
// Control bits for the west channel, taken into the strip's clk_fast
// ----------------------------------------------------------------------
module control_carry (
  input  logic clk_fast,

  // Strip, clk_quarter (packet_registers)
  input  logic run,
  input  logic soft_capture,
  input  logic soft_transform,

  // To the west channel, clk_fast
  output logic run_fast,
  output logic soft_capture_fast,
  output logic soft_transform_fast
);

  // These bits cross from clk_quarter to clk_fast here, where both clocks
  // come from the strip's trunk and divider copy, and travel west in
  // clk_fast.
  always_ff @(posedge clk_fast) begin
    run_fast            <= run;
    soft_capture_fast   <= soft_capture;
    soft_transform_fast <= soft_transform;
  end

endmodule
