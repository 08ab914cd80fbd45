// ----------------------------------------------------------------------
// divider_copies_tb.sv
// Divider copies against the balanced count
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module divider_copies_tb;

  localparam real FAST_HALF     = 0.444;
  localparam real SCAN_HALF     = 2.0;
  localparam int  RESET_CYCLES  = 12;
  localparam int  RUN_CYCLES    = 37;
  localparam int  SHIFT_CYCLES  = 24;
  localparam int  AFTER_CYCLES  = 40;
  localparam int  REPORT_LIMIT  = 10;

  logic        clk_fast  = 1'b0;
  logic        scan_clk  = 1'b0;
  logic        rst_n     = 1'b1;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [39:0] scan_out;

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
    .scan_in          (40'd0),
    .scan_out         (scan_out)
  );

  // Balanced count, copy flops and their references, named by the script
  wire count_half;
  wire count_quarter;
  `include "divider_probes.svh"

  int    checked;
  int    checked_shift;
  int    mismatches;
  bit    [3:0] states_seen;
  string phase;

  // ----------------------------------------------------------------------
  // Comparison, taken half a cycle after each root clock edge
  // ----------------------------------------------------------------------
  task automatic compare(int cycle);
    if ((count_half !== 1'b0 && count_half !== 1'b1) || (count_quarter !== 1'b0 && count_quarter !== 1'b1)) begin
      if (mismatches < REPORT_LIMIT)
        $error("R20: %s cycle %0d balanced count %b%b unknown", phase, cycle, count_half, count_quarter);
      mismatches++;
    end
    for (int probe = 0; probe < PROBES; probe++) begin
      if (copy[probe] !== reference[probe]) begin
        if (mismatches < REPORT_LIMIT)
          $error("R20: %s cycle %0d probe %0d reads %b, balanced count %b", phase, cycle, probe,
                 copy[probe], reference[probe]);
        mismatches++;
      end
    end
    checked++;
  endtask

  task automatic fast_cycles(int count, bit record_states);
    repeat (count) begin
      #(FAST_HALF) clk_fast = 1'b1;
      #(FAST_HALF) clk_fast = 1'b0;
      compare(checked);
      if (record_states)
        states_seen[{count_quarter, count_half}] = 1'b1;
    end
  endtask

  task automatic shift_cycles(int count);
    repeat (count) begin
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
      compare(checked);
      checked_shift++;
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  // Nothing is compared before the first clk_fast edge in reset, since the
  // start state is drawn at random. rst_n falls ahead of that edge, so the
  // synchronizer clears asynchronously and that edge loads the cleared count.
  initial begin
    #(FAST_HALF / 4.0);
    $display("START count %b%b copies %b", count_half, count_quarter, copy);
    rst_n = 1'b0;
    phase = "reset";
    fast_cycles(RESET_CYCLES, 1'b0);

    rst_n = 1'b1;
    phase = "run";
    fast_cycles(RUN_CYCLES, 1'b1);
    if (states_seen != 4'b1111)
      $error("R20: balanced count took states %b of four after release", states_seen);

    // Shift entry, both clocks stopped low
    #(SCAN_HALF);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #(SCAN_HALF);
    phase = "shift entry";
    compare(checked);
    phase = "shift";
    shift_cycles(SHIFT_CYCLES);

    // Shift exit, both clocks stopped low
    #(SCAN_HALF);
    scan_en = 1'b0;
    #(SCAN_HALF);
    scan_mode = 1'b0;
    #(SCAN_HALF);
    phase = "shift exit";
    compare(checked);
    phase = "after shift";
    states_seen = '0;
    fast_cycles(AFTER_CYCLES, 1'b1);
    if (states_seen != 4'b1111)
      $error("R20: balanced count took states %b of four after shift", states_seen);

    $display("DIVIDER COPIES DONE checked %0d shift %0d mismatches %0d", checked, checked_shift, mismatches);
    $finish;
  end

endmodule
