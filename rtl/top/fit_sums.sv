// ----------------------------------------------------------------------
// fit_sums.sv
// Bin weighting, phase unwrap and weighted line sums
// ----------------------------------------------------------------------
module fit_sums (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic        [32:0] peak,
  input  logic         [3:0] threshold_shift,
  input  logic               bin_valid,
  input  logic         [4:0] bin_number,
  input  logic        [32:0] bin_magnitude,
  input  logic        [15:0] bin_phase,
  output logic               busy,
  output logic               mult_start,
  output logic        [47:0] mult_a,
  output logic        [39:0] mult_b,
  output logic         [2:0] mult_chunks,
  input  logic               mult_done,
  input  logic        [67:0] mult_product,
  output logic        [20:0] weight_sum,
  output logic        [24:0] weight_k_sum,
  output logic        [29:0] weight_kk_sum,
  output logic signed [41:0] weight_u_sum,
  output logic signed [46:0] weight_ku_sum,
  output logic               enough_bins
);

  logic         [1:0] stage;
  logic         [1:0] included_count;
  logic        [15:0] phase_previous;
  logic signed [20:0] unwrapped_previous;
  logic         [4:0] number;
  logic        [19:0] unwrapped_magnitude;
  logic               unwrapped_negative;

  logic         [4:0] weight_shift;
  logic               included;
  logic        [15:0] weight;
  logic        [15:0] phase_step;
  logic signed [20:0] unwrapped;
  logic        [19:0] unwrapped_abs;

  // Weight shift from the peak's bit length
  always_comb begin
    weight_shift = 5'd0;
    for (int i = 16; i < 33; i++) begin
      if (peak[i]) begin
        weight_shift = 5'(i - 15);
      end
    end
  end

  // Weight and unwrapped phase of the incoming bin
  assign included          = (bin_magnitude >= (peak >> threshold_shift)) && (bin_magnitude != 33'd0);
  assign weight             = 16'(bin_magnitude >> weight_shift);
  assign phase_step        = bin_phase - phase_previous;
  assign unwrapped         = (included_count == 2'd0) ? 21'(signed'(bin_phase))
                                                      : unwrapped_previous + 21'(signed'(phase_step));
  assign unwrapped_abs     = 20'(unwrapped[20] ? -unwrapped : unwrapped);

  // Per bin: w|u| and wk from one product, then wk|u| and wk*k from a
  // second. Each product starts in the cycle its operands appear, so a bin
  // is done within the nine cycles the CORDIC takes for the next one.
  assign mult_start  = (bin_valid && included && !clear) || (mult_done && (stage == 2'd1));
  assign mult_a      = (stage == 2'd1) ? {1'b0, number, 22'd0, unwrapped_magnitude}
                                       : {6'd0, bin_number, 17'd0, unwrapped_abs};
  assign mult_b      = (stage == 2'd1) ? {19'd0, mult_product[57:37]} : {24'd0, weight};
  assign mult_chunks = (stage == 2'd1) ? 3'd3 : 3'd2;
  assign busy        = (stage != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 2'd0;
    end else begin
      if (clear) begin
        stage <= 2'd0;
      end else if (bin_valid && included) begin
        stage <= 2'd1;
      end else if (mult_done && (stage == 2'd1)) begin
        stage <= 2'd2;
      end else if (mult_done && (stage == 2'd2)) begin
        stage <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      included_count <= 2'd0;
      weight_sum     <= 21'd0;
      weight_k_sum   <= 25'd0;
      weight_kk_sum  <= 30'd0;
      weight_u_sum   <= 42'sd0;
      weight_ku_sum  <= 47'sd0;
    end else begin
      if (bin_valid && included) begin
        if (included_count != 2'd2) begin
          included_count <= included_count + 2'd1;
        end
        phase_previous      <= bin_phase;
        unwrapped_previous  <= unwrapped;
        number              <= bin_number;
        unwrapped_magnitude <= unwrapped_abs;
        unwrapped_negative  <= unwrapped[20];
        weight_sum          <= weight_sum + 21'(weight);
      end

      if (mult_done && (stage == 2'd1)) begin
        weight_k_sum <= weight_k_sum + 25'(mult_product[57:37]);
        if (unwrapped_negative) begin
          weight_u_sum <= weight_u_sum - 42'(mult_product[36:0]);
        end else begin
          weight_u_sum <= weight_u_sum + 42'(mult_product[36:0]);
        end
      end

      if (mult_done && (stage == 2'd2)) begin
        weight_kk_sum <= weight_kk_sum + 30'(mult_product[67:42]);
        if (unwrapped_negative) begin
          weight_ku_sum <= weight_ku_sum - 47'(mult_product[41:0]);
        end else begin
          weight_ku_sum <= weight_ku_sum + 47'(mult_product[41:0]);
        end
      end
    end
  end

  assign enough_bins = (included_count == 2'd2);

endmodule
