// ----------------------------------------------------------------------
// fit_divider.sv
// Shared restoring divider, one quotient bit a cycle
// ----------------------------------------------------------------------
module fit_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        divisor_load,
  input  logic [52:0] divisor_in,
  input  logic        start,
  input  logic [52:0] remainder_in,
  input  logic [31:0] low_in,
  input  logic  [5:0] steps,
  output logic        done,
  output logic        overflow,
  output logic [31:0] quotient
);

  logic [52:0] divisor;
  logic [52:0] remainder;
  logic [31:0] shifter;
  logic  [5:0] count;
  logic        busy;

  logic [53:0] partial;
  logic [54:0] difference;

  // The dividend enters as a remainder below the divisor and a low part,
  // MSB first, so the quotient fits in the bits shifted in at the bottom.
  assign partial    = {remainder, shifter[31]};
  assign difference = {1'b0, partial} - {2'b00, divisor};

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      count <= 6'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        count <= steps;
      end else if (busy) begin
        count <= count - 6'd1;
        if (count == 6'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    if (divisor_load) begin
      divisor <= divisor_in;
    end
    if (start) begin
      remainder <= remainder_in;
      shifter   <= low_in;
      overflow  <= (remainder_in >= divisor);
    end else if (busy) begin
      remainder <= 53'(difference[54] ? {1'b0, partial} : difference);
      shifter <= {shifter[30:0], !difference[54]};
    end
  end

  assign quotient = shifter;

endmodule
