// ----------------------------------------------------------------------
// real_fft.sv
// 64-point real FFT, bins 1 to 32
// ----------------------------------------------------------------------
module real_fft #(
  parameter int FFT_LANES = 4,
  parameter int TAG_WIDTH = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 record_go,
  input  logic                 sample_first,
  input  logic [31:0]          sample_data,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic                 bin_valid,
  output logic [4:0]           bin_index,
  output logic [55:0]          bin_data,
  output logic [TAG_WIDTH-1:0] bin_tag
);

  // ----------------------------------------------------------------------
  // Pipeline offsets in cycles after sample_first
  // ----------------------------------------------------------------------
  localparam int WRITE_START = 23;
  localparam int READ_START  = 39;
  localparam int OUT_START   = 43;
  localparam int LAST_STEP   = (FFT_LANES == 4) ? 15 : 31;

  // From record_go through the last bin, with a few cycles to spare
  localparam int BUSY_CYCLES = OUT_START + LAST_STEP + 10;

  // ----------------------------------------------------------------------
  // Unit activity
  // ----------------------------------------------------------------------
  logic       enable_q;
  logic [6:0] busy_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else if (record_go) begin
      busy_count <= 7'(BUSY_CYCLES);
    end else if (busy_count != '0) begin
      busy_count <= busy_count - 7'd1;
    end
  end

  // Every register of the unit loads under this enable, which synthesis
  // turns into the unit's clock gates. It is held on during reset so that
  // the registers see it.
  always_ff @(posedge clk) begin
    enable_q <= !rst_n || record_go || busy_count != '0;
  end

  // ----------------------------------------------------------------------
  // Record start line and stage phases
  // ----------------------------------------------------------------------
  logic [OUT_START-1:0] start_line;
  logic [3:0]           phase_commute1;
  logic [3:0]           phase_stage1;
  logic [3:0]           phase_commute2;
  logic [3:0]           phase_commute3;
  logic [3:0]           phase_stage3;
  logic [3:0]           phase_eighth;
  logic [3:0]           phase_commute4;
  logic [3:0]           phase_write;

  always_ff @(posedge clk) begin
    if (enable_q) begin
      if (!rst_n) begin
        start_line <= '0;
      end else begin
        start_line <= {start_line[OUT_START-2:0], sample_first};
      end
    end
  end

  // start_line[i] is high i + 1 cycles after sample_first
  always_ff @(posedge clk) begin
    if (enable_q) begin
      phase_commute1 <= sample_first   ? 4'd0 : phase_commute1 + 4'd1;
      phase_stage1   <= start_line[7]  ? 4'd0 : phase_stage1 + 4'd1;
      phase_commute2 <= start_line[10] ? 4'd0 : phase_commute2 + 4'd1;
      phase_commute3 <= start_line[15] ? 4'd0 : phase_commute3 + 4'd1;
      phase_stage3   <= start_line[17] ? 4'd0 : phase_stage3 + 4'd1;
      phase_eighth   <= start_line[18] ? 4'd0 : phase_eighth + 4'd1;
      phase_commute4 <= start_line[19] ? 4'd0 : phase_commute4 + 4'd1;
      phase_write    <= start_line[WRITE_START-2] ? 4'd0 : phase_write + 4'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 0: z[t] and z[t+16]
  // ----------------------------------------------------------------------
  logic signed [8:0] a_sum_re;
  logic signed [8:0] a_sum_im;
  logic signed [8:0] a_difference_re;
  logic signed [8:0] a_difference_im;

  fft_butterfly #(
    .WIDTH (8)
  ) u_stage0 (
    .clk           (clk),
    .enable        (enable_q),
    .rotate        (1'b0),
    .top_re        (sample_data[7:0]),
    .top_im        (sample_data[15:8]),
    .bottom_re     (sample_data[23:16]),
    .bottom_im     (sample_data[31:24]),
    .sum_re        (a_sum_re),
    .sum_im        (a_sum_im),
    .difference_re (a_difference_re),
    .difference_im (a_difference_im)
  );

  // ----------------------------------------------------------------------
  // Stage 1 and the 32-point twiddles
  // ----------------------------------------------------------------------
  logic [17:0]        a_top;
  logic [17:0]        a_bottom;
  logic signed [9:0]  b_sum_re;
  logic signed [9:0]  b_sum_im;
  logic signed [9:0]  b_difference_re;
  logic signed [9:0]  b_difference_im;
  logic [4:0]         exponent_top;
  logic [4:0]         exponent_bottom;
  logic signed [10:0] c_top_re;
  logic signed [10:0] c_top_im;
  logic signed [10:0] c_bottom_re;
  logic signed [10:0] c_bottom_im;

  fft_commutator #(
    .WIDTH (18),
    .DEPTH (8)
  ) u_commute1 (
    .clk        (clk),
    .enable     (enable_q),
    .swap       (phase_commute1[3]),
    .top_in     ({a_sum_im, a_sum_re}),
    .bottom_in  ({a_difference_im, a_difference_re}),
    .top_out    (a_top),
    .bottom_out (a_bottom)
  );

  fft_butterfly #(
    .WIDTH (9)
  ) u_stage1 (
    .clk           (clk),
    .enable        (enable_q),
    .rotate        (phase_stage1[3]),
    .top_re        (a_top[8:0]),
    .top_im        (a_top[17:9]),
    .bottom_re     (a_bottom[8:0]),
    .bottom_im     (a_bottom[17:9]),
    .sum_re        (b_sum_re),
    .sum_im        (b_sum_im),
    .difference_re (b_difference_re),
    .difference_im (b_difference_im)
  );

  // Exponent n3 (k1 + 2 k2), with k1 in phase bit 3 and k2 the path
  assign exponent_top    = phase_stage1[3] ? {2'b00, phase_stage1[2:0]} : 5'd0;
  assign exponent_bottom = phase_stage1[3] ? 5'(phase_stage1[2:0] * 3) : {1'b0, phase_stage1[2:0], 1'b0};

  fft_twiddle #(
    .IN_WIDTH  (10),
    .OUT_WIDTH (11)
  ) u_twiddle_top (
    .clk        (clk),
    .enable     (enable_q),
    .exponent   (exponent_top),
    .data_re    (b_sum_re),
    .data_im    (b_sum_im),
    .product_re (c_top_re),
    .product_im (c_top_im)
  );

  fft_twiddle #(
    .IN_WIDTH  (10),
    .OUT_WIDTH (11)
  ) u_twiddle_bottom (
    .clk        (clk),
    .enable     (enable_q),
    .exponent   (exponent_bottom),
    .data_re    (b_difference_re),
    .data_im    (b_difference_im),
    .product_re (c_bottom_re),
    .product_im (c_bottom_im)
  );

  // ----------------------------------------------------------------------
  // Stage 2
  // ----------------------------------------------------------------------
  logic [21:0]        c_top;
  logic [21:0]        c_bottom;
  logic signed [11:0] d_sum_re;
  logic signed [11:0] d_sum_im;
  logic signed [11:0] d_difference_re;
  logic signed [11:0] d_difference_im;

  fft_commutator #(
    .WIDTH (22),
    .DEPTH (4)
  ) u_commute2 (
    .clk        (clk),
    .enable     (enable_q),
    .swap       (phase_commute2[2]),
    .top_in     ({c_top_im, c_top_re}),
    .bottom_in  ({c_bottom_im, c_bottom_re}),
    .top_out    (c_top),
    .bottom_out (c_bottom)
  );

  fft_butterfly #(
    .WIDTH (11)
  ) u_stage2 (
    .clk           (clk),
    .enable        (enable_q),
    .rotate        (1'b0),
    .top_re        (c_top[10:0]),
    .top_im        (c_top[21:11]),
    .bottom_re     (c_bottom[10:0]),
    .bottom_im     (c_bottom[21:11]),
    .sum_re        (d_sum_re),
    .sum_im        (d_sum_im),
    .difference_re (d_difference_re),
    .difference_im (d_difference_im)
  );

  // ----------------------------------------------------------------------
  // Stage 3 and the eighth-turn twiddles
  // ----------------------------------------------------------------------
  logic [23:0]        d_top;
  logic [23:0]        d_bottom;
  logic signed [12:0] e_sum_re;
  logic signed [12:0] e_sum_im;
  logic signed [12:0] e_difference_re;
  logic signed [12:0] e_difference_im;
  logic signed [12:0] f_top_re;
  logic signed [12:0] f_top_im;
  logic signed [12:0] f_bottom_re;
  logic signed [12:0] f_bottom_im;

  fft_commutator #(
    .WIDTH (24),
    .DEPTH (2)
  ) u_commute3 (
    .clk        (clk),
    .enable     (enable_q),
    .swap       (phase_commute3[1]),
    .top_in     ({d_sum_im, d_sum_re}),
    .bottom_in  ({d_difference_im, d_difference_re}),
    .top_out    (d_top),
    .bottom_out (d_bottom)
  );

  fft_butterfly #(
    .WIDTH (12)
  ) u_stage3 (
    .clk           (clk),
    .enable        (enable_q),
    .rotate        (phase_stage3[1]),
    .top_re        (d_top[11:0]),
    .top_im        (d_top[23:12]),
    .bottom_re     (d_bottom[11:0]),
    .bottom_im     (d_bottom[23:12]),
    .sum_re        (e_sum_re),
    .sum_im        (e_sum_im),
    .difference_re (e_difference_re),
    .difference_im (e_difference_im)
  );

  // Exponent m3 (q1 + 2 q2), with m3 in phase bit 0, q1 in bit 1 and q2 the path
  fft_eighth_twiddle #(
    .WIDTH (13)
  ) u_eighth_top (
    .clk        (clk),
    .enable     (enable_q),
    .exponent   ({1'b0, phase_eighth[0] & phase_eighth[1]}),
    .data_re    (e_sum_re),
    .data_im    (e_sum_im),
    .product_re (f_top_re),
    .product_im (f_top_im)
  );

  fft_eighth_twiddle #(
    .WIDTH (13)
  ) u_eighth_bottom (
    .clk        (clk),
    .enable     (enable_q),
    .exponent   ({phase_eighth[0], phase_eighth[0] & phase_eighth[1]}),
    .data_re    (e_difference_re),
    .data_im    (e_difference_im),
    .product_re (f_bottom_re),
    .product_im (f_bottom_im)
  );

  // ----------------------------------------------------------------------
  // Stage 4: bins bitrev(phase) and bitrev(phase) + 16
  // ----------------------------------------------------------------------
  logic [25:0]        f_top;
  logic [25:0]        f_bottom;
  logic signed [13:0] z_low_re;
  logic signed [13:0] z_low_im;
  logic signed [13:0] z_high_re;
  logic signed [13:0] z_high_im;

  fft_commutator #(
    .WIDTH (26),
    .DEPTH (1)
  ) u_commute4 (
    .clk        (clk),
    .enable     (enable_q),
    .swap       (phase_commute4[0]),
    .top_in     ({f_top_im, f_top_re}),
    .bottom_in  ({f_bottom_im, f_bottom_re}),
    .top_out    (f_top),
    .bottom_out (f_bottom)
  );

  fft_butterfly #(
    .WIDTH (13)
  ) u_stage4 (
    .clk           (clk),
    .enable        (enable_q),
    .rotate        (1'b0),
    .top_re        (f_top[12:0]),
    .top_im        (f_top[25:13]),
    .bottom_re     (f_bottom[12:0]),
    .bottom_im     (f_bottom[25:13]),
    .sum_re        (z_low_re),
    .sum_im        (z_low_im),
    .difference_re (z_high_re),
    .difference_im (z_high_im)
  );

  // ----------------------------------------------------------------------
  // Reorder store
  // ----------------------------------------------------------------------
  logic       write_active;
  logic       write_bank;
  logic       read_active;
  logic       read_bank;
  logic [4:0] read_step;
  logic [3:0] read_pair;
  logic [27:0] forward_odd;
  logic [27:0] reverse_odd;
  logic [27:0] forward_even;
  logic [27:0] reverse_even;

  always_ff @(posedge clk) begin
    if (enable_q) begin
      if (!rst_n) begin
        write_active <= 1'b0;
        write_bank   <= 1'b0;
      end else begin
        write_active <= start_line[WRITE_START-2] || (write_active && phase_write != 4'd15);
        if (start_line[WRITE_START-2]) begin
          write_bank <= !write_bank;
        end
      end
    end
  end

  // A record is read from the bank it has just filled
  always_ff @(posedge clk) begin
    if (enable_q) begin
      if (!rst_n) begin
        read_active <= 1'b0;
        read_bank   <= 1'b0;
        read_step   <= '0;
      end else if (start_line[READ_START-2]) begin
        read_active <= 1'b1;
        read_bank   <= write_bank;
        read_step   <= '0;
      end else if (read_active) begin
        read_active <= read_step != 5'(LAST_STEP);
        read_step   <= read_step + 5'd1;
      end
    end
  end

  assign read_pair = (FFT_LANES == 4) ? read_step[3:0] : read_step[4:1];

  fft_reorder #(
    .WIDTH (28)
  ) u_reorder (
    .clk          (clk),
    .enable       (enable_q),
    .write_enable (write_active),
    .write_bank   (write_bank),
    .write_phase  (phase_write),
    .write_low    ({z_low_im, z_low_re}),
    .write_high   ({z_high_im, z_high_re}),
    .read_bank    (read_bank),
    .read_step    (read_pair),
    .forward_odd  (forward_odd),
    .reverse_odd  (reverse_odd),
    .forward_even (forward_even),
    .reverse_even (reverse_even)
  );

  // ----------------------------------------------------------------------
  // Split stage
  // ----------------------------------------------------------------------
  logic [3:0]         out_valid;
  logic [4:0]         out_step [4];
  logic [3:0]         split_pair;
  logic signed [13:0] odd_bin_re;
  logic signed [13:0] odd_bin_im;
  logic signed [13:0] even_bin_re;
  logic signed [13:0] even_bin_im;

  always_ff @(posedge clk) begin
    if (enable_q) begin
      if (!rst_n) begin
        out_valid <= '0;
      end else begin
        out_valid <= {out_valid[2:0], read_active};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable_q) begin
      out_step[0] <= read_step;
      out_step[1] <= out_step[0];
      out_step[2] <= out_step[1];
      out_step[3] <= out_step[2];
    end
  end

  assign split_pair = (FFT_LANES == 4) ? out_step[0][3:0] : out_step[0][4:1];

  fft_split #(
    .LANE (0)
  ) u_split_odd (
    .clk     (clk),
    .enable  (enable_q),
    .step    (split_pair),
    .forward (forward_odd),
    .reverse (reverse_odd),
    .bin_re  (odd_bin_re),
    .bin_im  (odd_bin_im)
  );

  fft_split #(
    .LANE (1)
  ) u_split_even (
    .clk     (clk),
    .enable  (enable_q),
    .step    (split_pair),
    .forward (forward_even),
    .reverse (reverse_even),
    .bin_re  (even_bin_re),
    .bin_im  (even_bin_im)
  );

  // ----------------------------------------------------------------------
  // Record tag, relayed at most 16 cycles apart
  // ----------------------------------------------------------------------
  logic [TAG_WIDTH-1:0] tag_early;
  logic [TAG_WIDTH-1:0] tag_middle;
  logic [TAG_WIDTH-1:0] tag_late;

  always_ff @(posedge clk) begin
    if (enable_q) begin
      if (sample_first) begin
        tag_early <= tag_in;
      end
      if (start_line[15]) begin
        tag_middle <= tag_early;
      end
      if (start_line[31]) begin
        tag_late <= tag_middle;
      end
      if (start_line[OUT_START-2]) begin
        bin_tag <= tag_late;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------
  assign bin_valid = out_valid[3];

  generate
    if (FFT_LANES == 4) begin : g_pair_out
      assign bin_index = {out_step[3][3:0], 1'b0};
      assign bin_data  = {even_bin_im, even_bin_re, odd_bin_im, odd_bin_re};
    end else begin : g_single_out
      assign bin_index = out_step[3];
      assign bin_data  = out_step[3][0] ? {28'd0, even_bin_im, even_bin_re} : {28'd0, odd_bin_im, odd_bin_re};
    end
  endgenerate

endmodule
