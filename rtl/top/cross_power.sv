// ----------------------------------------------------------------------
// cross_power.sv
// Cross-power accumulation into the ping-pong banks
// ----------------------------------------------------------------------
module cross_power #(
  parameter int FFT_LANES = 4
) (
  input  logic        clk_half,
  input  logic        rst_transform_half_n,
  input  logic        scan_en,

  input  logic        bin_valid,
  input  logic [4:0]  bin_index,
  input  logic [1:0]  bin_slot,
  input  logic        bin_set,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [55:0] bin_data_xi,
  input  logic [55:0] bin_data_xq,
  input  logic [55:0] bin_data_yi,
  input  logic [55:0] bin_data_yq,

  input  logic [3:0]  product_shift_0,
  input  logic [3:0]  product_shift_1,
  output logic        window_done,
  output logic        window_overflow,

  input  logic        fit_rd_en,
  input  logic [5:0]  fit_rd_addr,
  input  logic        fit_set,
  output logic [63:0] bank_rdata_even,
  output logic [63:0] bank_rdata_odd,

  output logic        bank_read_enable  [2][2],
  output logic [5:0]  bank_read_address [2][2],
  input  logic [63:0] bank_read_data    [2][2],
  output logic        bank_write_enable [2][2],
  output logic [5:0]  bank_write_address[2][2],
  output logic [63:0] bank_write_data   [2][2]
);

  // Bins a bin_valid cycle carries, and bin_index in a record's last cycle
  localparam int         CYCLE_BINS = FFT_LANES / 2;
  localparam logic [4:0] LAST_INDEX = 5'(32 - CYCLE_BINS);

  // Where the even bank's bin sits in bin_data. With two lanes a cycle
  // carries one bin in bits 27:0, which both product lanes take, and the
  // bin's parity picks the bank that is read and written.
  localparam int EVEN_LANE = FFT_LANES == 4 ? 28 : 0;

  logic clk_gated;
  logic active;

  // Pipeline controls
  logic       s1_valid;
  logic       s2_valid;
  logic       s3_valid;
  logic       s4_valid;
  logic [5:0] s1_address;
  logic [5:0] s2_address;
  logic [5:0] s3_address;
  logic [5:0] s4_address;
  logic       s1_set;
  logic       s2_set;
  logic       s3_set;
  logic       s4_set;
  logic       s1_fresh;
  logic       s2_fresh;
  logic       s3_fresh;
  logic       s1_opens;
  logic       s2_opens;
  logic       s3_opens;
  logic       s1_closes;
  logic       s2_closes;
  logic       s3_closes;
  logic       s4_closes;

  // Banks that a stage writes, odd parity in bit 1
  logic [1:0] s2_banks;
  logic [1:0] s3_banks;
  logic [1:0] s4_banks;

  // ----------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------
  // The gate stays open in reset, because every register here takes its
  // reset synchronously from the gated clock
  assign active = bin_valid | s1_valid | s2_valid | s3_valid | s4_valid
                | window_done | ~rst_transform_half_n;

  clock_gate u_clock_gate (
    .clk         (clk_half),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // ----------------------------------------------------------------------
  // Record position in window
  // ----------------------------------------------------------------------
  // The window's first three records are the first of their slots and
  // write their terms without reading, so no clearing pass is needed.
  logic [1:0] records_in_window;
  logic       record_fresh;
  logic       fresh;

  assign fresh = bin_index == 5'd0 ? (bin_first | records_in_window != 2'd3) : record_fresh;

  always_ff @(posedge clk_gated) begin
    if (!rst_transform_half_n) begin
      records_in_window <= 2'd0;
      record_fresh      <= 1'b0;
    end else if (bin_valid && bin_index == 5'd0) begin
      record_fresh      <= fresh;
      if (bin_first) begin
        records_in_window <= 2'd1;
      end else if (records_in_window != 2'd3) begin
        records_in_window <= records_in_window + 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // S1 pair select
  // ----------------------------------------------------------------------
  logic [55:0] pair_a;
  logic [55:0] pair_b;
  logic [55:0] s1_a;
  logic [55:0] s1_b;

  assign pair_a = bin_slot == 2'd1 ? bin_data_yi : bin_data_xi;

  always_comb begin
    case (bin_slot)
      2'd0:    pair_b = bin_data_xq;
      2'd1:    pair_b = bin_data_yq;
      default: pair_b = bin_data_yi;
    endcase
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_transform_half_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    s1_address <= {bin_slot, bin_index[4:1]};
    s1_set     <= bin_set;
    s1_fresh   <= fresh;
    s1_opens   <= bin_first & bin_index == 5'd0;
    s1_closes  <= bin_last & bin_index == LAST_INDEX;
    s1_a       <= {pair_a[EVEN_LANE +: 28], pair_a[27:0]};
    s1_b       <= {pair_b[EVEN_LANE +: 28], pair_b[27:0]};
  end

  // ----------------------------------------------------------------------
  // Bank parity of each stage
  // ----------------------------------------------------------------------
  if (FFT_LANES == 4) begin : g_both_banks
    assign s2_banks = 2'b11;
    assign s3_banks = 2'b11;
    assign s4_banks = 2'b11;
  end else begin : g_bank_by_parity
    logic s1_odd;
    logic s2_odd;
    logic s3_odd;
    logic s4_odd;

    // Bin k = bin_index + 1 goes to the odd bank when bin_index is even
    always_ff @(posedge clk_gated) begin
      s1_odd <= ~bin_index[0];
      s2_odd <= s1_odd;
      s3_odd <= s2_odd;
      s4_odd <= s3_odd;
    end

    assign s2_banks = {s2_odd, ~s2_odd};
    assign s3_banks = {s3_odd, ~s3_odd};
    assign s4_banks = {s4_odd, ~s4_odd};
  end

  // ----------------------------------------------------------------------
  // S2, S3 products and rounded terms
  // ----------------------------------------------------------------------
  logic        [3:0]  s2_shift;
  logic signed [28:0] term_odd_re;
  logic signed [28:0] term_odd_im;
  logic signed [28:0] term_even_re;
  logic signed [28:0] term_even_im;

  assign s2_shift = s2_set ? product_shift_1 : product_shift_0;

  cross_product u_product_odd (
    .clk     (clk_gated),
    .bin_a   (s1_a[27:0]),
    .bin_b   (s1_b[27:0]),
    .shift   (s2_shift),
    .term_re (term_odd_re),
    .term_im (term_odd_im)
  );

  cross_product u_product_even (
    .clk     (clk_gated),
    .bin_a   (s1_a[55:28]),
    .bin_b   (s1_b[55:28]),
    .shift   (s2_shift),
    .term_re (term_even_re),
    .term_im (term_even_im)
  );

  always_ff @(posedge clk_gated) begin
    if (!rst_transform_half_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    s2_address <= s1_address;
    s2_set     <= s1_set;
    s2_fresh   <= s1_fresh;
    s2_opens   <= s1_opens;
    s2_closes  <= s1_closes;
    s3_address <= s2_address;
    s3_set     <= s2_set;
    s3_fresh   <= s2_fresh;
    s3_opens   <= s2_opens;
    s3_closes  <= s2_closes;
  end

  // ----------------------------------------------------------------------
  // Bank read ports
  // ----------------------------------------------------------------------
  // Reads leave from S2 so the old word is on the macro's output during
  // S3. The fit reads only the set it owns, which is never the set being
  // accumulated, so the two never meet on one bank.
  for (genvar s = 0; s < 2; s++) begin : g_read_set
    for (genvar p = 0; p < 2; p++) begin : g_read_parity
      logic own_read;

      assign own_read = s2_valid & ~s2_fresh & s2_set == s & s2_banks[p];

      assign bank_read_enable[s][p]  = own_read | (fit_rd_en & fit_set == s);
      assign bank_read_address[s][p] = own_read ? s2_address : fit_rd_addr;
    end
  end

  assign bank_rdata_even = bank_read_data[fit_set][0];
  assign bank_rdata_odd  = bank_read_data[fit_set][1];

  // ----------------------------------------------------------------------
  // S4 accumulate and saturate
  // ----------------------------------------------------------------------
  function automatic logic [32:0] accumulate(input logic [31:0] old, input logic signed [28:0] term,
                                             input logic fresh_word);
    logic signed [32:0] total;
    total = fresh_word ? 33'(term) : 33'(signed'(old)) + 33'(term);
    if (total > 33'sd2147483647) begin
      accumulate = {1'b1, 32'h7fff_ffff};
    end else if (total < -33'sd2147483648) begin
      accumulate = {1'b1, 32'h8000_0000};
    end else begin
      accumulate = {1'b0, total[31:0]};
    end
  endfunction

  logic [63:0] old_odd;
  logic [63:0] old_even;
  logic [32:0] sum_odd_re;
  logic [32:0] sum_odd_im;
  logic [32:0] sum_even_re;
  logic [32:0] sum_even_im;
  logic        saturated;
  logic [63:0] s4_word_odd;
  logic [63:0] s4_word_even;
  logic        overflow;

  assign old_odd     = bank_read_data[s3_set][1];
  assign old_even    = bank_read_data[s3_set][0];
  assign sum_odd_re  = accumulate(old_odd[31:0], term_odd_re, s3_fresh);
  assign sum_odd_im  = accumulate(old_odd[63:32], term_odd_im, s3_fresh);
  assign sum_even_re = accumulate(old_even[31:0], term_even_re, s3_fresh);
  assign sum_even_im = accumulate(old_even[63:32], term_even_im, s3_fresh);
  assign saturated   = s3_banks[1] & (sum_odd_re[32] | sum_odd_im[32])
                     | s3_banks[0] & (sum_even_re[32] | sum_even_im[32]);

  always_ff @(posedge clk_gated) begin
    if (!rst_transform_half_n) begin
      s4_valid  <= 1'b0;
      s4_closes <= 1'b0;
      overflow  <= 1'b0;
    end else begin
      s4_valid  <= s3_valid;
      s4_closes <= s3_valid & s3_closes;
      if (s3_valid && s3_opens) begin
        overflow <= saturated;
      end else if (s3_valid) begin
        overflow <= overflow | saturated;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    s4_address   <= s3_address;
    s4_set       <= s3_set;
    s4_word_odd  <= {sum_odd_im[31:0], sum_odd_re[31:0]};
    s4_word_even <= {sum_even_im[31:0], sum_even_re[31:0]};
  end

  // ----------------------------------------------------------------------
  // Bank write ports
  // ----------------------------------------------------------------------
  for (genvar s = 0; s < 2; s++) begin : g_write_set
    assign bank_write_enable[s][0]  = s4_valid & s4_set == s & s4_banks[0];
    assign bank_write_enable[s][1]  = s4_valid & s4_set == s & s4_banks[1];
    assign bank_write_address[s][0] = s4_address;
    assign bank_write_address[s][1] = s4_address;
    assign bank_write_data[s][0]    = s4_word_even;
    assign bank_write_data[s][1]    = s4_word_odd;
  end

  // ----------------------------------------------------------------------
  // Window done
  // ----------------------------------------------------------------------
  // Raised in the cycle after the last record's final bank write
  always_ff @(posedge clk_gated) begin
    if (!rst_transform_half_n) begin
      window_done     <= 1'b0;
      window_overflow <= 1'b0;
    end else begin
      window_done     <= s4_valid & s4_closes;
      window_overflow <= overflow;
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------
  // No forwarding: a word is never read while its write is still in S3 or S4
  for (genvar s = 0; s < 2; s++) begin : g_check
    no_read_of_pending_write : assert property (
      @(posedge clk_half) disable iff (!rst_transform_half_n)
        s2_valid && !s2_fresh && s2_set == s |->
          !(s3_valid && s3_set == s && s3_address == s2_address && (s3_banks & s2_banks) != 2'b00)
          && !(s4_valid && s4_set == s && s4_address == s2_address && (s4_banks & s2_banks) != 2'b00));
  end

  // A partition built with another lane count steps bin_index otherwise
  bin_lanes_match : assert property (
    @(posedge clk_half) disable iff (!rst_transform_half_n)
      bin_valid && bin_index == 5'd0 |=> bin_valid && bin_index == 5'(CYCLE_BINS));

  fit_reads_idle_set : assert property (
    @(posedge clk_half) disable iff (!rst_transform_half_n)
      fit_rd_en && s2_valid && !s2_fresh |-> s2_set != fit_set);

endmodule
