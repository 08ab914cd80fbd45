// ----------------------------------------------------------------------
// fft_commutator.sv
// Delay commutator between two feed-forward FFT stages
// ----------------------------------------------------------------------
module fft_commutator #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             swap,
  input  logic [WIDTH-1:0] top_in,
  input  logic [WIDTH-1:0] bottom_in,
  output logic [WIDTH-1:0] top_out,
  output logic [WIDTH-1:0] bottom_out
);

  logic [WIDTH-1:0] bottom_line [DEPTH];
  logic [WIDTH-1:0] top_line    [DEPTH];

  // Lower path delayed ahead of the switch
  always_ff @(posedge clk) begin
    if (enable) begin
      bottom_line[0] <= bottom_in;
      for (int i = 1; i < DEPTH; i++) begin
        bottom_line[i] <= bottom_line[i-1];
      end
    end
  end

  // Upper path delayed after the switch
  always_ff @(posedge clk) begin
    if (enable) begin
      top_line[0] <= swap ? bottom_line[DEPTH-1] : top_in;
      for (int i = 1; i < DEPTH; i++) begin
        top_line[i] <= top_line[i-1];
      end
    end
  end

  assign top_out    = top_line[DEPTH-1];
  assign bottom_out = swap ? top_in : bottom_line[DEPTH-1];

endmodule
