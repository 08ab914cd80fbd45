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

  // Divider flops, divided clocks and branch nets of both copies, named by
  // the script in this order
  localparam int COPIES = 2;
  localparam string COPY_NAME [COPIES] = '{"u_clock_reset", "u_strip_clocks"};

  wire [COPIES-1:0] divider_half;
  wire [COPIES-1:0] divider_quarter;
  wire [COPIES-1:0] half_divided;
  wire [COPIES-1:0] quarter_divided;
  wire [COPIES-1:0] clk_half;
  wire [COPIES-1:0] clk_quarter;
  `include "scan_probes.svh"

  int   half_rises        [COPIES];
  int   quarter_rises     [COPIES];
  int   half_mark         [COPIES];
  int   quarter_mark      [COPIES];
  real  half_rise_time    [COPIES];
  real  quarter_rise_time [COPIES];

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_edges
    always @(posedge clk_half[copy]) begin
      half_rises[copy]++;
      half_rise_time[copy] = $realtime;
    end

    always @(posedge clk_quarter[copy]) begin
      quarter_rises[copy]++;
      quarter_rise_time[copy] = $realtime;
    end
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

  task automatic mark_edges();
    half_mark    = half_rises;
    quarter_mark = quarter_rises;
  endtask

  task automatic expect_no_rise(string step);
    for (int copy = 0; copy < COPIES; copy++) begin
      if (half_rises[copy] != half_mark[copy] || quarter_rises[copy] != quarter_mark[copy])
        $error("R4: %s: %0d clk_half and %0d clk_quarter rising edges %s", COPY_NAME[copy],
               half_rises[copy] - half_mark[copy], quarter_rises[copy] - quarter_mark[copy], step);
      else
        $display("R4: %s: no divided rising edge %s", COPY_NAME[copy], step);
    end
  endtask
`endif

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  initial begin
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
    for (int copy = 0; copy < COPIES; copy++)
      $display("R4: %s: before shift clk_half %b clk_quarter %b", COPY_NAME[copy], clk_half[copy],
               clk_quarter[copy]);

    // Shift entry with both clocks stopped low
    mark_edges();
    #(SCAN_HALF);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #(SCAN_HALF);
    expect_no_rise("at shift entry");
`endif

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(SCAN_HALF);
      $fdisplay(response, "%b", scan_out);
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
`ifdef SCAN_TOP
      for (int copy = 0; copy < COPIES; copy++) begin
        if (divider_half[copy] !== 1'b0 || divider_quarter[copy] !== 1'b0 || half_divided[copy] !== 1'b0
            || quarter_divided[copy] !== 1'b0) begin
          if (held_faults < 5)
            $error("R4: %s: shift cycle %0d divider %b%b, divided clocks %b%b, expected all low",
                   COPY_NAME[copy], cycle, divider_half[copy], divider_quarter[copy], half_divided[copy],
                   quarter_divided[copy]);
          held_faults++;
        end
      end
`endif
    end
    $fclose(response);

`ifdef SCAN_TOP
    if (held_faults == 0)
      $display("R4: both dividers held with their divided clocks low through %0d shift cycles", cycles);

    // Shift exit with both clocks stopped low
    mark_edges();
    #(SCAN_HALF);
    scan_en = 1'b0;
    #(SCAN_HALF);
    expect_no_rise("at shift exit");

    // The first clk_fast edge raises all four divided clocks together
    #(FAST_HALF) clk_fast = 1'b1;
    #(0.01);
    for (int copy = 0; copy < COPIES; copy++) begin
      if (half_rises[copy] != half_mark[copy] + 1 || quarter_rises[copy] != quarter_mark[copy] + 1)
        $error("R4: %s: first clk_fast edge after shift gave %0d clk_half and %0d clk_quarter rises",
               COPY_NAME[copy], half_rises[copy] - half_mark[copy], quarter_rises[copy] - quarter_mark[copy]);
      else if (half_rise_time[copy] != half_rise_time[0] || quarter_rise_time[copy] != half_rise_time[0])
        $error("R4: %s: first divided edges at %0.3f and %0.3f ns, %s clk_half at %0.3f ns", COPY_NAME[copy],
               half_rise_time[copy], quarter_rise_time[copy], COPY_NAME[0], half_rise_time[0]);
      else
        $display("R4: %s: first clk_fast edge after shift raised clk_half and clk_quarter together at %0.3f ns",
                 COPY_NAME[copy], half_rise_time[copy]);
    end
    #(FAST_HALF - 0.01) clk_fast = 1'b0;

    // Divided clocks keep their ratio afterwards
    mark_edges();
    fast_cycles(8);
    for (int copy = 0; copy < COPIES; copy++)
      if (half_rises[copy] - half_mark[copy] != 4 || quarter_rises[copy] - quarter_mark[copy] != 2)
        $error("R4: %s: %0d clk_half and %0d clk_quarter rises in 8 clk_fast cycles after shift",
               COPY_NAME[copy], half_rises[copy] - half_mark[copy], quarter_rises[copy] - quarter_mark[copy]);
`endif
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
