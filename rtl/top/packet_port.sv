// ----------------------------------------------------------------------
// packet_port.sv
// Configuration and report packet port
// ----------------------------------------------------------------------
module packet_port (
  input  logic         clk_fast,
  input  logic         clk_quarter,
  input  logic         rst_port_fast_n,
  input  logic         rst_port_quarter_n,
  input  logic         fit_soft_reset,
  input  logic         quarter_phase,
  input  logic         quarter_early,
  input  logic         cfg_valid,
  input  logic  [31:0] cfg_data,
  output logic         cfg_ready,
  output logic         rpt_valid,
  output logic  [31:0] rpt_data,
  input  logic         rpt_ready,
  output logic         run,
  output logic         calibration,
  output logic  [11:0] window_records,
  output logic   [3:0] product_shift,
  output logic   [3:0] threshold_shift,
  output logic         soft_capture,
  output logic         soft_transform,
  output logic         soft_fit,
  input  logic  [15:0] dropped_count,
  input  logic         fit_busy,
  input  logic         window_open,
  input  logic         result_valid,
  // The report tag counts windows reported since rst_n, so the fit's own
  // count, which a fit reset clears, is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic  [15:0] result_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [383:0] result_words,
  output logic         report_taken
);

  logic        in_valid;
  logic [31:0] in_data;
  logic        in_pop;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_ready;

  logic        write_enable;
  logic [15:0] write_address;
  logic [19:0] write_fields;
  logic        read_request;
  logic [15:0] read_start;
  logic  [7:0] read_count;
  logic        read_done;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic        bad_packet;
  logic [15:0] windows_reported;
  logic [15:0] dropped_sample;

  // ======================================================================
  // Streams
  // ======================================================================
  packet_stream_in u_stream_in (
    .clk_fast           (clk_fast),
    .clk_quarter        (clk_quarter),
    .rst_port_fast_n    (rst_port_fast_n),
    .rst_port_quarter_n (rst_port_quarter_n),
    .quarter_early      (quarter_early),
    .cfg_valid          (cfg_valid),
    .cfg_data           (cfg_data),
    .cfg_ready          (cfg_ready),
    .word_valid         (in_valid),
    .word_data          (in_data),
    .word_pop           (in_pop)
  );

  packet_stream_out u_stream_out (
    .clk_fast           (clk_fast),
    .clk_quarter        (clk_quarter),
    .rst_port_fast_n    (rst_port_fast_n),
    .rst_port_quarter_n (rst_port_quarter_n),
    .quarter_phase      (quarter_phase),
    .quarter_early      (quarter_early),
    .word_valid         (out_valid),
    .word_data          (out_data),
    .word_ready         (out_ready),
    .rpt_valid          (rpt_valid),
    .rpt_data           (rpt_data),
    .rpt_ready          (rpt_ready)
  );

  // ======================================================================
  // Dropped record-start count
  // ======================================================================
  // Loaded one clk_fast cycle before the quarter edge, so STATUS never
  // reads it while it changes
  always_ff @(posedge clk_fast) begin
    if (!rst_port_fast_n) begin
      dropped_sample <= 16'd0;
    end else if (quarter_early) begin
      dropped_sample <= dropped_count;
    end
  end

  sample_early : assert property (@(posedge clk_fast) disable iff (!rst_port_fast_n)
                                  !quarter_early |=> $stable(dropped_sample));

  // ======================================================================
  // Decoder, registers and report builder
  // ======================================================================
  packet_decoder u_decoder (
    .clk_quarter        (clk_quarter),
    .rst_port_quarter_n (rst_port_quarter_n),
    .word_valid         (in_valid),
    .word_data          (in_data),
    .word_pop           (in_pop),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_fields       (write_fields),
    .read_request       (read_request),
    .read_start         (read_start),
    .read_count         (read_count),
    .read_done          (read_done),
    .bad_packet         (bad_packet)
  );

  packet_registers u_registers (
    .clk_quarter        (clk_quarter),
    .rst_port_quarter_n (rst_port_quarter_n),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_fields       (write_fields),
    .read_address       (read_address),
    .read_data          (read_data),
    .bad_packet         (bad_packet),
    .dropped_count      (dropped_sample),
    .fit_busy           (fit_busy),
    .window_open        (window_open),
    .windows_reported   (windows_reported),
    .run                (run),
    .calibration        (calibration),
    .window_records     (window_records),
    .product_shift      (product_shift),
    .threshold_shift    (threshold_shift),
    .soft_capture       (soft_capture),
    .soft_transform     (soft_transform),
    .soft_fit           (soft_fit)
  );

  packet_report u_report (
    .clk_quarter        (clk_quarter),
    .rst_port_quarter_n (rst_port_quarter_n),
    .fit_soft_reset     (fit_soft_reset),
    .result_valid       (result_valid),
    .result_words       (result_words),
    .report_taken       (report_taken),
    .read_request       (read_request),
    .read_start         (read_start),
    .read_count         (read_count),
    .read_done          (read_done),
    .read_address       (read_address),
    .read_data          (read_data),
    .word_valid         (out_valid),
    .word_data          (out_data),
    .word_ready         (out_ready),
    .windows_reported   (windows_reported)
  );

endmodule
