// ----------------------------------------------------------------------
// activity_binds.sv
// Binds the activity rules and reports which apply
// ----------------------------------------------------------------------

// ----------------------------------------------------------------------
// Presence report
// ----------------------------------------------------------------------
// A netlist or a flattened design has no unit modules, and the top's
// flattened design has no partition module, so their checkers are not
// built. The report names each rule group that is absent from this run.
module activity_report;
  import activity_rules_pkg::*;

  initial begin
    #1;
    report("partition ports", partition_checkers, 4);
    report("FFT activity enable", fft_checkers, 4);
    report("moment activity enable", moment_checkers, 4);
    report("record store word gates", store_checkers, 4);
  end

  function automatic void report(string group, int present, int copies);
    if (present == 0) begin
      $display("RULES %s: not checked in this run, the design has no such module", group);
    end else begin
      $display("RULES %s: checked in %0d of %0d partitions", group, present, copies);
    end
  endfunction

endmodule

bind nabeul_fem_tb activity_report u_activity_report ();

// ----------------------------------------------------------------------
// Partition ports
// ----------------------------------------------------------------------
// The lane count is the checker's own parameter: a netlist of the partition
// has no FFT_LANES to pass on.
bind tributary partition_rules u_partition_rules (
  .clk_half     (clk_half),
  .rst_half_n   (rst_half_n),
  .record_go    (record_go),
  .record_slot  (record_slot),
  .record_set   (record_set),
  .record_first (record_first),
  .record_last  (record_last),
  .bin_valid    (bin_valid),
  .bin_index    (bin_index),
  .bin_data     (bin_data),
  .bin_slot     (bin_slot),
  .bin_set      (bin_set),
  .bin_first    (bin_first),
  .bin_last     (bin_last),
  .moment_dc    (moment_dc),
  .moment_power (moment_power)
);

// ----------------------------------------------------------------------
// FFT and moments, in the RTL alone
// ----------------------------------------------------------------------
bind real_fft unit_activity_rules #(
  .UNIT        ("FFT"),
  .OPEN_CYCLES ((FFT_LANES == 4) ? 69 : 85),
  .HELD_BITS   (512)
) u_activity_rules (
  .clk       (clk),
  .rst_n     (rst_n),
  .record_go (record_go),
  .enable_q  (enable_q),
  .held      ({out_valid, bin_index, bin_data, bin_tag,
                forward_odd, reverse_odd, forward_even, reverse_even,
                tag_early, tag_middle, tag_late,
                read_active, read_bank, read_step, write_active, write_bank,
                out_step[0], out_step[1], out_step[2], out_step[3],
                phase_commute1, phase_stage1, phase_commute2, phase_commute3,
                phase_stage3, phase_eighth, phase_commute4, phase_write,
                start_line,
                u_split_odd.even_re, u_split_odd.even_im, u_split_odd.odd_re, u_split_odd.odd_im,
                u_split_even.even_re, u_split_even.even_im, u_split_even.odd_re, u_split_even.odd_im})
);

bind moment_accumulator unit_activity_rules #(
  .UNIT        ("moment"),
  .OPEN_CYCLES (32),
  .HELD_BITS   (512)
) u_activity_rules (
  .clk       (clk),
  .rst_n     (rst_n),
  .record_go (record_go),
  .enable_q  (enable_q),
  .held      ({quad_sum, quad_square, quad_first, collecting, quad_count,
                record_sum, record_square, record_done, flags_record, flags_done,
                done_sum, done_square, done_sum_squared, power_ready,
                dc_sum, power_sum, copy_ready})
);

// ----------------------------------------------------------------------
// Record store words, in the RTL alone
// ----------------------------------------------------------------------
bind record_buffer store_word_rules u_store_word_rules (
  .clk_fast   (clk_fast),
  .rst_fast_n (rst_fast_n),
  .tap_write  (tap_write),
  .tap_buffer (tap_buffer),
  .tap_word   (tap_word),
  .tap_data   (tap_data),
  .words      ({g_buffer[1].g_word[7].data, g_buffer[1].g_word[6].data,
                g_buffer[1].g_word[5].data, g_buffer[1].g_word[4].data,
                g_buffer[1].g_word[3].data, g_buffer[1].g_word[2].data,
                g_buffer[1].g_word[1].data, g_buffer[1].g_word[0].data,
                g_buffer[0].g_word[7].data, g_buffer[0].g_word[6].data,
                g_buffer[0].g_word[5].data, g_buffer[0].g_word[4].data,
                g_buffer[0].g_word[3].data, g_buffer[0].g_word[2].data,
                g_buffer[0].g_word[1].data, g_buffer[0].g_word[0].data})
);
