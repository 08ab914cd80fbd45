// ----------------------------------------------------------------------
// fft_twiddle.sv
// Rounded product by a 32-point twiddle factor
// ----------------------------------------------------------------------
module fft_twiddle #(
  parameter int IN_WIDTH  = 10,
  parameter int OUT_WIDTH = 11
) (
  input  logic                        clk,
  input  logic                        enable,
  input  logic [4:0]                  exponent,
  input  logic signed [IN_WIDTH-1:0]  data_re,
  input  logic signed [IN_WIDTH-1:0]  data_im,
  output logic signed [OUT_WIDTH-1:0] product_re,
  output logic signed [OUT_WIDTH-1:0] product_im
);

  localparam int PART_WIDTH = IN_WIDTH + 10;
  localparam int SUM_WIDTH  = IN_WIDTH + 17;

  logic signed [15:0]           cosine_q;
  logic signed [15:0]           sine_q;
  logic signed [8:0]            cosine_low;
  logic signed [8:0]            sine_low;
  logic signed [7:0]            cosine_high;
  logic signed [7:0]            sine_high;
  logic signed [PART_WIDTH-1:0] low_re;
  logic signed [PART_WIDTH-1:0] low_im;
  logic signed [PART_WIDTH-1:0] high_re;
  logic signed [PART_WIDTH-1:0] high_im;
  logic signed [SUM_WIDTH-1:0]  sum_re;
  logic signed [SUM_WIDTH-1:0]  sum_im;

  // Coefficients, one cycle ahead of the data
  always_ff @(posedge clk) begin
    if (enable) begin
      case (exponent)
        5'd0:    begin cosine_q <=  16'sd16384; sine_q <=  16'sd0;     end
        5'd1:    begin cosine_q <=  16'sd16069; sine_q <=  16'sd3196;  end
        5'd2:    begin cosine_q <=  16'sd15137; sine_q <=  16'sd6270;  end
        5'd3:    begin cosine_q <=  16'sd13623; sine_q <=  16'sd9102;  end
        5'd4:    begin cosine_q <=  16'sd11585; sine_q <=  16'sd11585; end
        5'd5:    begin cosine_q <=  16'sd9102;  sine_q <=  16'sd13623; end
        5'd6:    begin cosine_q <=  16'sd6270;  sine_q <=  16'sd15137; end
        5'd7:    begin cosine_q <=  16'sd3196;  sine_q <=  16'sd16069; end
        5'd8:    begin cosine_q <=  16'sd0;     sine_q <=  16'sd16384; end
        5'd9:    begin cosine_q <= -16'sd3196;  sine_q <=  16'sd16069; end
        5'd10:   begin cosine_q <= -16'sd6270;  sine_q <=  16'sd15137; end
        5'd11:   begin cosine_q <= -16'sd9102;  sine_q <=  16'sd13623; end
        5'd12:   begin cosine_q <= -16'sd11585; sine_q <=  16'sd11585; end
        5'd13:   begin cosine_q <= -16'sd13623; sine_q <=  16'sd9102;  end
        5'd14:   begin cosine_q <= -16'sd15137; sine_q <=  16'sd6270;  end
        5'd15:   begin cosine_q <= -16'sd16069; sine_q <=  16'sd3196;  end
        5'd16:   begin cosine_q <= -16'sd16384; sine_q <=  16'sd0;     end
        5'd17:   begin cosine_q <= -16'sd16069; sine_q <= -16'sd3196;  end
        5'd18:   begin cosine_q <= -16'sd15137; sine_q <= -16'sd6270;  end
        5'd19:   begin cosine_q <= -16'sd13623; sine_q <= -16'sd9102;  end
        5'd20:   begin cosine_q <= -16'sd11585; sine_q <= -16'sd11585; end
        5'd21:   begin cosine_q <= -16'sd9102;  sine_q <= -16'sd13623; end
        5'd22:   begin cosine_q <= -16'sd6270;  sine_q <= -16'sd15137; end
        5'd23:   begin cosine_q <= -16'sd3196;  sine_q <= -16'sd16069; end
        5'd24:   begin cosine_q <=  16'sd0;     sine_q <= -16'sd16384; end
        5'd25:   begin cosine_q <=  16'sd3196;  sine_q <= -16'sd16069; end
        5'd26:   begin cosine_q <=  16'sd6270;  sine_q <= -16'sd15137; end
        5'd27:   begin cosine_q <=  16'sd9102;  sine_q <= -16'sd13623; end
        5'd28:   begin cosine_q <=  16'sd11585; sine_q <= -16'sd11585; end
        5'd29:   begin cosine_q <=  16'sd13623; sine_q <= -16'sd9102;  end
        5'd30:   begin cosine_q <=  16'sd15137; sine_q <= -16'sd6270;  end
        default: begin cosine_q <=  16'sd16069; sine_q <= -16'sd3196;  end
      endcase
    end
  end

  // Products split at coefficient bit 8 over two cycles
  assign cosine_low  = signed'({1'b0, cosine_q[7:0]});
  assign sine_low    = signed'({1'b0, sine_q[7:0]});
  assign cosine_high = cosine_q[15:8];
  assign sine_high   = sine_q[15:8];

  always_ff @(posedge clk) begin
    if (enable) begin
      low_re  <= data_re * cosine_low + data_im * sine_low;
      low_im  <= data_im * cosine_low - data_re * sine_low;
      high_re <= data_re * cosine_high + data_im * sine_high;
      high_im <= data_im * cosine_high - data_re * sine_high;
    end
  end

  // Exact sums, then an arithmetic shift of 14 with rounding
  assign sum_re = (SUM_WIDTH'(high_re) <<< 8) + SUM_WIDTH'(low_re) + SUM_WIDTH'(8192);
  assign sum_im = (SUM_WIDTH'(high_im) <<< 8) + SUM_WIDTH'(low_im) + SUM_WIDTH'(8192);

  always_ff @(posedge clk) begin
    if (enable) begin
      product_re <= sum_re[OUT_WIDTH+13:14];
      product_im <= sum_im[OUT_WIDTH+13:14];
    end
  end

endmodule
