// ----------------------------------------------------------------------
// moment_accumulator.sv
// Per-record sums and window moment sums
// ----------------------------------------------------------------------
module moment_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               record_go,
  input  logic               record_first,
  input  logic               record_last,
  input  logic               record_power,
  input  logic               sample_first,
  input  logic [31:0]        sample_data,
  output logic signed [25:0] moment_dc,
  output logic [38:0]        moment_power
);

  localparam int BUSY_CYCLES = 31;

  // ----------------------------------------------------------------------
  // Unit activity
  // ----------------------------------------------------------------------
  logic       enable_q;
  logic [4:0] busy_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else if (record_go) begin
      busy_count <= 5'(BUSY_CYCLES);
    end else if (busy_count != '0) begin
      busy_count <= busy_count - 5'd1;
    end
  end

  // Every register of the unit loads under this enable, which synthesis
  // turns into the unit's clock gates. It is held on during reset so that
  // the registers see it.
  always_ff @(posedge clk) begin
    enable_q <= !rst_n || record_go || busy_count != '0;
  end

  // ----------------------------------------------------------------------
  // Record flags, relayed to the end of the record
  // ----------------------------------------------------------------------
  logic [2:0] flags_go;
  logic [2:0] flags_record;
  logic [2:0] flags_done;

  always_ff @(posedge clk) begin
    if (record_go) begin
      flags_go <= {record_power, record_last, record_first};
    end
  end

  // ----------------------------------------------------------------------
  // Sums of four samples
  // ----------------------------------------------------------------------
  logic signed [7:0]  sample [4];
  logic signed [9:0]  quad_sum;
  logic [16:0]        quad_square;
  logic               quad_first;
  logic               quad_last;
  logic               collecting;
  logic [3:0]         quad_count;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sample[i] = sample_data[8*i +: 8];
    end
  end

  logic signed [16:0] sample_wide [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sample_wide[i] = 17'(sample[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (enable_q) begin
      quad_sum    <= 10'(sample[0]) + 10'(sample[1]) + 10'(sample[2]) + 10'(sample[3]);
      quad_square <= sample_wide[0] * sample_wide[0] + sample_wide[1] * sample_wide[1]
                   + sample_wide[2] * sample_wide[2] + sample_wide[3] * sample_wide[3];
    end
  end

  always_ff @(posedge clk) begin
    if (enable_q) begin
      if (!rst_n) begin
        collecting <= 1'b0;
        quad_count <= '0;
        quad_first <= 1'b0;
      end else begin
        quad_first <= sample_first;
        if (sample_first) begin
          collecting <= 1'b1;
          quad_count <= '0;
        end else if (collecting) begin
          collecting <= quad_count != 4'd15;
          quad_count <= quad_count + 4'd1;
        end
      end
    end
  end

  assign quad_last = collecting && quad_count == 4'd15;

  // ----------------------------------------------------------------------
  // Record sums s1 and s2
  // ----------------------------------------------------------------------
  logic signed [13:0] record_sum;
  logic [20:0]        record_square;
  logic               record_done;

  always_ff @(posedge clk) begin
    if (enable_q) begin
      if (quad_first) begin
        record_sum    <= 14'(quad_sum);
        record_square <= 21'(quad_square);
      end else begin
        record_sum    <= record_sum + 14'(quad_sum);
        record_square <= record_square + 21'(quad_square);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable_q) begin
      if (!rst_n) begin
        record_done <= 1'b0;
      end else begin
        record_done <= quad_last;
      end
    end
  end

  // The next record may reload flags_record in the cycle of quad_last
  always_ff @(posedge clk) begin
    if (enable_q) begin
      if (sample_first) begin
        flags_record <= flags_go;
      end
      if (quad_last) begin
        flags_done <= flags_record;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Record power: 64 s2 - s1 s1
  // ----------------------------------------------------------------------
  logic signed [13:0] done_sum;
  logic [20:0]        done_square;
  logic [26:0]        done_sum_squared;
  logic signed [26:0] record_sum_wide;
  logic               power_ready;
  logic [26:0]        record_ac;

  assign record_sum_wide = 27'(record_sum);

  always_ff @(posedge clk) begin
    if (enable_q) begin
      if (record_done) begin
        done_sum         <= record_sum;
        done_square      <= record_square;
        done_sum_squared <= record_sum_wide * record_sum_wide;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable_q) begin
      if (!rst_n) begin
        power_ready <= 1'b0;
      end else begin
        power_ready <= record_done;
      end
    end
  end

  assign record_ac = {done_square, 6'd0} - done_sum_squared;

  // ----------------------------------------------------------------------
  // Window sums and their copies
  // ----------------------------------------------------------------------
  logic signed [25:0] dc_sum;
  logic [38:0]        power_sum;
  logic [38:0]        power_term;
  logic               copy_ready;

  assign power_term = flags_done[2] ? 39'(record_ac) : '0;

  always_ff @(posedge clk) begin
    if (enable_q) begin
      if (power_ready) begin
        if (flags_done[0]) begin
          dc_sum    <= 26'(done_sum);
          power_sum <= power_term;
        end else begin
          dc_sum    <= dc_sum + 26'(done_sum);
          power_sum <= power_sum + power_term;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable_q) begin
      if (!rst_n) begin
        copy_ready <= 1'b0;
      end else begin
        copy_ready <= power_ready && flags_done[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moment_dc    <= '0;
      moment_power <= '0;
    end else if (copy_ready) begin
      moment_dc    <= dc_sum;
      moment_power <= power_sum;
    end
  end

endmodule
