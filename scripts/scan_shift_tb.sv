// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shift harness for one level's stitched chains
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_CYCLES = 16384;
  localparam real SCAN_HALF = 2.0;
  localparam real FAST_HALF = 0.444;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;
  logic              scan_clk = 1'b0;
  logic              scan_en  = 1'b1;
  int                cycles;
  int                response;
  int                held_faults;
  string             stimulus_file;
  string             response_file;

  // ----------------------------------------------------------------------
  // Level under test
  // ----------------------------------------------------------------------
`ifdef SCAN_TOP
  logic clk_fast  = 1'b0;
  logic rst_n     = 1'b1;
  logic scan_mode = 1'b0;

  nabeul_fem dut (
    .clk_fast         (clk_fast),
    .rst_n            (rst_n),
    .tap_xi           (64'd0),
    .tap_xq           (64'd0),
    .tap_yi           (64'd0),
    .tap_yq           (64'd0),
    .tap_record_start (1'b0),
    .tap_hold         (),
    .cfg_valid        (1'b0),
    .cfg_data         (32'd0),
    .cfg_ready        (),
    .rpt_valid        (),
    .rpt_data         (),
    .rpt_ready        (1'b0),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Divider flops, divided clocks and branch nets, named by the script
  logic divider_half;
  logic divider_quarter;
  logic half_divided;
  logic quarter_divided;
  logic clk_half;
  logic clk_quarter;
  `include "scan_probes.svh"

  int   half_rises;
  int   quarter_rises;
  real  half_rise_time;
  real  quarter_rise_time;

  always @(posedge clk_half) begin
    half_rises++;
    half_rise_time = $realtime;
  end

  always @(posedge clk_quarter) begin
    quarter_rises++;
    quarter_rise_time = $realtime;
  end
`else
  tributary dut (
    .clk_fast      (scan_clk),
    .clk_half      (scan_clk),
    .rst_fast_n    (1'b0),
    .rst_half_n    (1'b0),
    .tap_data      (64'd0),
    .tap_write     (1'b0),
    .tap_buffer    (1'b0),
    .tap_word      (3'd0),
    .half_phase    (1'b0),
    .record_go     (1'b0),
    .record_buffer (1'b0),
    .record_slot   (2'd0),
    .record_set    (1'b0),
    .record_first  (1'b0),
    .record_last   (1'b0),
    .record_power  (1'b0),
    .bin_valid     (),
    .bin_index     (),
    .bin_data      (),
    .bin_slot      (),
    .bin_set       (),
    .bin_first     (),
    .bin_last      (),
    .moment_dc     (),
    .moment_power  (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // ----------------------------------------------------------------------
  // Clock steps
  // ----------------------------------------------------------------------
`ifdef SCAN_TOP
  task automatic fast_cycles(int count);
    repeat (count) begin
      #(FAST_HALF) clk_fast = 1'b1;
      #(FAST_HALF) clk_fast = 1'b0;
    end
  endtask

  task automatic expect_no_rise(string step, int half_before, int quarter_before);
    if (half_rises != half_before || quarter_rises != quarter_before)
      $error("R4: %0d clk_half and %0d clk_quarter rising edges %s", half_rises - half_before,
             quarter_rises - quarter_before, step);
    else
      $display("R4: no divided rising edge %s", step);
  endtask
`endif

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  initial begin
    int half_before;
    int quarter_before;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $error("plusargs stimulus, response and cycles are required");
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

`ifdef SCAN_TOP
    // Functional reset and a few divider counts ahead of shift
    scan_en = 1'b0;
    #(1.0) rst_n = 1'b0;
    fast_cycles(20);
    rst_n = 1'b1;
    fast_cycles(37);
    $display("R4: before shift clk_half %b clk_quarter %b", clk_half, clk_quarter);

    // Shift entry with both clocks stopped low
    half_before    = half_rises;
    quarter_before = quarter_rises;
    #(SCAN_HALF);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #(SCAN_HALF);
    expect_no_rise("at shift entry", half_before, quarter_before);
`endif

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(SCAN_HALF);
      $fdisplay(response, "%b", scan_out);
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
`ifdef SCAN_TOP
      if (divider_half !== 1'b0 || divider_quarter !== 1'b0 || half_divided !== 1'b0
          || quarter_divided !== 1'b0) begin
        if (held_faults < 5)
          $error("R4: shift cycle %0d divider %b%b, divided clocks %b%b, expected all low", cycle,
                 divider_half, divider_quarter, half_divided, quarter_divided);
        held_faults++;
      end
`endif
    end
    $fclose(response);

`ifdef SCAN_TOP
    if (held_faults == 0)
      $display("R4: divider held with both divided clocks low through %0d shift cycles", cycles);

    // Shift exit with both clocks stopped low
    half_before    = half_rises;
    quarter_before = quarter_rises;
    #(SCAN_HALF);
    scan_en = 1'b0;
    #(SCAN_HALF);
    expect_no_rise("at shift exit", half_before, quarter_before);

    // The first clk_fast edge raises both divided clocks together
    #(FAST_HALF) clk_fast = 1'b1;
    #(0.01);
    if (half_rises != half_before + 1 || quarter_rises != quarter_before + 1)
      $error("R4: first clk_fast edge after shift gave %0d clk_half and %0d clk_quarter rises",
             half_rises - half_before, quarter_rises - quarter_before);
    else if (half_rise_time != quarter_rise_time)
      $error("R4: first divided edges at %0.3f and %0.3f ns", half_rise_time, quarter_rise_time);
    else
      $display("R4: first clk_fast edge after shift raised clk_half and clk_quarter together at %0.3f ns",
               half_rise_time);
    #(FAST_HALF - 0.01) clk_fast = 1'b0;

    // Divided clocks keep their ratio afterwards
    half_before    = half_rises;
    quarter_before = quarter_rises;
    fast_cycles(8);
    if (half_rises - half_before != 4 || quarter_rises - quarter_before != 2)
      $error("R4: %0d clk_half and %0d clk_quarter rises in 8 clk_fast cycles after shift",
             half_rises - half_before, quarter_rises - quarter_before);
`endif
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
