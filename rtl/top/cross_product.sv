// ----------------------------------------------------------------------
// cross_product.sv
// Pipelined conjugate product with rounding shift
// ----------------------------------------------------------------------
module cross_product (
  input  logic               clk,
  input  logic        [27:0] bin_a,
  input  logic        [27:0] bin_b,
  input  logic        [3:0]  shift,
  output logic signed [28:0] term_re,
  output logic signed [28:0] term_im
);

  logic signed [13:0] a_re;
  logic signed [13:0] a_im;
  logic signed [6:0]  b_re_high;
  logic signed [7:0]  b_re_low;
  logic signed [6:0]  b_im_high;
  logic signed [7:0]  b_im_low;

  assign a_re      = bin_a[13:0];
  assign a_im      = bin_a[27:14];
  assign b_re_high = bin_b[13:7];
  assign b_re_low  = {1'b0, bin_b[6:0]};
  assign b_im_high = bin_b[27:21];
  assign b_im_low  = {1'b0, bin_b[20:14]};

  // ----------------------------------------------------------------------
  // Partial products
  // ----------------------------------------------------------------------
  // Each 14 x 14 product is split on the seven low bits of b, so a stage
  // holds a 14 x 7 array and the whole multiply fits two clk_half cycles.
  logic signed [20:0] re_re_high;
  logic signed [20:0] re_re_low;
  logic signed [20:0] im_im_high;
  logic signed [20:0] im_im_low;
  logic signed [20:0] im_re_high;
  logic signed [20:0] im_re_low;
  logic signed [20:0] re_im_high;
  logic signed [20:0] re_im_low;

  always_ff @(posedge clk) begin
    re_re_high <= a_re * b_re_high;
    re_re_low  <= 21'(a_re * b_re_low);
    im_im_high <= a_im * b_im_high;
    im_im_low  <= 21'(a_im * b_im_low);
    im_re_high <= a_im * b_re_high;
    im_re_low  <= 21'(a_im * b_re_low);
    re_im_high <= a_re * b_im_high;
    re_im_low  <= 21'(a_re * b_im_low);
  end

  // ----------------------------------------------------------------------
  // Sum, round and shift
  // ----------------------------------------------------------------------
  logic signed [29:0] sum_re;
  logic signed [29:0] sum_im;
  logic signed [29:0] half_step;
  logic signed [29:0] shifted_re;
  logic signed [29:0] shifted_im;

  assign half_step  = shift == 4'd0 ? 30'sd0 : 30'sd1 <<< (shift - 4'd1);
  assign sum_re     = (30'(re_re_high) <<< 7) + 30'(re_re_low)
                    + (30'(im_im_high) <<< 7) + 30'(im_im_low) + half_step;
  assign sum_im     = (30'(im_re_high) <<< 7) + 30'(im_re_low)
                    - (30'(re_im_high) <<< 7) - 30'(re_im_low) + half_step;
  assign shifted_re = sum_re >>> shift;
  assign shifted_im = sum_im >>> shift;

  always_ff @(posedge clk) begin
    term_re <= shifted_re[28:0];
    term_im <= shifted_im[28:0];
  end

endmodule
