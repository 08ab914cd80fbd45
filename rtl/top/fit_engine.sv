// ----------------------------------------------------------------------
// fit_engine.sv
// Window fit: DC, imbalance, quadrature error and skew
// ----------------------------------------------------------------------
module fit_engine (
  input  logic         clk_quarter,
  input  logic         rst_fit_quarter_n,
  input  logic         scan_en,
  input  logic         close_req,
  input  logic         close_set,
  input  logic  [11:0] close_records,
  input  logic   [3:0] close_shift,
  input  logic   [3:0] close_threshold,
  input  logic         close_calibration,
  input  logic         close_overflow,
  output logic   [1:0] fit_owns,
  input  logic  [25:0] moment_dc_xi,
  input  logic  [25:0] moment_dc_xq,
  input  logic  [25:0] moment_dc_yi,
  input  logic  [25:0] moment_dc_yq,
  input  logic  [38:0] moment_power_xi,
  input  logic  [38:0] moment_power_xq,
  input  logic  [38:0] moment_power_yi,
  input  logic  [38:0] moment_power_yq,
  output logic         fit_rd_en,
  output logic   [5:0] fit_rd_addr,
  input  logic  [63:0] bank_rdata_even,
  input  logic  [63:0] bank_rdata_odd,
  output logic         result_valid,
  output logic  [15:0] result_tag,
  output logic [383:0] result_words,
  input  logic         report_taken
);

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_PAIR_READ,
    STATE_PAIR_PRODUCT,
    STATE_PAIR_ROOT,
    STATE_SIN_DIVIDE,
    STATE_ALPHA_DIVIDE,
    STATE_ALPHA_ROOT,
    STATE_DC_DIVIDE,
    STATE_PASS_PEAK,
    STATE_PASS_SUMS,
    STATE_DEN_FIRST,
    STATE_DEN_SECOND,
    STATE_NUM_FIRST,
    STATE_NUM_SECOND,
    STATE_NUM_ABSOLUTE,
    STATE_SKEW_DIVIDE,
    STATE_FINISH
  } fit_state_t;

  // ======================================================================
  // Clock gate
  // ======================================================================
  logic gated_clock;
  logic clock_enable;
  logic take;

  fit_state_t state;

  // The clock also runs in the cycle that takes a request or the report,
  // and in reset, so that every register sees its synchronous reset.
  assign take         = (state == STATE_IDLE) && close_req && (fit_owns == 2'b00) && !result_valid;
  assign clock_enable = (state != STATE_IDLE) || take || report_taken || !rst_fit_quarter_n;

  clock_gate u_clock_gate (
    .clk         (clk_quarter),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clock)
  );

  // ======================================================================
  // Window copy and results
  // ======================================================================
  logic signed [25:0] dc_sum [4];
  logic        [38:0] power [4];
  logic        [11:0] records;
  logic         [3:0] product_shift;
  logic         [3:0] threshold_shift;
  logic               calibration;
  logic               overflow;

  logic        [15:0] skew_result [3];
  logic         [2:0] skew_valid;
  logic         [1:0] pair_valid;

  // ======================================================================
  // Sequencer registers
  // ======================================================================
  logic               launched;
  logic               pair;
  logic         [1:0] term;
  logic         [1:0] slot;
  logic signed [67:0] accumulator;
  logic        [32:0] peak;
  logic               den_zero;
  logic               quotient_negative;

  // Bank reads
  logic         [5:0] read_index;
  logic               read_odd;
  logic         [4:0] read_bin;
  logic        [63:0] word;
  logic               word_full;
  logic               word_last;
  logic         [4:0] word_bin;
  logic         [4:0] cordic_bin;
  logic               last_bin_sent;
  logic         [3:0] bank_address;

  // Bin k sits at word (k - 1) / 2 of the odd bank (k odd) or the even bank
  assign bank_address = read_index[4:1] - {3'd0, !read_index[0]};

  // ======================================================================
  // Shared units
  // ======================================================================
  logic        cordic_start;
  logic        cordic_busy;
  logic        cordic_done;
  logic [32:0] cordic_magnitude;
  logic [15:0] cordic_phase;

  logic        divider_load;
  logic [52:0] divider_divisor;
  logic        divider_start;
  logic [52:0] divider_remainder;
  logic [31:0] divider_low;
  logic  [5:0] divider_steps;
  logic        divider_done;
  logic        divider_overflow;
  logic [31:0] divider_quotient;

  logic        sqrt_start;
  logic [77:0] sqrt_radicand;
  logic  [5:0] sqrt_steps;
  logic        sqrt_done;
  logic [38:0] sqrt_root;

  logic        mult_start;
  logic signed [47:0] mult_a;
  logic [39:0] mult_b;
  logic  [2:0] mult_chunks;
  logic        mult_done;
  logic signed [77:0] mult_product;

  logic        sums_clear;
  logic        sums_busy;
  logic        sums_mult_start;
  logic [47:0] sums_mult_a;
  logic [39:0] sums_mult_b;
  logic  [2:0] sums_mult_chunks;

  logic        [20:0] weight_sum;
  logic        [24:0] weight_k_sum;
  logic        [29:0] weight_kk_sum;
  logic signed [41:0] weight_u_sum;
  logic signed [46:0] weight_ku_sum;
  logic               enough_bins;

  fit_cordic u_cordic (
    .clk       (gated_clock),
    .rst_n     (rst_fit_quarter_n),
    .start     (cordic_start),
    .start_re  (word[31:0]),
    .start_im  (word[63:32]),
    .busy      (cordic_busy),
    .done      (cordic_done),
    .magnitude (cordic_magnitude),
    .phase     (cordic_phase)
  );

  fit_divider u_divider (
    .clk          (gated_clock),
    .rst_n        (rst_fit_quarter_n),
    .divisor_load (divider_load),
    .divisor_in   (divider_divisor),
    .start        (divider_start),
    .remainder_in (divider_remainder),
    .low_in       (divider_low),
    .steps        (divider_steps),
    .done         (divider_done),
    .overflow     (divider_overflow),
    .quotient     (divider_quotient)
  );

  fit_sqrt u_sqrt (
    .clk         (gated_clock),
    .rst_n       (rst_fit_quarter_n),
    .start       (sqrt_start),
    .radicand_in (sqrt_radicand),
    .steps       (sqrt_steps),
    .done        (sqrt_done),
    .root        (sqrt_root)
  );

  fit_multiplier u_multiplier (
    .clk     (gated_clock),
    .rst_n   (rst_fit_quarter_n),
    .start   (mult_start),
    .a_in    (mult_a),
    .b_in    (mult_b),
    .chunks  (mult_chunks),
    .done    (mult_done),
    .product (mult_product)
  );

  fit_sums u_sums (
    .clk             (gated_clock),
    .rst_n           (rst_fit_quarter_n),
    .clear           (sums_clear),
    .peak            (peak),
    .threshold_shift (threshold_shift),
    .bin_valid       (cordic_done && (state == STATE_PASS_SUMS)),
    .bin_number      (cordic_bin),
    .bin_magnitude   (cordic_magnitude),
    .bin_phase       (cordic_phase),
    .busy            (sums_busy),
    .mult_start      (sums_mult_start),
    .mult_a          (sums_mult_a),
    .mult_b          (sums_mult_b),
    .mult_chunks     (sums_mult_chunks),
    .mult_done       (mult_done),
    .mult_product    (mult_product[67:0]),
    .weight_sum      (weight_sum),
    .weight_k_sum    (weight_k_sum),
    .weight_kk_sum   (weight_kk_sum),
    .weight_u_sum    (weight_u_sum),
    .weight_ku_sum   (weight_ku_sum),
    .enough_bins     (enough_bins)
  );

  // ======================================================================
  // Operands
  // ======================================================================
  logic        [38:0] power_i;
  logic        [38:0] power_q;
  logic        [27:0] dc_times_four;
  logic signed [35:0] rho_step;
  logic signed [67:0] sum_base;
  logic signed [67:0] sum_addend;
  logic               sum_subtract;
  logic signed [67:0] sum;
  logic               unit_done;

  assign power_i       = power[{pair, 1'b0}];
  assign power_q       = power[{pair, 1'b1}];
  assign dc_times_four = dc_sum[term][25] ? {-dc_sum[term], 2'b00} : {dc_sum[term], 2'b00};

  // Rho takes twice every odd bin and every even bin but bin 32
  assign rho_step = (36'(signed'(word[31:0])) <<< 1) + (word_last ? 36'(signed'(word[63:32]))
                                                                  : (36'(signed'(word[63:32])) <<< 1));

  // Accumulator adder, shared by rho, the line fit terms and magnitudes
  always_comb begin
    sum_base     = accumulator;
    sum_addend   = signed'(mult_product[67:0]);
    sum_subtract = 1'b0;
    case (state)
      STATE_PAIR_READ: begin
        sum_addend = 68'(rho_step);
      end
      STATE_PAIR_PRODUCT,
      STATE_NUM_ABSOLUTE: begin
        sum_base     = 68'sd0;
        sum_addend   = accumulator;
        sum_subtract = accumulator[67];
      end
      STATE_DEN_FIRST: begin
        sum_base = 68'sd0;
      end
      STATE_DEN_SECOND: begin
        sum_subtract = 1'b1;
      end
      STATE_NUM_FIRST: begin
        sum_base = 68'sd0;
      end
      STATE_NUM_SECOND: begin
        sum_subtract = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign sum = sum_base + (sum_subtract ? ~sum_addend : sum_addend) + 68'(sum_subtract);

  always_comb begin
    case (state)
      STATE_PAIR_PRODUCT,
      STATE_DEN_FIRST,
      STATE_DEN_SECOND,
      STATE_NUM_FIRST,
      STATE_NUM_SECOND:   unit_done = mult_done;
      STATE_PAIR_ROOT,
      STATE_ALPHA_ROOT:   unit_done = sqrt_done;
      default:            unit_done = divider_done;
    endcase
  end

  // Unit starts and operands
  always_comb begin
    mult_start        = 1'b0;
    mult_a            = {9'd0, power_q};
    mult_b            = {1'b0, power_i};
    mult_chunks       = 3'd5;
    sqrt_start        = 1'b0;
    sqrt_radicand     = {mult_product[77:0]};
    sqrt_steps        = 6'd39;
    divider_start     = 1'b0;
    divider_remainder = accumulator[52:0];
    divider_low       = 32'd0;
    divider_steps     = 6'd15 + {2'd0, product_shift};
    divider_load      = 1'b0;
    divider_divisor   = {14'd0, sqrt_root};
    case (state)
      STATE_PAIR_PRODUCT: begin
        mult_start = !launched;
      end
      STATE_PAIR_ROOT: begin
        sqrt_start   = !launched;
        divider_load = sqrt_done;
      end
      // |rho| over g in 15 + shift steps scales rho back by the product
      // shift without a shifter; a quotient of 2^15 or more saturates.
      STATE_SIN_DIVIDE: begin
        divider_start   = !launched;
        divider_load    = divider_done;
        divider_divisor = {14'd0, power_i};
      end
      // PQ of 16 PI or more flags overflow, which saturates alpha
      STATE_ALPHA_DIVIDE: begin
        divider_start     = !launched;
        divider_remainder = {18'd0, power_q[38:4]};
        divider_low       = {power_q[3:0], 28'd0};
        divider_steps     = 6'd32;
        divider_load      = divider_done && pair;
        divider_divisor   = {41'd0, records};
      end
      STATE_ALPHA_ROOT: begin
        sqrt_start    = !launched;
        sqrt_radicand = {divider_quotient, 46'd0};
        sqrt_steps    = 6'd16;
      end
      STATE_DC_DIVIDE: begin
        divider_start     = !launched;
        divider_remainder = {41'd0, dc_times_four[27:16]};
        divider_low       = {dc_times_four[15:0], 16'd0};
        divider_steps     = 6'd16;
      end
      STATE_PASS_SUMS: begin
        mult_start  = sums_mult_start;
        mult_a      = sums_mult_a;
        mult_b      = sums_mult_b;
        mult_chunks = sums_mult_chunks;
      end
      STATE_DEN_FIRST: begin
        mult_start  = !launched;
        mult_a      = {18'd0, weight_kk_sum};
        mult_b      = {19'd0, weight_sum};
        mult_chunks = 3'd3;
      end
      STATE_DEN_SECOND: begin
        mult_start      = !launched;
        mult_a          = {23'd0, weight_k_sum};
        mult_b          = {15'd0, weight_k_sum};
        mult_chunks     = 3'd4;
        divider_load    = mult_done;
        divider_divisor = {sum[50:0], 2'b00};
      end
      STATE_NUM_FIRST: begin
        mult_start  = !launched;
        mult_a      = 48'(weight_ku_sum);
        mult_b      = {19'd0, weight_sum};
        mult_chunks = 3'd3;
      end
      STATE_NUM_SECOND: begin
        mult_start  = !launched;
        mult_a      = 48'(weight_u_sum);
        mult_b      = {15'd0, weight_k_sum};
        mult_chunks = 3'd4;
      end
      STATE_SKEW_DIVIDE: begin
        divider_start     = !launched;
        divider_remainder = {2'd0, accumulator[66:16]};
        divider_low       = {accumulator[15:0], 16'd0};
        divider_steps     = 6'd16;
      end
      default: begin
      end
    endcase
  end

  // CORDIC takes a captured bin while a pass is running
  assign cordic_start = ((state == STATE_PASS_PEAK) || (state == STATE_PASS_SUMS)) && word_full && !cordic_busy;

  // ======================================================================
  // Quotient to a signed 16-bit field
  // ======================================================================
  logic        quotient_sign;
  logic [15:0] quotient_field;

  assign quotient_sign = (state == STATE_DC_DIVIDE) ? dc_sum[term][25] : quotient_negative;

  always_comb begin
    if (quotient_sign) begin
      if (divider_overflow || (divider_quotient > 32'd32768)) begin
        quotient_field = 16'h8000;
      end else begin
        quotient_field = 16'(-divider_quotient);
      end
    end else begin
      if (divider_overflow || (divider_quotient > 32'd32767)) begin
        quotient_field = 16'h7FFF;
      end else begin
        quotient_field = divider_quotient[15:0];
      end
    end
  end

  // ======================================================================
  // Ownership and result handshake
  // ======================================================================
  always_ff @(posedge gated_clock) begin
    if (!rst_fit_quarter_n) begin
      fit_owns     <= 2'b00;
      result_valid <= 1'b0;
      result_tag   <= 16'd0;
    end else begin
      if (take) begin
        fit_owns[close_set] <= 1'b1;
        result_tag          <= result_tag + 16'd1;
      end else if (report_taken && result_valid) begin
        fit_owns     <= 2'b00;
        result_valid <= 1'b0;
      end
      if (state == STATE_FINISH) begin
        result_valid <= 1'b1;
      end
    end
  end

  // Window values are copied when the request is taken
  always_ff @(posedge gated_clock) begin
    if (take) begin
      records         <= close_records;
      product_shift   <= close_shift;
      threshold_shift <= close_threshold;
      calibration     <= close_calibration;
      overflow        <= close_overflow;
      pair_valid[0]   <= (moment_power_xi != 39'd0) && (moment_power_xq != 39'd0);
      pair_valid[1]   <= (moment_power_yi != 39'd0) && (moment_power_yq != 39'd0);
    end
  end

  // ======================================================================
  // Sequencer
  // ======================================================================
  always_ff @(posedge gated_clock) begin
    if (!rst_fit_quarter_n) begin
      state         <= STATE_IDLE;
      launched      <= 1'b0;
      fit_rd_en     <= 1'b0;
      fit_rd_addr   <= 6'd0;
      word_full     <= 1'b0;
      last_bin_sent <= 1'b0;
    end else begin
      if (unit_done) begin
        launched <= 1'b0;
      end else if ((mult_start && (state != STATE_PASS_SUMS)) || sqrt_start || divider_start) begin
        launched <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (take) begin
            state       <= STATE_PAIR_READ;
            pair        <= 1'b0;
            read_index  <= 6'd0;
            skew_result <= '{16'd0, 16'd0, 16'd0};
            skew_valid  <= 3'd0;
            dc_sum[0]   <= moment_dc_xi;
            dc_sum[1]   <= moment_dc_xq;
            dc_sum[2]   <= moment_dc_yi;
            dc_sum[3]   <= moment_dc_yq;
            power[0]    <= moment_power_xi;
            power[1]    <= moment_power_xq;
            power[2]    <= moment_power_yi;
            power[3]    <= moment_power_yq;
          end
        end

        // Bank data comes back on the clk_quarter edge after the one that
        // launches fit_rd_en, in the cycle while fit_rd_en is high.
        STATE_PAIR_READ: begin
          if (read_index != 6'd16) begin
            fit_rd_en   <= 1'b1;
            fit_rd_addr <= {1'b0, pair, read_index[3:0]};
            read_index  <= read_index + 6'd1;
          end else begin
            fit_rd_en <= 1'b0;
          end
          word_full <= fit_rd_en;
          word_last <= (fit_rd_addr[3:0] == 4'd15);
          if ((read_index == 6'd16) && !fit_rd_en && !word_full) begin
            state <= STATE_PAIR_PRODUCT;
          end
        end

        STATE_PAIR_PRODUCT: begin
          if (mult_done) begin
            state <= STATE_PAIR_ROOT;
          end
        end

        STATE_PAIR_ROOT: begin
          if (sqrt_done) begin
            state <= STATE_SIN_DIVIDE;
          end
        end

        STATE_SIN_DIVIDE: begin
          if (divider_done) begin
            power[{pair, 1'b0}] <= pair_valid[pair] ? 39'(quotient_field) : 39'd0;
            state               <= STATE_ALPHA_DIVIDE;
          end
        end

        STATE_ALPHA_DIVIDE: begin
          if (divider_done) begin
            state <= STATE_ALPHA_ROOT;
            if (divider_overflow) begin
              power[{pair, 1'b1}] <= pair_valid[pair] ? 39'h0_FFFF : 39'd0;
            end
          end
        end

        STATE_ALPHA_ROOT: begin
          if (sqrt_done) begin
            if (!divider_overflow) begin
              power[{pair, 1'b1}] <= pair_valid[pair] ? 39'(sqrt_root[15:0]) : 39'd0;
            end
            if (pair) begin
              state <= STATE_DC_DIVIDE;
              term  <= 2'd0;
            end else begin
              state      <= STATE_PAIR_READ;
              pair       <= 1'b1;
              read_index <= 6'd0;
            end
          end
        end

        STATE_DC_DIVIDE: begin
          if (divider_done) begin
            dc_sum[term] <= 26'(quotient_field);
            term         <= term + 2'd1;
            if (term == 2'd3) begin
              if (calibration) begin
                state      <= STATE_PASS_PEAK;
                slot       <= 2'd0;
                read_index <= 6'd1;
                peak       <= 33'd0;
              end else begin
                state <= STATE_FINISH;
              end
            end
          end
        end

        STATE_PASS_PEAK,
        STATE_PASS_SUMS: begin
          if ((read_index != 6'd32) && !fit_rd_en && !word_full) begin
            fit_rd_en   <= 1'b1;
            fit_rd_addr <= {slot, bank_address};
            read_odd    <= read_index[0];
            read_bin    <= read_index[4:0];
            read_index  <= read_index + 6'd1;
          end else begin
            fit_rd_en <= 1'b0;
          end
          if (fit_rd_en) begin
            word_full <= 1'b1;
            word_bin  <= read_bin;
          end else if (cordic_start) begin
            word_full  <= 1'b0;
            cordic_bin <= word_bin;
          end

          if (state == STATE_PASS_PEAK) begin
            if (cordic_done) begin
              if (cordic_magnitude > peak) begin
                peak <= cordic_magnitude;
              end
              if (cordic_bin == 5'd31) begin
                state      <= STATE_PASS_SUMS;
                read_index <= 6'd1;
              end
            end
          end else begin
            if (cordic_done && (cordic_bin == 5'd31)) begin
              last_bin_sent <= 1'b1;
            end
            if (last_bin_sent && !sums_busy) begin
              last_bin_sent <= 1'b0;
              state         <= STATE_DEN_FIRST;
            end
          end
        end

        STATE_DEN_FIRST: begin
          if (mult_done) begin
            state <= STATE_DEN_SECOND;
          end
        end

        STATE_DEN_SECOND: begin
          if (mult_done) begin
            den_zero <= (sum == 68'sd0);
            state    <= STATE_NUM_FIRST;
          end
        end

        STATE_NUM_FIRST: begin
          if (mult_done) begin
            state <= STATE_NUM_SECOND;
          end
        end

        STATE_NUM_SECOND: begin
          if (mult_done) begin
            state <= STATE_NUM_ABSOLUTE;
          end
        end

        STATE_NUM_ABSOLUTE: begin
          state <= STATE_SKEW_DIVIDE;
        end

        STATE_SKEW_DIVIDE: begin
          if (divider_done) begin
            if (enough_bins && !den_zero) begin
              skew_result[slot] <= quotient_field;
              skew_valid[slot]  <= 1'b1;
            end
            if (slot == 2'd2) begin
              state <= STATE_FINISH;
            end else begin
              state      <= STATE_PASS_PEAK;
              slot       <= slot + 2'd1;
              read_index <= 6'd1;
              peak       <= 33'd0;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign sums_clear = (state == STATE_PASS_PEAK) && cordic_done && (cordic_bin == 5'd31);

  // The sums finish a bin before the CORDIC delivers the next one
  sums_keep_pace : assert property (@(posedge gated_clock) disable iff (!rst_fit_quarter_n)
                                    (cordic_done && (state == STATE_PASS_SUMS)) |-> !sums_busy);

  // ======================================================================
  // Datapath registers
  // ======================================================================
  always_ff @(posedge gated_clock) begin
    if (take) begin
      accumulator <= 68'sd0;
    end else begin
      case (state)
        STATE_PAIR_READ: begin
          if (fit_rd_en) begin
            word <= {bank_rdata_even[31:0], bank_rdata_odd[31:0]};
          end
          if (word_full) begin
            accumulator <= sum;
          end
        end
        STATE_PAIR_PRODUCT,
        STATE_NUM_ABSOLUTE: begin
          if (!launched) begin
            accumulator       <= sum;
            quotient_negative <= accumulator[67];
          end
        end
        STATE_ALPHA_ROOT: begin
          accumulator <= 68'sd0;
        end
        STATE_PASS_PEAK,
        STATE_PASS_SUMS: begin
          if (fit_rd_en) begin
            word <= read_odd ? bank_rdata_odd : bank_rdata_even;
          end
        end
        STATE_DEN_FIRST,
        STATE_DEN_SECOND,
        STATE_NUM_FIRST,
        STATE_NUM_SECOND: begin
          if (mult_done) begin
            accumulator <= sum;
          end
        end
        default: begin
        end
      endcase
    end
  end


  // ======================================================================
  // Result words
  // ======================================================================
  logic [31:0] status;

  assign status = {4'd0, records, threshold_shift, product_shift, calibration, 1'b0, overflow, skew_valid, pair_valid};

  // DC results replace their sums, and sin theta and alpha replace the
  // I and Q powers of their pair, once each is no longer needed.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      result_words[32*t +: 32] = {{16{dc_sum[t][15]}}, dc_sum[t][15:0]};
    end
    for (int p = 0; p < 2; p++) begin
      result_words[32*(4+p) +: 32] = {16'd0, power[2*p+1][15:0]};
      result_words[32*(6+p) +: 32] = {{16{power[2*p][15]}}, power[2*p][15:0]};
    end
    for (int s = 0; s < 3; s++) begin
      result_words[32*(8+s) +: 32] = {{16{skew_result[s][15]}}, skew_result[s]};
    end
    result_words[32*11 +: 32] = status;
  end

endmodule
