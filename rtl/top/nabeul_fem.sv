// ----------------------------------------------------------------------
// nabeul_fem.sv
// Front-end monitor top level
// ----------------------------------------------------------------------
module nabeul_fem #(
  parameter int FFT_LANES = 4
) (
  input  logic        clk_fast,
  input  logic        rst_n,

  input  logic [63:0] tap_xi,
  input  logic [63:0] tap_xq,
  input  logic [63:0] tap_yi,
  input  logic [63:0] tap_yq,
  input  logic        tap_record_start,
  output logic        tap_hold,

  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  output logic        cfg_ready,
  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  // scan_in[7:0] feed the top's own chains, which the layout flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0] scan_out
);

  // The partitions are hardened apart and take no parameter from here, so
  // they must be built with the same FFT_LANES. Their FFT has two- and
  // four-lane forms only, since three lanes do not divide a 64-sample record.
  if (FFT_LANES != 2 && FFT_LANES != 4) begin : g_lanes_refused
    $error("nabeul_fem: FFT_LANES is %0d, and only 2 and 4 are built", FFT_LANES);
  end

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------
  // clk_half and clk_quarter come from two dividers that count in step:
  // the one in clock_reset clocks the partitions and the west channel, and
  // a copy at the strip's clock entry clocks the strip (clk_half_strip,
  // clk_quarter_strip). Each crossing between clocks lies within one of
  // the two regions.
  logic clk_fast_root;
  logic clk_half;
  logic clk_quarter;
  logic clk_half_strip;
  logic clk_quarter_strip;
  logic count_half_next;
  logic count_quarter_next;
  logic half_phase;
  logic quarter_phase;
  logic half_early;
  logic quarter_early;
  logic rst_port_fast_n;
  logic rst_port_quarter_n;
  logic rst_capture_fast_n;
  logic rst_transform_fast_n;
  logic rst_transform_half_n;
  logic rst_fit_quarter_n;
  logic fit_soft_reset;

  logic control_run;
  logic control_calibration;
  logic control_soft_capture;
  logic control_soft_transform;
  logic control_soft_fit;
  logic run_fast;
  logic soft_capture_fast;
  logic soft_transform_fast;

  clock_reset u_clock_reset (
    .clk_fast             (clk_fast),
    .scan_clk             (scan_clk),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .rst_n                (rst_n),
    .soft_capture         (soft_capture_fast),
    .soft_transform       (soft_transform_fast),
    .soft_fit             (control_soft_fit),
    .clk_fast_root        (clk_fast_root),
    .clk_half             (clk_half),
    .clk_quarter          (clk_quarter),
    .count_half_next      (count_half_next),
    .count_quarter_next   (count_quarter_next),
    .half_phase           (half_phase),
    .quarter_phase        (quarter_phase),
    .half_early           (half_early),
    .quarter_early        (quarter_early),
    .rst_port_fast_n      (rst_port_fast_n),
    .rst_port_quarter_n   (rst_port_quarter_n),
    .rst_capture_fast_n   (rst_capture_fast_n),
    .rst_transform_fast_n (rst_transform_fast_n),
    .rst_transform_half_n (rst_transform_half_n),
    .rst_fit_quarter_n    (rst_fit_quarter_n),
    .fit_soft_reset       (fit_soft_reset)
  );

  clock_copy u_strip_clocks (
    .clk_fast           (clk_fast_root),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .count_half_next    (count_half_next),
    .count_quarter_next (count_quarter_next),
    .clk_half           (clk_half_strip),
    .clk_quarter        (clk_quarter_strip)
  );

  // Every copy equals the balanced count from the first edge on. In RTL
  // simulation this cannot fail; the gate-level runs check the same from
  // random starts.
  strip_copy_matches_count : assert property (
    @(posedge clk_fast_root) disable iff (scan_mode)
      1'b1 |=> {u_strip_clocks.divider_half_q, u_strip_clocks.divider_quarter_q}
               === {u_clock_reset.divider_half_q, u_clock_reset.divider_quarter_q});

  control_carry u_control_carry (
    .clk_fast            (clk_fast_root),
    .run                 (control_run),
    .soft_capture        (control_soft_capture),
    .soft_transform      (control_soft_transform),
    .run_fast            (run_fast),
    .soft_capture_fast   (soft_capture_fast),
    .soft_transform_fast (soft_transform_fast)
  );

  // ----------------------------------------------------------------------
  // Tap capture and scheduling
  // ----------------------------------------------------------------------
  logic        record_start;
  logic [63:0] word_xi;
  logic [63:0] word_xq;
  logic [63:0] word_yi;
  logic [63:0] word_yq;

  tap_capture u_tap_capture (
    .clk_fast         (clk_fast_root),
    .rst_port_fast_n  (rst_port_fast_n),
    .tap_xi           (tap_xi),
    .tap_xq           (tap_xq),
    .tap_yi           (tap_yi),
    .tap_yq           (tap_yq),
    .tap_record_start (tap_record_start),
    .record_start     (record_start),
    .word_xi          (word_xi),
    .word_xq          (word_xq),
    .word_yi          (word_yi),
    .word_yq          (word_yq)
  );

  logic [11:0] window_records;
  logic [3:0]  window_shift;
  logic [3:0]  window_threshold;
  logic        tap_write;
  logic        tap_buffer;
  logic [2:0]  tap_word;
  logic        tributary_half_phase;
  logic [15:0] dropped_count;
  logic        record_go;
  logic        record_buffer;
  logic [1:0]  record_slot;
  logic        record_set;
  logic        record_first;
  logic        record_last;
  logic [3:0]  record_power;
  logic [3:0]  product_shift_0;
  logic [3:0]  product_shift_1;
  logic        window_done;
  logic        window_overflow;
  logic [1:0]  fit_owns;
  logic        close_req;
  logic        close_set;
  logic [11:0] close_records;
  logic [3:0]  close_shift;
  logic [3:0]  close_threshold;
  logic        close_calibration;
  logic        close_overflow;
  logic        moment_load;
  logic        window_open;

  record_scheduler #(
    .FFT_LANES (FFT_LANES)
  ) u_record_scheduler (
    .clk_fast             (clk_fast_root),
    .clk_half             (clk_half_strip),
    .rst_port_fast_n      (rst_port_fast_n),
    .rst_capture_fast_n   (rst_capture_fast_n),
    .rst_transform_fast_n (rst_transform_fast_n),
    .rst_transform_half_n (rst_transform_half_n),
    .half_phase           (half_phase),
    .half_early           (half_early),
    .record_start         (record_start),
    .control_run          (run_fast),
    .control_calibration  (control_calibration),
    .window_records       (window_records),
    .window_shift         (window_shift),
    .window_threshold     (window_threshold),
    .tap_write            (tap_write),
    .tap_buffer           (tap_buffer),
    .tap_word             (tap_word),
    .tributary_half_phase (tributary_half_phase),
    .tap_hold             (tap_hold),
    .dropped_count        (dropped_count),
    .record_go            (record_go),
    .record_buffer        (record_buffer),
    .record_slot          (record_slot),
    .record_set           (record_set),
    .record_first         (record_first),
    .record_last          (record_last),
    .record_power         (record_power),
    .product_shift_0      (product_shift_0),
    .product_shift_1      (product_shift_1),
    .window_done          (window_done),
    .window_overflow      (window_overflow),
    .fit_owns             (fit_owns),
    .close_req            (close_req),
    .close_set            (close_set),
    .close_records        (close_records),
    .close_shift          (close_shift),
    .close_threshold      (close_threshold),
    .close_calibration    (close_calibration),
    .close_overflow       (close_overflow),
    .moment_load          (moment_load),
    .window_open          (window_open)
  );

  // The partitions' read register loads on their registered copy of this
  // phase, so it must lead clock_reset's half_phase by one clk_fast cycle
  tributary_phase_leads : assert property (
    @(posedge clk_fast_root) disable iff (scan_mode || rst_n !== 1'b1 || rst_capture_fast_n !== 1'b1)
      !$past(scan_en) |-> tributary_half_phase == !half_phase);

  // ----------------------------------------------------------------------
  // Partitions
  // ----------------------------------------------------------------------
  logic        bin_valid;
  logic [4:0]  bin_index;
  logic [1:0]  bin_slot;
  logic        bin_set;
  logic        bin_first;
  logic        bin_last;
  logic [55:0] bin_data_xi;
  logic [55:0] bin_data_xq;
  logic [55:0] bin_data_yi;
  logic [55:0] bin_data_yq;
  logic [25:0] moment_dc_xi;
  logic [25:0] moment_dc_xq;
  logic [25:0] moment_dc_yi;
  logic [25:0] moment_dc_yq;
  logic [38:0] moment_power_xi;
  logic [38:0] moment_power_xq;
  logic [38:0] moment_power_yi;
  logic [38:0] moment_power_yq;

  // Only u_tributary_xi's bin controls are used; the other three run in
  // lock step and carry the same values.
  logic        unused_bin_valid [3];
  logic [4:0]  unused_bin_index [3];
  logic [1:0]  unused_bin_slot  [3];
  logic        unused_bin_set   [3];
  logic        unused_bin_first [3];
  logic        unused_bin_last  [3];

  tributary u_tributary_xi (
    .clk_fast      (clk_fast_root),
    .clk_half      (clk_half),
    .rst_fast_n    (rst_transform_fast_n),
    .rst_half_n    (rst_transform_half_n),
    .tap_data      (word_xi),
    .tap_write     (tap_write),
    .tap_buffer    (tap_buffer),
    .tap_word      (tap_word),
    .half_phase    (tributary_half_phase),
    .record_go     (record_go),
    .record_buffer (record_buffer),
    .record_slot   (record_slot),
    .record_set    (record_set),
    .record_first  (record_first),
    .record_last   (record_last),
    .record_power  (record_power[0]),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .bin_data      (bin_data_xi),
    .bin_slot      (bin_slot),
    .bin_set       (bin_set),
    .bin_first     (bin_first),
    .bin_last      (bin_last),
    .moment_dc     (moment_dc_xi),
    .moment_power  (moment_power_xi),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  tributary u_tributary_xq (
    .clk_fast      (clk_fast_root),
    .clk_half      (clk_half),
    .rst_fast_n    (rst_transform_fast_n),
    .rst_half_n    (rst_transform_half_n),
    .tap_data      (word_xq),
    .tap_write     (tap_write),
    .tap_buffer    (tap_buffer),
    .tap_word      (tap_word),
    .half_phase    (tributary_half_phase),
    .record_go     (record_go),
    .record_buffer (record_buffer),
    .record_slot   (record_slot),
    .record_set    (record_set),
    .record_first  (record_first),
    .record_last   (record_last),
    .record_power  (record_power[1]),
    .bin_valid     (unused_bin_valid[0]),
    .bin_index     (unused_bin_index[0]),
    .bin_data      (bin_data_xq),
    .bin_slot      (unused_bin_slot[0]),
    .bin_set       (unused_bin_set[0]),
    .bin_first     (unused_bin_first[0]),
    .bin_last      (unused_bin_last[0]),
    .moment_dc     (moment_dc_xq),
    .moment_power  (moment_power_xq),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  tributary u_tributary_yi (
    .clk_fast      (clk_fast_root),
    .clk_half      (clk_half),
    .rst_fast_n    (rst_transform_fast_n),
    .rst_half_n    (rst_transform_half_n),
    .tap_data      (word_yi),
    .tap_write     (tap_write),
    .tap_buffer    (tap_buffer),
    .tap_word      (tap_word),
    .half_phase    (tributary_half_phase),
    .record_go     (record_go),
    .record_buffer (record_buffer),
    .record_slot   (record_slot),
    .record_set    (record_set),
    .record_first  (record_first),
    .record_last   (record_last),
    .record_power  (record_power[2]),
    .bin_valid     (unused_bin_valid[1]),
    .bin_index     (unused_bin_index[1]),
    .bin_data      (bin_data_yi),
    .bin_slot      (unused_bin_slot[1]),
    .bin_set       (unused_bin_set[1]),
    .bin_first     (unused_bin_first[1]),
    .bin_last      (unused_bin_last[1]),
    .moment_dc     (moment_dc_yi),
    .moment_power  (moment_power_yi),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  tributary u_tributary_yq (
    .clk_fast      (clk_fast_root),
    .clk_half      (clk_half),
    .rst_fast_n    (rst_transform_fast_n),
    .rst_half_n    (rst_transform_half_n),
    .tap_data      (word_yq),
    .tap_write     (tap_write),
    .tap_buffer    (tap_buffer),
    .tap_word      (tap_word),
    .half_phase    (tributary_half_phase),
    .record_go     (record_go),
    .record_buffer (record_buffer),
    .record_slot   (record_slot),
    .record_set    (record_set),
    .record_first  (record_first),
    .record_last   (record_last),
    .record_power  (record_power[3]),
    .bin_valid     (unused_bin_valid[2]),
    .bin_index     (unused_bin_index[2]),
    .bin_data      (bin_data_yq),
    .bin_slot      (unused_bin_slot[2]),
    .bin_set       (unused_bin_set[2]),
    .bin_first     (unused_bin_first[2]),
    .bin_last      (unused_bin_last[2]),
    .moment_dc     (moment_dc_yq),
    .moment_power  (moment_power_yq),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  // Own chains are stitched in the layout flow
  assign scan_out[7:0] = 8'd0;

  // ----------------------------------------------------------------------
  // Cross power and banks
  // ----------------------------------------------------------------------
  logic        fit_rd_en;
  logic [5:0]  fit_rd_addr;
  logic [63:0] bank_rdata_even;
  logic [63:0] bank_rdata_odd;
  logic        bank_read_enable  [2][2];
  logic [5:0]  bank_read_address [2][2];
  logic [63:0] bank_read_data    [2][2];
  logic        bank_write_enable [2][2];
  logic [5:0]  bank_write_address[2][2];
  logic [63:0] bank_write_data   [2][2];

  cross_power #(
    .FFT_LANES (FFT_LANES)
  ) u_cross_power (
    .clk_half             (clk_half_strip),
    .rst_transform_half_n (rst_transform_half_n),
    .scan_en              (scan_en),
    .bin_valid            (bin_valid),
    .bin_index            (bin_index),
    .bin_slot             (bin_slot),
    .bin_set              (bin_set),
    .bin_first            (bin_first),
    .bin_last             (bin_last),
    .bin_data_xi          (bin_data_xi),
    .bin_data_xq          (bin_data_xq),
    .bin_data_yi          (bin_data_yi),
    .bin_data_yq          (bin_data_yq),
    .product_shift_0      (product_shift_0),
    .product_shift_1      (product_shift_1),
    .window_done          (window_done),
    .window_overflow      (window_overflow),
    .fit_rd_en            (fit_rd_en),
    .fit_rd_addr          (fit_rd_addr),
    .fit_set              (fit_owns[1]),
    .bank_rdata_even      (bank_rdata_even),
    .bank_rdata_odd       (bank_rdata_odd),
    .bank_read_enable     (bank_read_enable),
    .bank_read_address    (bank_read_address),
    .bank_read_data       (bank_read_data),
    .bank_write_enable    (bank_write_enable),
    .bank_write_address   (bank_write_address),
    .bank_write_data      (bank_write_data)
  );

  bank_sram u_bank_0_0 (
    .clk           (clk_half_strip),
    .read_enable   (bank_read_enable[0][0]),
    .read_address  (bank_read_address[0][0]),
    .read_data     (bank_read_data[0][0]),
    .write_enable  (bank_write_enable[0][0]),
    .write_address (bank_write_address[0][0]),
    .write_data    (bank_write_data[0][0])
  );

  bank_sram u_bank_0_1 (
    .clk           (clk_half_strip),
    .read_enable   (bank_read_enable[0][1]),
    .read_address  (bank_read_address[0][1]),
    .read_data     (bank_read_data[0][1]),
    .write_enable  (bank_write_enable[0][1]),
    .write_address (bank_write_address[0][1]),
    .write_data    (bank_write_data[0][1])
  );

  bank_sram u_bank_1_0 (
    .clk           (clk_half_strip),
    .read_enable   (bank_read_enable[1][0]),
    .read_address  (bank_read_address[1][0]),
    .read_data     (bank_read_data[1][0]),
    .write_enable  (bank_write_enable[1][0]),
    .write_address (bank_write_address[1][0]),
    .write_data    (bank_write_data[1][0])
  );

  bank_sram u_bank_1_1 (
    .clk           (clk_half_strip),
    .read_enable   (bank_read_enable[1][1]),
    .read_address  (bank_read_address[1][1]),
    .read_data     (bank_read_data[1][1]),
    .write_enable  (bank_write_enable[1][1]),
    .write_address (bank_write_address[1][1]),
    .write_data    (bank_write_data[1][1])
  );

  // ----------------------------------------------------------------------
  // Fit engine
  // ----------------------------------------------------------------------
  logic         result_valid;
  logic [15:0]  result_tag;
  logic [383:0] result_words;
  logic         report_taken;

  // ----------------------------------------------------------------------
  // Moments in the strip
  // ----------------------------------------------------------------------
  logic [25:0] held_dc_xi;
  logic [25:0] held_dc_xq;
  logic [25:0] held_dc_yi;
  logic [25:0] held_dc_yq;
  logic [38:0] held_power_xi;
  logic [38:0] held_power_xq;
  logic [38:0] held_power_yi;
  logic [38:0] held_power_yq;

  moment_capture u_moment_capture (
    .clk_half        (clk_half_strip),
    .moment_load     (moment_load),
    .moment_dc_xi    (moment_dc_xi),
    .moment_dc_xq    (moment_dc_xq),
    .moment_dc_yi    (moment_dc_yi),
    .moment_dc_yq    (moment_dc_yq),
    .moment_power_xi (moment_power_xi),
    .moment_power_xq (moment_power_xq),
    .moment_power_yi (moment_power_yi),
    .moment_power_yq (moment_power_yq),
    .held_dc_xi      (held_dc_xi),
    .held_dc_xq      (held_dc_xq),
    .held_dc_yi      (held_dc_yi),
    .held_dc_yq      (held_dc_yq),
    .held_power_xi   (held_power_xi),
    .held_power_xq   (held_power_xq),
    .held_power_yi   (held_power_yi),
    .held_power_yq   (held_power_yq)
  );

  // The partitions' moments are final some cycles before the last bin
  // closes the window, so the last load takes settled sums
  logic [259:0] moments_all;

  assign moments_all = {moment_dc_xi, moment_dc_xq, moment_dc_yi, moment_dc_yq,
                        moment_power_xi, moment_power_xq, moment_power_yi, moment_power_yq};

  moments_settled_at_close : assert property (
    @(posedge clk_half_strip) disable iff (!rst_transform_half_n)
      moment_load && window_done |-> moments_all == $past(moments_all, 1) && moments_all == $past(moments_all, 2));

  fit_engine u_fit_engine (
    .clk_quarter       (clk_quarter_strip),
    .rst_fit_quarter_n (rst_fit_quarter_n),
    .scan_en           (scan_en),
    .close_req         (close_req),
    .close_set         (close_set),
    .close_records     (close_records),
    .close_shift       (close_shift),
    .close_threshold   (close_threshold),
    .close_calibration (close_calibration),
    .close_overflow    (close_overflow),
    .fit_owns          (fit_owns),
    .moment_dc_xi      (held_dc_xi),
    .moment_dc_xq      (held_dc_xq),
    .moment_dc_yi      (held_dc_yi),
    .moment_dc_yq      (held_dc_yq),
    .moment_power_xi   (held_power_xi),
    .moment_power_xq   (held_power_xq),
    .moment_power_yi   (held_power_yi),
    .moment_power_yq   (held_power_yq),
    .fit_rd_en         (fit_rd_en),
    .fit_rd_addr       (fit_rd_addr),
    .bank_rdata_even   (bank_rdata_even),
    .bank_rdata_odd    (bank_rdata_odd),
    .result_valid      (result_valid),
    .result_tag        (result_tag),
    .result_words      (result_words),
    .report_taken      (report_taken)
  );

  // ----------------------------------------------------------------------
  // Packet port
  // ----------------------------------------------------------------------
  packet_port u_packet_port (
    .clk_fast           (clk_fast_root),
    .clk_quarter        (clk_quarter_strip),
    .rst_port_fast_n    (rst_port_fast_n),
    .rst_port_quarter_n (rst_port_quarter_n),
    .fit_soft_reset     (fit_soft_reset),
    .quarter_phase      (quarter_phase),
    .quarter_early      (quarter_early),
    .cfg_valid          (cfg_valid),
    .cfg_data           (cfg_data),
    .cfg_ready          (cfg_ready),
    .rpt_valid          (rpt_valid),
    .rpt_data           (rpt_data),
    .rpt_ready          (rpt_ready),
    .run                (control_run),
    .calibration        (control_calibration),
    .window_records     (window_records),
    .product_shift      (window_shift),
    .threshold_shift    (window_threshold),
    .soft_capture       (control_soft_capture),
    .soft_transform     (control_soft_transform),
    .soft_fit           (control_soft_fit),
    .dropped_count      (dropped_count),
    .fit_busy           (fit_owns != 2'b00),
    .window_open        (window_open),
    .result_valid       (result_valid),
    .result_tag         (result_tag),
    .result_words       (result_words),
    .report_taken       (report_taken)
  );

endmodule
