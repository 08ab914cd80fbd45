// ----------------------------------------------------------------------
// fft_split.sv
// Real-input split stage for one output bin
// ----------------------------------------------------------------------
module fft_split #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               enable,
  input  logic [3:0]         step,
  input  logic [27:0]        forward,
  input  logic [27:0]        reverse,
  output logic signed [13:0] bin_re,
  output logic signed [13:0] bin_im
);

  logic signed [13:0] forward_re;
  logic signed [13:0] forward_im;
  logic signed [13:0] reverse_re;
  logic signed [13:0] reverse_im;
  logic signed [14:0] even_re;
  logic signed [14:0] even_im;
  logic signed [14:0] odd_re;
  logic signed [14:0] odd_im;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic signed [8:0]  twiddle_low_re;
  logic signed [8:0]  twiddle_low_im;
  logic signed [7:0]  twiddle_high_re;
  logic signed [7:0]  twiddle_high_im;
  logic signed [24:0] low_re;
  logic signed [24:0] low_im;
  logic signed [24:0] high_re;
  logic signed [24:0] high_im;
  logic signed [14:0] even_late_re;
  logic signed [14:0] even_late_im;
  logic signed [31:0] total_re;
  logic signed [31:0] total_im;

  assign forward_re = forward[13:0];
  assign forward_im = forward[27:14];
  assign reverse_re = reverse[13:0];
  assign reverse_im = reverse[27:14];

  // Even and odd parts of Z[k] and conj(Z[32-k])
  always_ff @(posedge clk) begin
    if (enable) begin
      even_re <= forward_re + reverse_re;
      even_im <= forward_im - reverse_im;
      odd_re  <= forward_re - reverse_re;
      odd_im  <= forward_im + reverse_im;
    end
  end

  // -j exp(-j 2 pi k / 64) in Q14, k = 2 step + 1 + LANE
  generate
    if (LANE == 0) begin : g_odd_bins
      always_ff @(posedge clk) begin
        if (enable) begin
          case (step)
            4'd0:    begin twiddle_re <= -16'sd1606;   twiddle_im <= -16'sd16305;  end
            4'd1:    begin twiddle_re <= -16'sd4756;   twiddle_im <= -16'sd15679;  end
            4'd2:    begin twiddle_re <= -16'sd7723;   twiddle_im <= -16'sd14449;  end
            4'd3:    begin twiddle_re <= -16'sd10394;  twiddle_im <= -16'sd12665;  end
            4'd4:    begin twiddle_re <= -16'sd12665;  twiddle_im <= -16'sd10394;  end
            4'd5:    begin twiddle_re <= -16'sd14449;  twiddle_im <= -16'sd7723;   end
            4'd6:    begin twiddle_re <= -16'sd15679;  twiddle_im <= -16'sd4756;   end
            4'd7:    begin twiddle_re <= -16'sd16305;  twiddle_im <= -16'sd1606;   end
            4'd8:    begin twiddle_re <= -16'sd16305;  twiddle_im <= 16'sd1606;    end
            4'd9:    begin twiddle_re <= -16'sd15679;  twiddle_im <= 16'sd4756;    end
            4'd10:   begin twiddle_re <= -16'sd14449;  twiddle_im <= 16'sd7723;    end
            4'd11:   begin twiddle_re <= -16'sd12665;  twiddle_im <= 16'sd10394;   end
            4'd12:   begin twiddle_re <= -16'sd10394;  twiddle_im <= 16'sd12665;   end
            4'd13:   begin twiddle_re <= -16'sd7723;   twiddle_im <= 16'sd14449;   end
            4'd14:   begin twiddle_re <= -16'sd4756;   twiddle_im <= 16'sd15679;   end
            default: begin twiddle_re <= -16'sd1606;   twiddle_im <= 16'sd16305;   end
          endcase
        end
      end
    end else begin : g_even_bins
      always_ff @(posedge clk) begin
        if (enable) begin
          case (step)
            4'd0:    begin twiddle_re <= -16'sd3196;   twiddle_im <= -16'sd16069;  end
            4'd1:    begin twiddle_re <= -16'sd6270;   twiddle_im <= -16'sd15137;  end
            4'd2:    begin twiddle_re <= -16'sd9102;   twiddle_im <= -16'sd13623;  end
            4'd3:    begin twiddle_re <= -16'sd11585;  twiddle_im <= -16'sd11585;  end
            4'd4:    begin twiddle_re <= -16'sd13623;  twiddle_im <= -16'sd9102;   end
            4'd5:    begin twiddle_re <= -16'sd15137;  twiddle_im <= -16'sd6270;   end
            4'd6:    begin twiddle_re <= -16'sd16069;  twiddle_im <= -16'sd3196;   end
            4'd7:    begin twiddle_re <= -16'sd16384;  twiddle_im <= 16'sd0;       end
            4'd8:    begin twiddle_re <= -16'sd16069;  twiddle_im <= 16'sd3196;    end
            4'd9:    begin twiddle_re <= -16'sd15137;  twiddle_im <= 16'sd6270;    end
            4'd10:   begin twiddle_re <= -16'sd13623;  twiddle_im <= 16'sd9102;    end
            4'd11:   begin twiddle_re <= -16'sd11585;  twiddle_im <= 16'sd11585;   end
            4'd12:   begin twiddle_re <= -16'sd9102;   twiddle_im <= 16'sd13623;   end
            4'd13:   begin twiddle_re <= -16'sd6270;   twiddle_im <= 16'sd15137;   end
            4'd14:   begin twiddle_re <= -16'sd3196;   twiddle_im <= 16'sd16069;   end
            default: begin twiddle_re <= 16'sd0;       twiddle_im <= 16'sd16384;   end
          endcase
        end
      end
    end
  endgenerate

  // O V split at twiddle bit 8 over two cycles
  assign twiddle_low_re  = signed'({1'b0, twiddle_re[7:0]});
  assign twiddle_low_im  = signed'({1'b0, twiddle_im[7:0]});
  assign twiddle_high_re = twiddle_re[15:8];
  assign twiddle_high_im = twiddle_im[15:8];

  always_ff @(posedge clk) begin
    if (enable) begin
      low_re       <= odd_re * twiddle_low_re - odd_im * twiddle_low_im;
      low_im       <= odd_re * twiddle_low_im + odd_im * twiddle_low_re;
      high_re      <= odd_re * twiddle_high_re - odd_im * twiddle_high_im;
      high_im      <= odd_re * twiddle_high_im + odd_im * twiddle_high_re;
      even_late_re <= even_re;
      even_late_im <= even_im;
    end
  end

  // (16384 E + O V + 16384) / 32768, floored
  assign total_re = (32'(even_late_re) <<< 14) + (32'(high_re) <<< 8) + 32'(low_re) + 32'sd16384;
  assign total_im = (32'(even_late_im) <<< 14) + (32'(high_im) <<< 8) + 32'(low_im) + 32'sd16384;

  always_ff @(posedge clk) begin
    if (enable) begin
      bin_re <= total_re[28:15];
      bin_im <= total_im[28:15];
    end
  end

endmodule
