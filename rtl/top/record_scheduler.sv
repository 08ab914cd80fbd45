// ----------------------------------------------------------------------
// record_scheduler.sv
// Record capture, buffer handshake and window sequencing
// ----------------------------------------------------------------------
module record_scheduler #(
  parameter int FFT_LANES = 4
) (
  input  logic        clk_fast,
  input  logic        clk_half,
  input  logic        rst_port_fast_n,
  input  logic        rst_capture_fast_n,
  input  logic        rst_transform_fast_n,
  input  logic        rst_transform_half_n,
  input  logic        half_phase,
  input  logic        half_early,

  input  logic        record_start,
  input  logic        control_run,
  input  logic        control_calibration,
  input  logic [11:0] window_records,
  input  logic [3:0]  window_shift,
  input  logic [3:0]  window_threshold,

  output logic        tap_write,
  output logic        tap_buffer,
  output logic [2:0]  tap_word,
  output logic        tributary_half_phase,
  output logic        tap_hold,
  output logic [15:0] dropped_count,

  output logic        record_go,
  output logic        record_buffer,
  output logic [1:0]  record_slot,
  output logic        record_set,
  output logic        record_first,
  output logic        record_last,
  output logic [3:0]  record_power,
  output logic [3:0]  product_shift_0,
  output logic [3:0]  product_shift_1,

  input  logic        window_done,
  input  logic        window_overflow,
  input  logic [1:0]  fit_owns,
  output logic        close_req,
  output logic        close_set,
  output logic [11:0] close_records,
  output logic [3:0]  close_shift,
  output logic [3:0]  close_threshold,
  output logic        close_calibration,
  output logic        close_overflow,
  output logic        moment_load,
  output logic        window_open
);

  logic [1:0] full_next;
  logic [1:0] busy_fast;
  logic       read_pointer_fast;
  logic [1:0] buffer_full;
  logic [1:0] buffer_busy;
  logic       read_pointer;

  // clk_half is the strip's divider copy: scheduler_transform and the
  // carry stand in the strip, scheduler_capture in the west channel.

  scheduler_capture u_capture (
    .clk_fast             (clk_fast),
    .rst_port_fast_n      (rst_port_fast_n),
    .rst_capture_fast_n   (rst_capture_fast_n),
    .rst_transform_fast_n (rst_transform_fast_n),
    .half_phase           (half_phase),
    .record_start         (record_start),
    .control_run          (control_run),
    .buffer_busy          (busy_fast),
    .read_pointer         (read_pointer_fast),
    .full_next            (full_next),
    .tap_write            (tap_write),
    .tap_buffer           (tap_buffer),
    .tap_word             (tap_word),
    .tributary_half_phase (tributary_half_phase),
    .tap_hold             (tap_hold),
    .dropped_count        (dropped_count)
  );

  scheduler_carry u_carry (
    .clk_fast          (clk_fast),
    .rst_port_fast_n   (rst_port_fast_n),
    .half_early        (half_early),
    .full_next         (full_next),
    .busy_fast         (busy_fast),
    .read_pointer_fast (read_pointer_fast),
    .buffer_full       (buffer_full),
    .buffer_busy       (buffer_busy),
    .read_pointer      (read_pointer)
  );

  scheduler_transform #(
    .FFT_LANES (FFT_LANES)
  ) u_transform (
    .clk_half             (clk_half),
    .rst_transform_half_n (rst_transform_half_n),
    .buffer_full          (buffer_full),
    .buffer_busy          (buffer_busy),
    .read_pointer         (read_pointer),
    .control_calibration  (control_calibration),
    .window_records       (window_records),
    .window_shift         (window_shift),
    .window_threshold     (window_threshold),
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

endmodule
