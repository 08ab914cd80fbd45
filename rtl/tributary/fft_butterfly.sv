// ----------------------------------------------------------------------
// fft_butterfly.sv
// Registered radix-2 butterfly of two complex samples
// ----------------------------------------------------------------------
module fft_butterfly #(
  parameter int WIDTH = 8
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] top_re,
  input  logic signed [WIDTH-1:0] top_im,
  input  logic signed [WIDTH-1:0] bottom_re,
  input  logic signed [WIDTH-1:0] bottom_im,
  output logic signed [WIDTH:0]   sum_re,
  output logic signed [WIDTH:0]   sum_im,
  output logic signed [WIDTH:0]   difference_re,
  output logic signed [WIDTH:0]   difference_im
);

  logic signed [WIDTH:0] top_wide_re;
  logic signed [WIDTH:0] top_wide_im;
  logic signed [WIDTH:0] turned_re;
  logic signed [WIDTH:0] turned_im;

  assign top_wide_re = {top_re[WIDTH-1], top_re};
  assign top_wide_im = {top_im[WIDTH-1], top_im};

  // Lower input times -j when rotate is set
  always_comb begin
    if (rotate) begin
      turned_re = {bottom_im[WIDTH-1], bottom_im};
      turned_im = -{bottom_re[WIDTH-1], bottom_re};
    end else begin
      turned_re = {bottom_re[WIDTH-1], bottom_re};
      turned_im = {bottom_im[WIDTH-1], bottom_im};
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_re        <= top_wide_re + turned_re;
      sum_im        <= top_wide_im + turned_im;
      difference_re <= top_wide_re - turned_re;
      difference_im <= top_wide_im - turned_im;
    end
  end

endmodule
