// ----------------------------------------------------------------------
// fit_sqrt.sv
// Shared restoring square root, one root bit a cycle
// ----------------------------------------------------------------------
module fit_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [77:0] radicand_in,
  input  logic  [5:0] steps,
  output logic        done,
  output logic [38:0] root
);

  logic [77:0] radicand;
  logic [40:0] remainder;
  logic  [5:0] count;
  logic        busy;

  logic [42:0] partial;
  logic [42:0] trial;
  logic [42:0] difference;

  // The radicand is MSB aligned and two bits enter each step
  assign partial    = {remainder, radicand[77:76]};
  assign trial      = {2'b00, root, 2'b01};
  assign difference = partial - trial;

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
    if (start) begin
      radicand  <= radicand_in;
      remainder <= 41'd0;
      root      <= 39'd0;
    end else if (busy) begin
      radicand <= {radicand[75:0], 2'b00};
      remainder <= 41'((partial >= trial) ? difference : partial);
      root      <= {root[37:0], (partial >= trial)};
    end
  end

endmodule
