// ----------------------------------------------------------------------
// fft_eighth_twiddle.sv
// Rounded product by an eighth-turn twiddle factor
// ----------------------------------------------------------------------
module fft_eighth_twiddle #(
  parameter int WIDTH = 13
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic [1:0]              exponent,
  input  logic signed [WIDTH-1:0] data_re,
  input  logic signed [WIDTH-1:0] data_im,
  output logic signed [WIDTH-1:0] product_re,
  output logic signed [WIDTH-1:0] product_im
);

  localparam int PRODUCT_WIDTH = WIDTH + 16;

  logic signed [WIDTH:0]           sum;
  logic signed [WIDTH:0]           difference;
  logic signed [PRODUCT_WIDTH-1:0] sum_scaled;
  logic signed [PRODUCT_WIDTH-1:0] difference_scaled;
  logic signed [PRODUCT_WIDTH-1:0] half_turn_re;
  logic signed [PRODUCT_WIDTH-1:0] half_turn_im;
  logic signed [PRODUCT_WIDTH-1:0] late_turn_im;

  assign sum        = data_re + data_im;
  assign difference = data_im - data_re;

  // cos and sin of an eighth turn are both 11585/16384
  assign sum_scaled        = sum * PRODUCT_WIDTH'(11585);
  assign difference_scaled = difference * PRODUCT_WIDTH'(11585);

  assign half_turn_re = sum_scaled + PRODUCT_WIDTH'(8192);
  assign half_turn_im = difference_scaled + PRODUCT_WIDTH'(8192);

  // Exponent 3 takes -11585 (re + im), rounded on its own
  assign late_turn_im = PRODUCT_WIDTH'(8192) - sum_scaled;

  always_ff @(posedge clk) begin
    if (enable) begin
      case (exponent)
        2'd0: begin
          product_re <= data_re;
          product_im <= data_im;
        end
        2'd1: begin
          product_re <= half_turn_re[WIDTH+13:14];
          product_im <= half_turn_im[WIDTH+13:14];
        end
        2'd2: begin
          product_re <= data_im;
          product_im <= -data_re;
        end
        default: begin
          product_re <= half_turn_im[WIDTH+13:14];
          product_im <= late_turn_im[WIDTH+13:14];
        end
      endcase
    end
  end

endmodule
