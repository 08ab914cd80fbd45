// ----------------------------------------------------------------------
// survivor_replay_tb.sv
// Replays a proof's input frames at the top's ports
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module survivor_replay_tb;

  localparam real FRAME      = 0.444444;
  localparam int  DATA_WIDTH = 334;
  localparam int  MAX_FRAMES = 4096;

  // ----------------------------------------------------------------------
  // Frames: clk_fast, scan_clk, then the data inputs in port order
  // ----------------------------------------------------------------------
  logic [DATA_WIDTH+1:0] frames [0:MAX_FRAMES-1];
  logic [DATA_WIDTH-1:0] data;
  string frame_file;
  string trace_file;
  int    frame_count;
  int    extra_frames;
  int    trace;

  logic        clk_fast = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n;
  logic [63:0] tap_xi;
  logic [63:0] tap_xq;
  logic [63:0] tap_yi;
  logic [63:0] tap_yq;
  logic        tap_record_start;
  logic        cfg_valid;
  logic [31:0] cfg_data;
  logic        rpt_ready;
  logic        scan_en;
  logic        scan_mode;
  logic [39:0] scan_in;

  logic        tap_hold;
  logic        cfg_ready;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic [39:0] scan_out;

  assign {rst_n, tap_xi, tap_xq, tap_yi, tap_yq, tap_record_start, cfg_valid, cfg_data, rpt_ready,
          scan_en, scan_mode, scan_in} = data;

  nabeul_fem dut (
    .clk_fast         (clk_fast),
    .rst_n            (rst_n),
    .tap_xi           (tap_xi),
    .tap_xq           (tap_xq),
    .tap_yi           (tap_yi),
    .tap_yq           (tap_yq),
    .tap_record_start (tap_record_start),
    .tap_hold         (tap_hold),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .rpt_ready        (rpt_ready),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ----------------------------------------------------------------------
  // Replay
  // ----------------------------------------------------------------------
  // Each frame sets the clocks at its start and the data inputs half a
  // frame later, so that an edge takes the data of the frame before it.
  // After the last frame clk_fast keeps toggling with the data held.
  initial begin
    if (!$value$plusargs("frames=%s", frame_file) || !$value$plusargs("count=%d", frame_count)
        || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "survivor_replay_tb: +frames, +count and +trace are required");
    end
    if (!$value$plusargs("extra=%d", extra_frames)) begin
      extra_frames = 0;
    end
    if (frame_count < 1 || frame_count > MAX_FRAMES) begin
      $fatal(1, "survivor_replay_tb: %0d frames, 1 to %0d allowed", frame_count, MAX_FRAMES);
    end
    $readmemb(frame_file, frames, 0, frame_count - 1);
    trace = $fopen(trace_file, "w");

    // rst_n is high for the first half frame, because only its falling
    // edge clears the divided clocks' synchronizers, whose clocks stand
    // still in reset. A random start would otherwise keep their values.
    data = frames[0][DATA_WIDTH-1:0];
    data[DATA_WIDTH-1] = 1'b1;

    for (int frame = 0; frame < frame_count + extra_frames; frame++) begin
      if (frame < frame_count) begin
        {clk_fast, scan_clk} = frames[frame][DATA_WIDTH+1:DATA_WIDTH];
      end else begin
        clk_fast = ~clk_fast;
      end
      #(FRAME / 2);
      data = frames[frame < frame_count ? frame : frame_count - 1][DATA_WIDTH-1:0];
      #(FRAME / 2);
      $fdisplay(trace, "%0d tap_hold=%b cfg_ready=%b rpt_valid=%b rpt_data=%b scan_out=%b rst_half_n=%b%b%b%b",
                frame, tap_hold, cfg_ready, rpt_valid, rpt_data, scan_out, dut.u_tributary_xi.rst_half_n,
                dut.u_tributary_xq.rst_half_n, dut.u_tributary_yi.rst_half_n, dut.u_tributary_yq.rst_half_n);
    end

    $fclose(trace);
    $display("SURVIVOR REPLAY DONE frames %0d", frame_count + extra_frames);
    $finish;
  end

endmodule
