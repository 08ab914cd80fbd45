// ----------------------------------------------------------------------
// clock_copy.sv
// Divider copy with its own scan bypass, for one region of the top
// ----------------------------------------------------------------------
module clock_copy (
  input  logic clk_fast,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic scan_mode,

  // Next state of the balanced count in clock_reset, with its clear and
  // its hold in shift already applied
  input  logic count_half_next,
  input  logic count_quarter_next,

  output logic clk_half,
  output logic clk_quarter
);

  logic scan_select;
  logic divider_half_q;
  logic divider_quarter_q;
  logic half_divided;
  logic quarter_divided;

  assign scan_select = scan_mode & scan_en;

  // The copy flops load the balanced count's next state on the region's
  // clk_fast trunk, so they count in step with every other copy from the
  // first edge after reset or shift. They drive the clock buffers alone.
  always_ff @(posedge clk_fast) begin
    divider_half_q    <= count_half_next;
    divider_quarter_q <= count_quarter_next;
  end

  clock_buffer u_half_buf (
    .clk_in  (divider_half_q),
    .clk_out (half_divided)
  );

  clock_buffer u_quarter_buf (
    .clk_in  (divider_quarter_q),
    .clk_out (quarter_divided)
  );

  clock_mux u_half_mux (
    .clk_a   (half_divided),
    .clk_b   (scan_clk),
    .select  (scan_select),
    .clk_out (clk_half)
  );

  clock_mux u_quarter_mux (
    .clk_a   (quarter_divided),
    .clk_b   (scan_clk),
    .select  (scan_select),
    .clk_out (clk_quarter)
  );

endmodule
