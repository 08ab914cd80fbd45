// ----------------------------------------------------------------------
// fit_cordic.sv
// Vectoring CORDIC, two iterations a cycle
// ----------------------------------------------------------------------
module fit_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [31:0] start_re,
  input  logic signed [31:0] start_im,
  output logic               busy,
  output logic               done,
  output logic        [32:0] magnitude,
  output logic        [15:0] phase
);

  logic signed [33:0] x;
  logic signed [33:0] y;
  logic        [15:0] z;
  logic         [2:0] step;

  logic signed [33:0] x_next;
  logic signed [33:0] y_next;
  logic        [15:0] z_next;
  logic         [3:0] index;

  // Arctangent table in 2^-16 turn
  function automatic logic [15:0] angle(input logic [3:0] i);
    logic [15:0] value;
    case (i)
      4'd0:    value = 16'd8192;
      4'd1:    value = 16'd4836;
      4'd2:    value = 16'd2555;
      4'd3:    value = 16'd1297;
      4'd4:    value = 16'd651;
      4'd5:    value = 16'd326;
      4'd6:    value = 16'd163;
      4'd7:    value = 16'd81;
      4'd8:    value = 16'd41;
      4'd9:    value = 16'd20;
      4'd10:   value = 16'd10;
      4'd11:   value = 16'd5;
      4'd12:   value = 16'd3;
      4'd13:   value = 16'd1;
      4'd14:   value = 16'd1;
      default: value = 16'd0;
    endcase
    return value;
  endfunction

  // Two micro-rotations
  always_comb begin
    x_next = x;
    y_next = y;
    z_next = z;
    index  = 4'd0;
    for (int n = 0; n < 2; n++) begin
      logic signed [33:0] x_old;
      logic signed [33:0] y_old;
      index = {step, n[0]};
      x_old = x_next;
      y_old = y_next;
      if (!y_old[33]) begin
        x_next = x_old + (y_old >>> index);
        y_next = y_old - (x_old >>> index);
        z_next = z_next + angle(index);
      end else begin
        x_next = x_old - (y_old >>> index);
        y_next = y_old + (x_old >>> index);
        z_next = z_next - angle(index);
      end
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 3'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= 3'd0;
      end else if (busy) begin
        step <= step + 3'd1;
        if (step == 3'd7) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Left half-plane start rotates by half a turn
  always_ff @(posedge clk) begin
    if (start) begin
      if (start_re[31]) begin
        x <= -34'(start_re);
        y <= -34'(start_im);
        z <= 16'h8000;
      end else begin
        x <= 34'(start_re);
        y <= 34'(start_im);
        z <= 16'h0000;
      end
    end else if (busy) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  assign magnitude = x[32:0];
  assign phase     = z;

endmodule
