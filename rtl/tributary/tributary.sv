// ----------------------------------------------------------------------
// tributary.sv
// One tributary: record store, moments and FFT
// ----------------------------------------------------------------------
module tributary #(
  parameter int FFT_LANES = 4
) (
  input  logic               clk_fast,
  input  logic               clk_half,
  input  logic               rst_fast_n,
  input  logic               rst_half_n,
  input  logic [63:0]        tap_data,
  input  logic               tap_write,
  input  logic               tap_buffer,
  input  logic [2:0]         tap_word,
  input  logic               half_phase,
  input  logic               record_go,
  input  logic               record_buffer,
  input  logic [1:0]         record_slot,
  input  logic               record_set,
  input  logic               record_first,
  input  logic               record_last,
  input  logic               record_power,
  output logic               bin_valid,
  output logic [4:0]         bin_index,
  output logic [55:0]        bin_data,
  output logic [1:0]         bin_slot,
  output logic               bin_set,
  output logic               bin_first,
  output logic               bin_last,
  output logic signed [25:0] moment_dc,
  output logic [38:0]        moment_power,
  input  logic               scan_en,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  // ----------------------------------------------------------------------
  // Reset boundary registers
  // ----------------------------------------------------------------------
  // One register per domain; the layout flow buffers its fan-out. A second
  // register level would hold the sequencers in reset one cycle longer than
  // record_go_q and drop a command in the first cycle after reset.
  logic rst_fast_q;
  logic rst_half_q;

  always_ff @(posedge clk_fast) begin
    rst_fast_q <= rst_fast_n;
  end

  always_ff @(posedge clk_half) begin
    rst_half_q <= rst_half_n;
  end

  // ----------------------------------------------------------------------
  // Tap boundary registers (clk_fast)
  // ----------------------------------------------------------------------
  logic [63:0] tap_data_q;
  logic        tap_write_q;
  logic        tap_buffer_q;
  logic [2:0]  tap_word_q;
  logic        half_phase_q;

  always_ff @(posedge clk_fast) begin
    tap_data_q   <= tap_data;
    tap_write_q  <= tap_write;
    tap_buffer_q <= tap_buffer;
    tap_word_q   <= tap_word;
    half_phase_q <= half_phase;
  end

  // ----------------------------------------------------------------------
  // Record boundary registers (clk_half)
  // ----------------------------------------------------------------------
  logic       record_go_q;
  logic       record_buffer_q;
  logic [1:0] record_slot_q;
  logic       record_set_q;
  logic       record_first_q;
  logic       record_last_q;
  logic       record_power_q;
  logic [4:0] record_tag;

  // record_go_q takes no reset, so that a command in the first cycle after
  // rst_half_n rises reaches the sequencers as they leave reset.
  always_ff @(posedge clk_half) begin
    record_go_q     <= record_go;
    record_buffer_q <= record_buffer;
    record_slot_q   <= record_slot;
    record_set_q    <= record_set;
    record_first_q  <= record_first;
    record_last_q   <= record_last;
    record_power_q  <= record_power;
  end

  // Held from record_go until the FFT takes it with the first sample
  always_ff @(posedge clk_half) begin
    if (record_go_q) begin
      record_tag <= {record_last_q, record_first_q, record_set_q, record_slot_q};
    end
  end

  // ----------------------------------------------------------------------
  // Record store
  // ----------------------------------------------------------------------
  logic [31:0] read_data;
  logic        read_first;
  logic        store_write;

  // The transform path's reset also stops writes into the stores
  assign store_write = tap_write_q & rst_fast_q;

  record_buffer u_record_buffer (
    .clk_fast      (clk_fast),
    .clk_half      (clk_half),
    .rst_fast_n    (rst_fast_q),
    .rst_half_n    (rst_half_q),
    .tap_data      (tap_data_q),
    .tap_write     (store_write),
    .tap_buffer    (tap_buffer_q),
    .tap_word      (tap_word_q),
    .half_phase    (half_phase_q),
    .record_go     (record_go_q),
    .record_buffer (record_buffer_q),
    .scan_en       (scan_en),
    .read_data     (read_data),
    .read_first    (read_first)
  );

  // ----------------------------------------------------------------------
  // Sample registers: clk_half capture of the read register
  // ----------------------------------------------------------------------
  logic [31:0] sample_data;
  logic        sample_first;

  always_ff @(posedge clk_half) begin
    sample_data <= read_data;
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_q) begin
      sample_first <= 1'b0;
    end else begin
      sample_first <= read_first;
    end
  end

  // ----------------------------------------------------------------------
  // Moments
  // ----------------------------------------------------------------------
  moment_accumulator u_moment_accumulator (
    .clk          (clk_half),
    .rst_n        (rst_half_q),
    .record_go    (record_go_q),
    .record_first (record_first_q),
    .record_last  (record_last_q),
    .record_power (record_power_q),
    .sample_first (sample_first),
    .sample_data  (sample_data),
    .moment_dc    (moment_dc),
    .moment_power (moment_power)
  );

  // ----------------------------------------------------------------------
  // FFT
  // ----------------------------------------------------------------------
  logic        fft_valid;
  logic [4:0]  fft_index;
  logic [55:0] fft_data;
  logic [4:0]  fft_tag;

  real_fft #(
    .FFT_LANES (FFT_LANES),
    .TAG_WIDTH (5)
  ) u_real_fft (
    .clk          (clk_half),
    .rst_n        (rst_half_q),
    .record_go    (record_go_q),
    .sample_first (sample_first),
    .sample_data  (sample_data),
    .tag_in       (record_tag),
    .bin_valid    (fft_valid),
    .bin_index    (fft_index),
    .bin_data     (fft_data),
    .bin_tag      (fft_tag)
  );

  // ----------------------------------------------------------------------
  // Bin output registers
  // ----------------------------------------------------------------------
  always_ff @(posedge clk_half) begin
    if (!rst_half_q) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= fft_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    bin_index <= fft_index;
    bin_data  <= fft_data;
    bin_slot  <= fft_tag[1:0];
    bin_set   <= fft_tag[2];
    bin_first <= fft_tag[3];
    bin_last  <= fft_tag[4];
  end

  // Chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
