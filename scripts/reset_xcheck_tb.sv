// ----------------------------------------------------------------------
// reset_xcheck_tb.sv
// Four-state reset harness for one level
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real FAST_HALF     = 0.444444;
  localparam int  RESET_CYCLES  = 20;
  localparam int  AFTER_RELEASE = 300;

  logic  clk_fast = 1'b0;
  int    cycle;
  int    trace;
  string trace_file;
  bit    skip_reset;

  // ----------------------------------------------------------------------
  // Level under test
  // ----------------------------------------------------------------------
`ifdef RESET_TOP
  always #(FAST_HALF) clk_fast = ~clk_fast;

  logic        rst_n = 1'b1;
  logic        tap_hold;
  logic        cfg_ready;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic [39:0] scan_out;

  nabeul_fem dut (
    .clk_fast         (clk_fast),
    .rst_n            (rst_n),
    .tap_xi           (64'd0),
    .tap_xq           (64'd0),
    .tap_yi           (64'd0),
    .tap_yq           (64'd0),
    .tap_record_start (1'b0),
    .tap_hold         (tap_hold),
    .cfg_valid        (1'b0),
    .cfg_data         (32'd0),
    .cfg_ready        (cfg_ready),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .rpt_ready        (1'b0),
    .scan_clk         (1'b0),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (40'd0),
    .scan_out         (scan_out)
  );

  task automatic set_reset(logic level);
    rst_n = level;
  endtask

  function automatic string outputs();
    return $sformatf("tap_hold=%b cfg_ready=%b rpt_valid=%b rpt_data=%b", tap_hold, cfg_ready, rpt_valid,
                     rpt_data);
  endfunction
`else
  logic               clk_half = 1'b0;
  logic               half_phase = 1'b0;
  logic               rst_fast_n = 1'b1;
  logic               rst_half_n = 1'b1;
  logic               bin_valid;
  logic [4:0]         bin_index;
  logic [55:0]        bin_data;
  logic [1:0]         bin_slot;
  logic               bin_set;
  logic               bin_first;
  logic               bin_last;
  logic signed [25:0] moment_dc;
  logic [38:0]        moment_power;
  logic [7:0]         scan_out;

  // clk_half rises with every other clk_fast edge, as the top's divider
  // gives, and half_phase is high in the cycle that ends on that edge
  always #(FAST_HALF) begin
    clk_fast = ~clk_fast;
    if (clk_fast)
      clk_half = ~clk_half;
    else
      half_phase = ~clk_half;
  end

  tributary dut (
    .clk_fast      (clk_fast),
    .clk_half      (clk_half),
    .rst_fast_n    (rst_fast_n),
    .rst_half_n    (rst_half_n),
    .tap_data      (64'd0),
    .tap_write     (1'b0),
    .tap_buffer    (1'b0),
    .tap_word      (3'd0),
    .half_phase    (half_phase),
    .record_go     (1'b0),
    .record_buffer (1'b0),
    .record_slot   (2'd0),
    .record_set    (1'b0),
    .record_first  (1'b0),
    .record_last   (1'b0),
    .record_power  (1'b0),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .bin_data      (bin_data),
    .bin_slot      (bin_slot),
    .bin_set       (bin_set),
    .bin_first     (bin_first),
    .bin_last      (bin_last),
    .moment_dc     (moment_dc),
    .moment_power  (moment_power),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  task automatic set_reset(logic level);
    rst_fast_n = level;
    rst_half_n = level;
  endtask

  function automatic string outputs();
    return $sformatf("bin_valid=%b moment_dc=%b moment_power=%b bin_index=%b bin_slot=%b bin_set=%b bin_first=%b bin_last=%b bin_data=%b",
                     bin_valid, moment_dc, moment_power, bin_index, bin_slot, bin_set, bin_first, bin_last,
                     bin_data);
  endfunction
`endif

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  // The reset input starts high so that its fall, ahead of the first
  // clock edge, is an event for the synchronizers' clear. It is released
  // on a falling clk_fast edge, and every output is traced just ahead of
  // each rising edge.
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $error("plusarg trace is required");
      $finish;
    end
    trace = $fopen(trace_file, "w");
    #(FAST_HALF / 4.0);
    if (!skip_reset)
      set_reset(1'b0);
    for (cycle = 0; cycle < RESET_CYCLES + AFTER_RELEASE; cycle++) begin
      @(negedge clk_fast);
      if (cycle == RESET_CYCLES)
        set_reset(1'b1);
      #(FAST_HALF / 2.0);
      $fdisplay(trace, "%0d %s", cycle, outputs());
    end
    $fclose(trace);
    $display("RESET TRACE DONE");
    $finish;
  end

endmodule
