// ----------------------------------------------------------------------
// tap_monitor.sv
// tap_hold answer to accepted record-starts
// ----------------------------------------------------------------------

module tap_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic record_start,
  input  logic legal_start,
  input  logic tap_hold,
  input  logic hold_expected,
  output int   legal_starts,
  output int   hold_cycles
);
  import nabeul_fem_tb_pkg::*;

  // Age of the last legal record-start in cycles, as sampled by the block
  int age;

  initial begin
    age          = 1000;
    legal_starts = 0;
    hold_cycles  = 0;
  end

  always @(posedge clk) begin
    if (record_start === 1'b1 && legal_start === 1'b1) begin
      age          <= 0;
      legal_starts <= legal_starts + 1;
    end else if (age < 1000) begin
      age <= age + 1;
    end

    // High in cycle c+3 at the latest, and through cycle c+7 with the last word
    if (rst_n && age >= 2 && age <= 6 && tap_hold !== 1'b1)
      fail($sformatf("tap_hold is %b %0d cycles after an accepted record-start", tap_hold, age + 1));

    if (hold_expected && tap_hold !== 1'b1)
      fail($sformatf("tap_hold is %b while the capture or transform path is in reset", tap_hold));

    if (rst_n && tap_hold !== 1'b0 && tap_hold !== 1'b1)
      fail("tap_hold is unknown out of reset");

    hold_cycles <= tap_hold === 1'b1 ? hold_cycles + 1 : 0;
  end

endmodule
