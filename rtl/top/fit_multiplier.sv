// ----------------------------------------------------------------------
// fit_multiplier.sv
// Shared multiplier, signed by unsigned, eight bits a cycle
// ----------------------------------------------------------------------
module fit_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic signed [47:0] a_in,
  input  logic [39:0] b_in,
  input  logic  [2:0] chunks,
  output logic        done,
  output logic signed [77:0] product
);

  logic signed [47:0] a;
  logic        [39:0] b;
  logic signed [87:0] partial;
  logic  [2:0] count;
  logic  [2:0] used;
  logic        busy;

  logic signed [56:0] row;
  logic signed [87:0] sum;

  // Shift-right accumulation of a x (8-bit digit of b), low digit first.
  // The partial product is a multiple of 256 until the last digit, so the
  // shifts lose nothing.
  assign row = a * signed'({1'b0, b[7:0]});
  assign sum = (partial >>> 8) + (88'(row) <<< 32);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      count <= 3'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        count <= chunks;
      end else if (busy) begin
        count <= count - 3'd1;
        if (count == 3'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    if (start) begin
      a       <= a_in;
      b       <= b_in;
      used    <= chunks;
      partial <= 88'd0;
    end else if (busy) begin
      b       <= {8'd0, b[39:8]};
      partial <= sum;
    end
  end

  // Align the product by the number of digits taken
  always_comb begin
    case (used)
      3'd1:    product = 78'(partial >>> 32);
      3'd2:    product = 78'(partial >>> 24);
      3'd3:    product = 78'(partial >>> 16);
      3'd4:    product = 78'(partial >>> 8);
      default: product = 78'(partial);
    endcase
  end

endmodule
