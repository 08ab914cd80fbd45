// ----------------------------------------------------------------------
// moment_capture.sv
// The partitions' moments taken into the strip on clk_half
// ----------------------------------------------------------------------
module moment_capture (
  input  logic        clk_half,
  input  logic        moment_load,

  input  logic [25:0] moment_dc_xi,
  input  logic [25:0] moment_dc_xq,
  input  logic [25:0] moment_dc_yi,
  input  logic [25:0] moment_dc_yq,
  input  logic [38:0] moment_power_xi,
  input  logic [38:0] moment_power_xq,
  input  logic [38:0] moment_power_yi,
  input  logic [38:0] moment_power_yq,

  output logic [25:0] held_dc_xi,
  output logic [25:0] held_dc_xq,
  output logic [25:0] held_dc_yi,
  output logic [25:0] held_dc_yq,
  output logic [38:0] held_power_xi,
  output logic [38:0] held_power_xq,
  output logic [38:0] held_power_yi,
  output logic [38:0] held_power_yq
);

  // A same-clock hop from the partitions' pins. The crossing to
  // fit_engine's clk_quarter then lies inside the strip. The last load is
  // at the clk_half edge that raises close_req, so fit_engine takes the
  // closed window's sums.
  always_ff @(posedge clk_half) begin
    if (moment_load) begin
      held_dc_xi    <= moment_dc_xi;
      held_dc_xq    <= moment_dc_xq;
      held_dc_yi    <= moment_dc_yi;
      held_dc_yq    <= moment_dc_yq;
      held_power_xi <= moment_power_xi;
      held_power_xq <= moment_power_xq;
      held_power_yi <= moment_power_yi;
      held_power_yq <= moment_power_yq;
    end
  end

endmodule
