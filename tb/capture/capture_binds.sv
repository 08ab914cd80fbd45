// ----------------------------------------------------------------------
// capture_binds.sv
// Binds the pin capture into every partition
// ----------------------------------------------------------------------

// The register groups name the partition's boundary registers, so the bind
// holds in the RTL alone.
bind tributary partition_capture u_partition_capture (
  .clk_fast       (clk_fast),
  .clk_half       (clk_half),
  .rst_fast_n     (rst_fast_n),
  .rst_half_n     (rst_half_n),
  .tap_data       (tap_data),
  .tap_write      (tap_write),
  .tap_buffer     (tap_buffer),
  .tap_word       (tap_word),
  .half_phase     (half_phase),
  .record_go      (record_go),
  .record_buffer  (record_buffer),
  .record_slot    (record_slot),
  .record_set     (record_set),
  .record_first   (record_first),
  .record_last    (record_last),
  .record_power   (record_power),
  .fast_registers ({rst_fast_q, half_phase_q, tap_word_q, tap_buffer_q, tap_write_q, tap_data_q}),
  .half_registers ({rst_half_q, record_power_q, record_last_q, record_first_q, record_set_q, record_slot_q,
                    record_buffer_q, record_go_q})
);
